==================================
WDEC Compact Derivative (1.3)
==================================

Release 1.3 is a cost-down derivative of release 1.1: the same function,
memories, clocks and targets in a smaller outline at both levels. The
phone SoC carries four decoder partitions, so the partition's area counts
four times. Release 1.x sized its partition at 52% utilization of the
synthesized area with macros (6,240 um2), and after layout the partition
still held only 58% cells and macros. The derivative's limits allow a
partition of at most 10,400 um2 (60% of 6,240 um2) and a top of at most
56,300 um2. The derivative uses a partition of 10,116 um2 (61.7%) and a
top of 56,136 um2 (1.x 12,013 um2 and 64,261 um2), 12.6% less silicon for
the block. This document derives both outlines, states what each change
costs and which run shows it. Where it is silent, the WDEC Specification
holds unchanged.

Measured figures name their run, as in the table of runs in ``runs/``.
Two runs decided the plan: compact-first-pass, the first layout in a
partition of 126.576 x 82.08 um, whose top did not route, and
compact-spine, the layout in the outline below. Section 9 gives the
closing figures.


1 What Is Fixed
===============

The derivative keeps every target of release 1.1 and changes the outlines,
the pin places and the bump array, as the table below lists.

=============================  ===============================================================
Item                           Compact derivative
=============================  ===============================================================
Core clock                     ``core_clk``, 943.4 ps (1.06 GHz) at SS, 0.63 V, 100 C
Fabric clock, scan shift       ``fabric_clk`` 1876 ps; 10 ns on both clocks in ``shift``
Function                       release 1.1: the 1.0 sources with the status reset patch
Bench                          the 1.1 bench list, unchanged
Structure                      42 macros, 19 scan chains, full scan, clock gating, sync reset
Partition outline              126.576 x 79.92 um (10,116 um2), limit 10,400 um2
Top die                        265.194 x 211.68 um (56,136 um2), limit 56,300 um2
Spine, channel                 51.84 um, 12.0 um
Activation bus bands           13.32 to 26.64 um and 53.28 to 66.6 um of the partition
Top pins                       edges and order of the routed 1.1 top; places new
Partition pins                 placed anew on the port edge facing the spine
Bumps                          5 x 4 at 50 um, 10 VDD and 10 VSS, centred on the die
Static drop                    3% per rail at 1.25 times the virus power (0.4% + 2.0%)
Clock skew                     100 ps across the hierarchy, flat
SLVT                           at most 25% of the cells
Rate under the virus           at most 2.0 cycles a word
Macro power                    1.5, 2.0 and 2.5 mW (specification's figures)
=============================  ===============================================================

The sign-off configurations are ``signoff/wdec_partition_compact.toml``
and ``signoff/wdec_top_compact.toml``. The top's ``[frozen]`` table starts
from the routed 1.1 top and keeps ``pin_order`` only. The specification
sizes the partitions at 52% and fixes the outlines at RTL freeze; the
derivative is a new floorplan of the frozen RTL under its own limits, so
these two rules apply to it with its own figures.


2 Partition Outline
===================

2.1 Size
--------

Synthesis at ``SYMBOL_QUEUE_DEPTH`` = 48 gives 3,150 um2 of standard cells
beside 3,090 um2 of macros (8 x 8.36 x 42 um tables and one 8.36 x 33.6 um
word buffer). The width is a multiple of 0.432 um (eight sites, nine M5
tracks) and the height of 2.16 um (eight rows, 45 M4 tracks), as in 1.x,
so that macros, rows and the M5 straps meet on one grid.

The height is set by the stack at the middle of the partition: the word
buffer on the port edge one grid step up (2.16 um to 35.76 um), and above
it the tables of lanes 1 and 2, which stand back to back over the buffer.
On the 2.16 um grid the tables can stand at 36.72 um at the lowest, which
gives a height of 79.92 um (37 steps). The next step, 82.08 um, was the
first choice and leaves three rows between the halos of the buffer and the
tables. The top's spine needs the 2.16 um that the lower partition frees
(section 3.1), so the derivative takes 79.92 um. The width then follows
from the top's 5:4 die and the 56,300 um2 limit (section 3.1), and comes
out at 126.576 um (293 steps).

============================  ===============  ===============
Quantity                      1.x              Compact
============================  ===============  ===============
Width                         135.648 um       126.576 um
Height                        88.56 um         79.92 um
Area                          12,013 um2       10,116 um2
Synthesized area with macros  52.5%            62.4%
Cells with scan, floorplan    55.6%            66.0%
Free area beside the macros   8,923 um2        7,026 um2
============================  ===============  ===============

The two utilization rows are those of the project's floorplan check, which
counts the floorplan's cells (tie cells and buffers of synthesis included,
6,312 um2 with the macros) with each scan flop at the area of the flop
that it replaced, and holds that figure within one point of the target
(52% for 1.x, 61.7% here).

