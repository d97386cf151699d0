=============================================
Table Bit Count Change: Layouts and Sign-off
=============================================

The change makes a table word with an entry's bit count above 9 a framing
error, in metal on the routed spare base top (doc/table_bits_eco.rst).
``make spare-eco`` runs it as a scripted stage on
``build/wdec_top_spare/final.odb``, whose DEF is byte-equal to the one
that release 1.4 signed off. Every run used four threads. Layout figures
are the flow's own timing with its own parasitics, at SS for setup and FF
for hold, and the sign-off rows are the sign-off's.

The runs that decided something are listed below.

==================  ============  ================================================  ============================
Run                 Commit        What changed                                      Result
==================  ============  ================================================  ============================
table-bits-first    working tree  table kinds taken from the ``decide_table`` D     setup -42.2 ps at SS into
                                  nets; changed nets routed on M2 to M7             ``decide_error``
table-bits-layers   d3f6fd0       table kinds from the AO32s' A term; changed nets  +34.1 ps top, +55.6 ps
                                  on M2 to M5 with every other net held             decision path; frozen passes
table-bits-layout   8b99799       nets routed anew routed again with the clock's    +34.1 ps top, +38.9 ps
                                  spacing; used cells protected again               decision path; 14 places
table-bits-signoff  8b99799       whole sign-off of the changed top, then --record  see section 4
table-bits-bench    4b8a028       bench rounds of review rows T6 and T7; function   PASS, record equal
                                  checks again with --record
table-bits-release  068b49d       clean make signoff, ten configurations; then      50 of 50 steps; PASS
                                  --release on the changed top                      (section 6)
==================  ============  ================================================  ============================


1 First Layout
==============

The first layout took each slot's live table kind from the D net of its
``decide_table`` flop. Those nets are AO32 outputs that carry the decision
stage's load as well as the kind, and the load is the splitter's latest
signal. The new AO22, NOR2, INV and OR2 after it missed by 42.2 ps at SS.

.. code-block:: text

   rebuffer35203/Y (BUFx3)                  1062.78
   _37009_/Y (AO32x1)                       1132.51   decide_table[3] D
   spare_splitter_1_ao22x1_1/Y (AO22x1)     1184.95
   spare_splitter_1_nor2x1_0/Y (NOR2x1)     1203.61
   spare_splitter_1_invx1_0/Y (INVx1)       1217.35
   spare_splitter_1_or2x2_0/Y (OR2x2)       1271.52
   _39424_/Y (AO32x1)                       1328.59   decide_error D
   slack (VIOLATED)                          -42.20

The error flop's own AO32 already holds the load (A1) and the reset (A3),
so the change needs the kind alone. The A term of each ``decide_table``
AO32 is the kind ANDed with the reset, and its nets (``_20524_``,
``_20528_``, ``_20531_``, ``_20533_``) arrive about 300 ps earlier. With
them the decision path kept +55.6 ps.


2 Held Layers
=============

In the first layout the detailed router took the layer range of the base
and joined the beat bits to the western groups over M6 and M7, and the
frozen check failed on M6, V6 and M7 (32, 15 and 15 changes). With the
global router on M2 to M5 and the detailed router left on the base's
range, the changed nets stayed on M5 and below, but the router moved
neighbours to make room, among them a leaf of the core clock
(``clknet_leaf_4_core_clk``) whose M6 and M7 wires changed. A
``-top_routing_layer`` of M5 on the detailed route made it route anew all
5,512 nets with wire above M5.

The script therefore marks every net but the 63 changed ones FIXED for the
route, so that the router takes their wires as obstacles, and gives each
its own wire type back afterwards. The nets that lost a pin (13 ties and
``_23066_``) lose their wires, and the 28 that only gain a branch keep
them. The frozen check then passed with V5 to V9 held and
``nets_rerouted`` at 63.

The layer-by-layer GDS comparison (``make spare-eco-masks``) finds
differences on V1, M2, V2, M3, V3, M4, V4 and M5 and on no other layer.
The new V1 pads lie inside the cells' M1 pins, so the GDS's M1 is
unchanged, but the frozen check compares wires and counts them as 59 M1
changes, so it holds V5 to V9 only.


3 Clock Spacing
===============

The review (row T1) found that the route did not keep the clock's double
spacing at 33 places beside held clock wires. The router keeps a
non-default rule's spacing only while it routes the net that carries the
rule, and the clock nets were held. The runs below decided the fix.

===============================================  ======  =========  ==============
Attempt                                          Places  Decision   Held layers
===============================================  ======  =========  ==============
no rule (table-bits-layers)                      33      +55.6 ps   pass
clock rule on the 35 nets routed anew, one pass  15      +37.1 ps   M6, M7 changed
clock rule on all 63 nets                        route   failed     857 violations
branch nets routed first                         18      +44.7 ps   not run
rule, one pass, top layer M5                     19      +55.9 ps   3 nets lose M6
second route of the 35 nets from scratch         14      +38.9 ps   pass
===============================================  ======  =========  ==============

