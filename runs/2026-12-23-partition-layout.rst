==========================================
Partition layout from placement to GDS
==========================================

The partition ``wdec_partition`` was taken from its placed database (outline
135.648 x 88.56 um, ``SYMBOL_QUEUE_DEPTH`` 48) through the clock tree,
global and detailed routing, fill, the GDS merge and the hand-off views,
and then through the whole sign-off run. Seven layouts were made. Each stage
ran on 8 pinned threads, and the whole flow from the floorplan to the views
takes about 90 s.

1 Clock tree
============

The tree is built at the slow corner to a slew of 60 ps at the register
pins, with a skew limit of 30 ps. The macros stay on the clock nets: the
tree builder balances their clock pins with the flops, and the stage fails
if any macro clock pin lies more than the skew limit from the registers'
mean arrival. In the last layout they lie between -2.5 ps (FF) and +8.3 ps
(SS) from it. The stage log gives the tree as follows.

.. code-block:: text

   Created 264 clock buffers.
   Latency 269.7 - 279.1 ps, skew 9.4 ps, largest slew at a register 53.6 ps
   By the timer the registers of core_clk lie 53.7 ps apart, over all ways
   and edges, derates included.

2 Back-to-back lane tables
==========================

The first detailed route, on the placement of commit c82b780, ended with 12
spacing markers on M1 to M4, three on each layer, at x = 33.90, 67.81 and
101.73 um. The odd table of each cluster and the even table of the next
stood 10 nm apart, and their obstructions broke the metal spacing.

.. code-block:: text

   violation type: Metal Spacing
       srcs: inst:g_lane\[0\].u_lane.u_table_odd.u_macro inst:g_lane\[1\].u_lane.u_table_even.u_macro
       bbox = (33.9020, 45.3600) - (33.9120, 87.3600) on Layer M1

The floorplan now keeps a gap of at least 72 nm (the wide-metal spacing of M4
and M5) between the tables, and the odd table steps back to the site below
it. The router then closed with no marker.

3 First sign-off run
====================

The first whole sign-off run failed on three items besides those of the
testbench, whose build lacked the top's macro models.

* ``electrical:port_buffers``: 163 ports met logic with no buffer between.
  The placement step now puts a buffer on every port (172 inputs and 74
  outputs).
* ``lvs:wells``: 251 n-wells reached no tap. The half-density strips beside
  the macro pins stayed unfilled, which cut the n-well of every row pair
  between the tables off the tap cells at the row ends. The strips are
  removed before the fill.
* The testbench did not build, because the top's ``fakeram_256x64`` and
  ``fakeregfile_64x64`` had no models in the configuration. They were added.

4 Static IR drop
================

The second run passed timing and the layout checks, and failed the drop
limit of 0.4% on both rails.

.. code-block:: text

   fail drop/VDD: 0.55057 % (at most 0.4), 3.85 mV at clkbuf_leaf_3__05724_ (38.664, 19.17)
   fail drop/VSS: 0.55786 % (at most 0.4), 3.91 mV at rebuffer633 (35.262, 17.82)

The map of the drop showed the peak all along the lower bus band (14.76 to
29.52 um), where no M6 strap may run, and lowest in the lane columns, which
already had M5 straps at half the pitch. The M5 straps were first laid at
2.7 um over the whole core (0.41%), and then widened from 0.12 to 0.216 um,
the next width of the layer's width table. That passed VDD and left one spot
on VSS.

.. code-block:: text

   fail drop/VSS: 0.48986 % (at most 0.4), 3.43 mV at clkbuf_leaf_57_core_clk (62.154, 36.18)

The rows west of the word buffer end at 62.53 um, inside the last VDD strap
(62.29 to 62.51 um) and short of the next VSS strap (62.58 um, in the halo),
so their VSS rails ran 2.5 um past the last VSS strap. The clock pin sits
beside the word buffer, and four buffers of the tree's upper levels stood at
that end. A pair of M5 straps, ground first, now stands midway between the
core pairs next to each side of the word buffer's halo. Both rails then
dropped 0.27% (VDD) and 0.24% (VSS).

Hold at the fast corner had come down to 5.8 ps at sign-off with a repair
margin of 10 ps, and the top's flat timing is expected to read it about 5 ps
worse, so the margin was raised to 15 ps (1,860 hold buffers against 1,320).

5 Results
=========

The following table gives the layouts in order. Slack is sign-off's, with
extracted parasitics and 5% OCV, setup at SS and hold at FF, except for the
first row, which is the router's own count on a layout that was not signed
off.

=============================  ==========  =========  ==========  ===========
Layout                         Setup (ps)  Hold (ps)  Router DRC  IR (%)
=============================  ==========  =========  ==========  ===========
Tables 10 nm apart             --          --         12          --
Gap of 72 nm                   +14.5       +9.1       0           not run
Port buffers, filled strips    +31.2       +10.5      0           0.55 / 0.56
M5 at 2.7 um                   +20.4       +8.3       0           0.41 / 0.40
M5 at 2.7 um, 0.216 um wide    +31.4       +10.1      0           0.25 / 0.49
Pair beside the word buffer    +24.2       +5.8       0           0.27 / 0.24
Hold margin 15 ps              +26.2       +12.5      0           0.27 / 0.24
=============================  ==========  =========  ==========  ===========

The IR column gives VDD and then VSS, against a limit of 0.4%. In the last
run every check of the layout passed, gate-level simulation passed all 24
runs on both netlists with the current testbench, and the only
open item is the testbench's mutants check, which caught 25 of 30 (83%, at
least 85%).

The following table gives the last layout at each corner (sign-off's
timing, functional mode; TNS is zero at every corner).

======  ==========  =========
Corner  Setup (ps)  Hold (ps)
======  ==========  =========
SS      +26.2       +43.1
TT      +183.0      +25.5
FF      +227.2      +12.5
======  ==========  =========

Sign-off reads a clock skew of 12.9 ps, a clock latency of 250 ps and a
clock-pin slew of 35.8 ps at the typical corner (limit 60 ps).

6 Not checked
=============

The macros have no layout, so the GDS holds them as black boxes and the
checks trace only to their LEF pins. Their timing views are typical only, so
paths through them are estimates. The views of the partition were written
for SS, TT and FF from one set of RC rules, which serves every corner.