2.2 Lane Clusters and Word Buffer
---------------------------------

The clusters keep their arrangement: four in a row along the north edge,
each with its even table at the west side turned MY and its odd table at
the east side at R0. The clusters narrow from 33.9 um to 31.6 um, so each
table moves 1.13 um towards its lane's centre.

=========================================  ===========  ===========
Quantity                                   1.x          Compact
=========================================  ===========  ===========
Cluster width                              33.912 um    31.644 um
Between the tables of a lane               17.07 um     14.81 um
Of which outside halos and pin strips      8.91 um      6.65 um
Table bottom edge                          45.36 um     36.72 um
Gap between word buffer and tables         9.60 um      0.96 um
Depth below the tables (fetchers, queues)  45.36 um     36.72 um
=========================================  ===========  ===========

The tables stand 8.64 um lower, so the fetchers and symbol queues under
them have 19% less depth. The halos of the word buffer and of the tables
above it overlap, so no row is left between them, and the wires between
the two sides of the buffer cross it on M5 and M6 or pass its ends. The
buffer's pins face west, towards the fetchers, and the half-density strips
beside every macro pin edge keep room for hold buffers, as in 1.x. Counting
halos and strips, about 6,100 um2 takes cells, and the routed cells fill
about 65% of it (1.x about 51%).

2.3 Activation Bus Bands
------------------------

The bus keeps one third of the M6 tracks in two bands of one sixth of the
height each, symmetric about the horizontal centre line. At 79.92 um they
lie at 13.32 to 26.64 um and 53.28 to 66.6 um (1.x 14.76 to 29.52 and 59.04
to 73.8). The upper band crosses the tables, as in 1.x, and the lower one
crosses the fetchers. The top keeps M6 free in the same bands across the
channel, at the new heights.

2.4 Pins
--------

The 248 signal pins stay on the south edge (the port edge), on M5 at a
pitch of at least 0.192 um, clear of the word buffer and of the clock pin
beside it. They need 47.6 um of the edge's 126.6 um, less the buffer's
12.6 um of exclusion, so the edge is 42% used (1.x 39%). The pins are
placed anew after a first placement, so they follow the cells that read
them.


3 Top Outline
=============

3.1 Die, Spine and Channel
--------------------------

The top follows the partition abstract as in 1.x: two columns with the
12 um channel between them, and a 5:4 die whose height leaves the spine
between the rows, rounded to the 2.16 um macro grid. The die area is the
binding limit: at 5:4, 56,300 um2 allows 265.3 x 212.2 um, so two
partition heights and the spine share about 212 um.

============================  ================  ================  ================
Quantity                      1.x               First pass        Compact
============================  ================  ================  ================
Partition                     135.648 x 88.56   126.576 x 82.08   126.576 x 79.92
Die                           283.338 x 226.8   265.194 x 211.68  265.194 x 211.68
Area                          64,261 um2        56,136 um2        56,136 um2
Aspect                        1.249             1.253             1.253
Spine height                  49.68 um          47.52 um          51.84 um
Rows beside a staging memory  5.52 um           3.36 um           7.68 um
============================  ================  ================  ================

The spine holds the two 16.72 x 42 um staging memories at its west end,
which every wire along the spine passes on M6 over them or in the rows
above and below them. In compact-first-pass, with 3.36 um of such rows,
global routing ended with 721 edges over capacity, all horizontal, over
the second staging memory and the gap between the two (x 40 to 62 um), and
repair raised it to 1,089. 1.x had its tightest spot there too, at 120% of
the detailed router's capacity with 5.52 um of rows. With partitions of
79.92 um the spine is 51.84 um and the rows beside the memories 7.68 um,
and compact-spine routed with no overflow and no router violation. Its
tightest spot is the same column, at 122%.

The spine's free area, less the six macros with halos (2,937 um2), is
10,811 um2 (1.x 11,139 um2). The top's own cells, 4,153 um2 at the
floorplan and 5,583 um2 after routing in compact-spine (1.x 4,141 and
5,521 um2), fill 38% and 52% of it (1.x 37% and 50%).

3.2 Pins
--------