The last is the flow (table-bits-layout). The remaining 14 places are at
nets that keep their wire and gain a branch. The flow extracts no coupling,
so neither its timing nor the sign-off's sees them, and they are listed as
open in review row T1.


4 Sign-off
==========

The whole sign-off of the changed top ran on the layout of 8b99799 with the
bench of 8c93de2, with the spare base partition's run of release 1.4 for
its levels check. Every check passed but the record, which had no row yet
(``run once with --record``), so the verdict was SIGNOFF FAIL on the record
alone.

.. code-block:: text

   PASS  frozen       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  goals        7 of 7 items passed
   PASS  drc          3 of 3 items passed   (119 of 594 windows)
   PASS  mutants      2 of 2 items passed
   ERROR record       0 of 1 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=63

The worst paths of the top are those of the spare base in both modes, as
the table below shows with the sign-off's figures.

==========================  ===========  ===========  ===================================================
Figure                      Base (1.4)   Change       Worst path (both)
==========================  ===========  ===========  ===================================================
setup, functional, SS       +45.2 ps     +45.6 ps     ``m_axis_tready`` to the output stage's data
hold, functional, FF        +10.3 ps     +10.3 ps     ``decide_data[206]`` to ``decide_data[203]``/SI
setup, shift, SS            +6,976.8 ps  +6,977.2 ps  ``m_axis_tready`` to the output stage's data
hold, shift, FF             +10.3 ps     +10.3 ps     ``decide_data[206]`` to ``decide_data[203]``/SI
static drop, worst rail     1.09%        1.09%        VSS
power at the virus load     136.5 mW     136.6 mW
mutants, top draw           29 of 30     29 of 30     survivors 17 and 91 (control), as in 1.4
==========================  ===========  ===========  ===================================================

The frozen figures are 0 cells added, removed, resized and moved, and 63
nets rerouted against a bound of 63, with base layers, pins, pin order,
outline and V5 to V9 unchanged.

The own checks on the changed top all passed on the same layout:

========================  ===================================================================
Check                     Result
========================  ===================================================================
scan                      19 chains, 26,307 flops, as in the base
four-state run            patched RTL, 144 of 144 words, 3 tensors
SLVT                      0.0%
flat timing               SS setup +26.8 ps, FF hold +10.2 ps, FF shift hold +5.3 ps,
                          26,517 of 26,517 registers; skew 30.2 ps (SS), 31.0 ps (FF)
spare check               inventory, ties, clocks, outputs, places and reach as in the base;
                          21 listed cells in use with 49 inputs joined
spare check self-test     fails on a list short of one used cell and on one with an unused XOR2
masks                     V1, M2, V2, M3, V3, M4, V4, M5 changed; every other layer equal
mask self-test            fails with a changed layer held and with a held layer missing
drop by instance          worst 1.701% at 1.25 times (``u_partition_1``, VDD), as in the base
========================  ===================================================================

A second whole run with ``--record`` on the same layout gave SIGNOFF PASS
with 30 checks and wrote the figures to ``runs/signoff.csv``.

The testbench later gained the rounds of review rows T6 and T7
(4b8a028). Its function checks were run again with ``--only
lock,design,bench,coverage,mutants,gatesim,record``: all passed, and the
record stayed equal. The bench's runs took 48 s on a loaded machine, over
the 40 s that the sign-off notes as slow for gatesim and mutants, and
gatesim and mutants still passed (790 s and 1,164 s).

The testbench of the patched RTL passed 12 runs at 2.000 cycles a word.
Its mutants were 29 of 30, and no drawn mutant fell in the new check, so
42 mutants of the check were made by hand in a scratch copy (each slot and
entry, stuck bits, the constants, the live condition, the table kind and
the OR), and the new test caught all 42. They were not kept as a test. The
new test fails on the RTL without the change, with FRAMING_ERROR never set
and the second tensor's words delivered.


5 Not Run
=========

The DRC ran on 119 of 594 windows. The 14 places of review row T1 are not
seen by any timing check.

A CI dry run of bcb400f (a fresh clone, with an empty HOME) passed 26 of
26 steps in about 17 minutes, with the mask comparison's self-test and the
patched testbench among them. The commits after it change only documents.

A clean ``make`` of c45e819 (a fresh clone, ``build/`` empty, four
threads) built all ten levels and the hand-off in about 31 minutes. The
nine final DEFs of releases 1.0 to 1.4 are byte-equal to the release 1.4
build, and the changed top's DEF is byte-equal to the one signed off here.
Its sign-off was not run; section 6 gives the release run.

An earlier version of section 4 gave the flat skew at SS as 30.4 ps. The
flat check's logs of this layout, in the working build and in the release
run, read 30.2 ps, and section 4 now says so.


6 Release Run
=============

``make signoff`` ran from a clean checkout of 068b49d (``build/`` an empty
folder, four threads, at most two sign-off runs at a time). It built all
ten levels in about 26 minutes. The nine final DEFs of releases 1.0 to 1.4
were byte-equal to the release 1.4 build, and the changed top's was
byte-equal to the layout signed off in section 4. All 50 steps passed, and
the tally reported 50 of 50 and exited 0. The whole make took 14,418 s,
its sign-off script 12,842 s.

=======================================  ========  ==============================================
Step                                     Result    Note
=======================================  ========  ==============================================
``wdec_partition``                       PASS      29 checks, record 23 of 23, 1,210 s
``wdec_partition_compact``               PASS      29 checks, record 23 of 23, 1,360 s
``wdec_top``                             PASS      30 checks, record 24 of 24, 2,796 s
``wdec_top_compact``                     PASS      31 checks, record 24 of 24, 2,588 s
``wdec_top_eco``                         PASS      31 checks, record 24 of 24, 2,752 s
``wdec_partition_1200``                  PASS      29 checks, record 23 of 23, 5,518 s with its wait
``wdec_partition_spare``                 PASS      30 checks, record 23 of 23, 8,405 s with its wait
``wdec_top_1200``                        PASS      31 checks, record 24 of 24, 3,166 s with its wait
``wdec_top_spare``                       PASS      31 checks, record 24 of 24, 3,319 s with its wait
``wdec_top_spare_eco``                   PASS      31 checks, record 24 of 24, 3,546 s with its wait
own checks of all six tops               PASS      scan, four-state, SLVT, flat, drop, spare check
spare check self-test, masks             PASS      list faults caught; V1 to M5 changed, self-test
=======================================  ========  ==============================================

Every figure of the changed top equals those of section 4: setup +45.6 ps
at SS and hold +10.3 ps at FF, 136.6 mW, static drop 1.09% on the worst
rail, 0 cells added, moved, removed and resized, 63 nets rerouted, frozen
13 of 13, mutants 29 of 30 (survivor 17, with 91 set aside as control).
The own checks gave scan over 19 chains and 26,307 flops, flat SS setup
+26.8 ps, FF hold +10.2 ps and +5.3 ps in shift, skew 30.2 and 31.0 ps,
the spare check with 21 used cells and reach 52.8 um, the masks V1, M2,
V2, M3, V3, M4, V4 and M5 changed, and ``make ir-instances`` worst 1.701%
(``u_partition_1``, VDD). The spare base partition gave setup +27.9 ps,
hold +8.1 ps and 26.9 mW, as in release 1.4. The bench's runs took 44 s,
over the 40 s that the sign-off notes as slow.

The tops' timing audits, read from the creation and last write of their
functional and shift session logs, took the times below, all within the
doubled time-out of 120 minutes. No priority was changed by hand.

========================  ==========  ==========
Top                       Functional  Shift
========================  ==========  ==========
``wdec_top``              38.9 min    38.2 min
``wdec_top_eco``          37.5 min    35.0 min
``wdec_top_compact``      23.0 min    21.9 min
``wdec_top_1200``         40.8 min    39.0 min
``wdec_top_spare``        48.5 min    46.1 min
``wdec_top_spare_eco``    43.3 min    41.2 min
========================  ==========  ==========

``signoff run signoff/wdec_top_spare_eco.toml --release`` ran in the same
checkout with its own ``--out``. Its first attempt, started as a third run
beside the two slots when the spare base partition had passed, was killed
by the kernel's out-of-memory killer after 677 s, while the grade's flat
check also ran; no step of ``make signoff`` failed. It was started again
once the spare base's own checks had ended and 38 GB were free, and gave
SIGNOFF PASS with 31 checks in 1,692 s, its timing audits taking 21.1 and
19.5 minutes.

The map steps of the run redraw every level's drop maps in the checkout,
and each map names its commit, so the maps drawn after the first were
labelled ``068b49d-dirty``. The changed top's four maps in
``doc/images/spare_eco/`` were drawn again from the same run folders
(``make ir-maps`` with ``IR_TOP_RUN=build/signoff/wdec_top_spare_eco``) in
the checkout restored to 068b49d, and are the ones committed. The maps of
the other levels were left as their own release runs drew them.

A CI dry run of 6a49840, the commit that names the release (a fresh
clone, with an empty HOME), passed 26 of 26 steps in 676 s.

``signoff/pending`` is empty. Release 1.5 is commit 068b49d.