The top keeps the edges and the order of the 1.1 top's 676 signal pins.
Pin places are found in the new outline by the same regions as in 1.x
(the streams at the spine's ends, AHB-Lite and the clocks up the channel
from the south, scan down the channel from the north), and are then dealt
out along each edge in the order of the 1.1 top. The stage fails if a pin
would change edge.

=========  ========  ==============  ===============  =============
Edge       Pins      Layer, pitch    Room             Used
=========  ========  ==============  ===============  =============
West       290       M4, 0.096 um    49.68 um spine   56% (1.x 59%)
East       260       M4, 0.096 um    49.68 um spine   50% (1.x 53%)
South      87        M5, 0.096 um    11.0 um channel  76%, as 1.x
North      39        M5, 0.096 um    11.0 um channel  34%, as 1.x
=========  ========  ==============  ===============  =============


4 Timing
========

4.1 State Loop
--------------

Cycle B of the state loop (table clock to output, parity select, bit
extraction from the window, add, state setup) has 645 ps after the
macro's 240 ps and a 30 ps skew row (WDEC Speed Grade 1200 MHz, section
2.1, at 943.4 ps). The narrower cluster brings each table 1.13 um nearer
its lane's centre, so the table's wires in cycle B get no longer. The
window registers that feed the extraction stand below the tables with the
fetchers, and their depth shrinks by 19%, so window endpoints are cycle B
paths too and are read with it. In compact-spine the partition's worst
path at SS after routing runs from lane 0's even table into window bit 10
of substream 0, at +20.4 ps in the flow's report (1.x +22.9 ps, cycle B
into a state bit), with hold +12.8 ps at FF (1.x +11.0 ps).

4.2 Hold at FF
--------------

Shorter wires shorten the shortest paths, so hold repair has more to do,
most of all on the spine's port registers next to the partition pins,
where 1.x had its smallest margins (+9.4 ps at the top, +7.2 ps flat in
scan shift, +6.4 ps after the ECO). Hold is repaired at SS and FF
together with 15 ps in hand as in 1.x. The repair runs on the functional
constraints, with ``scan_en`` left free so that shift paths are repaired
too. In 1.x between 4.7 and 7.8 ps of that margin was lost between repair
and flat timing, so flat timing of both levels at FF, in both modes, is a
gate of the derivative.

4.3 Placed Timing
-----------------

Placed timing at SS with scan flops, clock gates, OCV and uncertainty
must come within 5% of the period (47 ps) before routing, and global
routing must end without overflow. In compact-spine the placed partition
had +39.5 ps and the placed top +55.0 ps. After the top's clock tree the
top's ``scan_in`` ports into the partitions, timed against the
registers' mean clock arrival, stood at -14.4 ps, and routing's repair
closed them.


5 Routing
=========

The partition routes M2 to M6 with a third of its M6 tracks in the bus
bands. Its standard cells grow from 44% to 56% of the free area beside the
macros at the same wire length per cell, so the demand on each layer
rises by about a fifth. Global routing in compact-spine ended without
overflow, with its tightest spot at 116% of the detailed router's
capacity over 1.0% of the die, in lanes 1 and 2, and the detailed router
ended with no violation. The top routes to M7, with M7 the only layer over
the partitions, and its channel keeps M6 free in the bands.


6 Power and Drop
================

6.1 Bumps
---------

The VDD and VSS bumps stand at 50 um pitch in a checkerboard, each
modelled as feed points on the M9 straps under a 16 um pad. On the 1.x die
a bump on the die centre gave 5 x 5 bumps (13 VDD, 12 VSS), and the WDEC
Specification's share of 2.0% for the top rests on about 13 bumps a rail.
On the compact die a bump on the centre gives only 5 x 3 (7 VDD, 8 VSS),
because rows 100 um from the centre would leave the die (105.84 um half
height, 8 um half pad). By bump count that would raise the top's drop
from 0.96% VDD and 1.04% VSS to about 1.8% and 1.6%.

Rows 25 and 75 um from the centre fit, so the derivative's array is
centred on the die between its two middle rows: 5 columns by 4 rows at
x = 32.6 to 232.6 um and y = 30.84, 80.84, 130.84 and 180.84 um, 10 VDD and
10 VSS bumps. With an even number of rows the checkerboard is no longer
symmetric about the horizontal centre line: the top corners have no VDD
bump and the bottom corners no VSS bump, so the worst distance from a
point of the die to a bump of its own net grows from 64.9 um (VDD) and
75.9 um (VSS) in 1.x to 87.2 um on both rails. The north partitions'
table clusters are the farthest VDD loads and the south ones the farthest
VSS loads.

6.2 Drop
--------

The power is that of 1.x (27.2 mW a partition, 137.5 mW in all at the
virus load) over 12.6% less area, so the power density rises from 2.14 to
2.45 W/mm2, and to 2.69 W/mm2 over a partition. A partition's own drop is
set by its M5 and M6 pitch, which stays, and scales with power density:
0.27% becomes about 0.32%, inside 0.4%. The top's drop scales with the
current of each bump and grows with the distances above: by bump count
alone, 13 VDD bumps gave 0.96%, so 10 give about 1.25%; with the longer
worst distance the drop can reach about 1.9% on VDD, near the 2.0% share.
The sign-off's ir check decided it: 1.05% VDD and 1.09% VSS (section 9),
near the 1.x figures, so the bump count and the longer distances cost less
than either estimate. The drop
at 1.25 times the virus power for every instance, from the partition's own
drop plus the top's at its supply node, is measured by the drop by
instance.


7 Clock
=======

The trees are built as in 1.x, from RVT and LVT cells, the partition's to a
30 ps skew bound and the top's balanced against the partition models'
insertion delay. The partitions are 9 um narrower, so the top's trunks
from the channel to the partition clock pins beside the word buffers are
about 4.5 um shorter, and none gets longer. Flat timing measures the
100 ps target on every register.


8 Costs and Runs
================

Each change, its expected cost and the run that shows it are given in the
table below.

=====================================  ==================================  =====================================
Change                                 Expected cost                       Shown by
=====================================  ==================================  =====================================
Partition 126.576 x 79.92 um           a fifth more routing demand         partition global and detailed route
Tables 8.64 um lower                   19% less depth for the fetchers     placed and routed setup at SS
Lane logic 2.3 um narrower             none on the table wires             cycle B and window paths, sign-off
Buffer and tables without a row gap    wires cross on M5, M6 or around     partition global route at the buffer
Partition pins on 126.6 um             edge 42% used                       io stage, partition sign-off ports
Spine 51.84 um, die 265.2 um           spine 52% filled after routing      top global route, top sign-off
Top pins in 1.1 order                  none                                top sign-off frozen pin_order
20 bumps between the middle rows       top drop 1.25% to 1.9%              top sign-off ir, drop by instance
Shorter wires                          hold margins smaller                hold at FF, flat timing, both modes
=====================================  ==================================  =====================================


9 Results
=========

The closing figures of the derivative, from the sign-off of both levels
and the project's own checks on the derivative's top, are given below.
They are those of the top as laid out in release 1.3. Release 1.8 lays the
top out again on the same partition, and the WDEC Release Notes, section 9,
give that layout's figures.

=========================================  =====================  ==========================================
Figure                                     Target                 Measured
=========================================  =====================  ==========================================
Partition outline, synthesized fill        at most 10,400 um2     10,116 um2, 62.4% by the floorplan check
Partition cells and macros after layout    none                   7,005 um2, 69.2% of the outline (1.x 58%)
Top die, aspect                            at most 56,300 um2     56,136 um2, 1.253
Partition setup at SS, OCV (est.)          not negative           +41.9 ps
Partition hold at FF (est.)                not negative           +13.8 ps
Top setup at SS, on the partition models   not negative           +17.8 ps
Top hold at FF, on the partition models    not negative           +10.7 ps
Flat setup SS, hold FF, functional         not negative           +24.0 ps, +11.1 ps, 26,349 registers
Flat scan shift hold at FF                 not negative           +4.8 ps
Core clock skew, flat, SS and FF           100 ps                 34.8 ps, 24.3 ps
Placed setup at SS, partition and top      within 47 ps           +39.5 ps, +49.7 ps
SLVT share                                 at most 25%            0.0%
Static drop, partition (est.)              0.4%                   0.32%
Static drop, top (est.)                    2.0%                   1.05% VDD, 1.09% VSS
Drop at 1.25 times, every instance (est.)  3%                     worst 1.71% (``u_partition_1``, VDD)
Power at the virus load (est.)             none                   26.8 mW a partition, 135.8 mW in all
Pin edges and order of the 1.1 top         no change              pin_order kept (sign-off frozen)
Mutants, partition and top draws           26 of 30               26 of 30, 29 of 30
=========================================  =====================  ==========================================

The bench passes all twelve runs at 2.000 cycles a word. The smallest
margin is the flat hold of scan shift at FF, +4.8 ps on ``ahb_hwrite``
into the register file's ``write_pending``, the same path that is the
smallest in release 1.1 (+6.4 ps after the ECO). It is positive but the
thinnest margin of all levels and releases.
