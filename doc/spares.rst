=========================
WDEC Spare Base (1.4)
=========================


1 Design
========

Release 1.4, the spare base, is the compact derivative of release 1.3 with
planned spare cells in its base layers, at both levels, in the same
outlines and with the same pins. Function, RTL, testbench, scan (19 chains
over every functional flop), clock gating, targets and outlines are those
of release 1.3, and where this document is silent the WDEC Compact
Derivative (1.3) and the WDEC Specification hold.

A fault found after the base layers are made otherwise costs a full mask
set. The status reset change of release 1.1 was made on the routed 1.0 top,
but it placed 62 new cells and so needed new base layers (WDEC Status Reset
ECO (1.1), section 4). The spare base puts unused gates and flops on the
rows in advance, tied off and spread over the logic that a change is likely
to touch, so that the next functional change can be made in metal alone
with the base layers frozen.

``make spare`` builds both levels into ``build/wdec_partition_spare`` and
``build/wdec_top_spare`` with ``SPARES`` at 1, and each level's placement
stage inserts the groups after global placement and scan stitching, before
repair and legal placement (``flow/common/spares.tcl``, with the clusters
in each level's ``spares.tcl``). The sign-off configurations
``wdec_partition_spare`` and ``wdec_top_spare`` freeze the pins, pin order
and outline of each level's routed 1.3 DEF. ``make spare-check``,
``spare-check-selftest`` and ``spare-handoff`` run the spare check
(section 5), its self-test and the hand-off.


2 Mix
=====

2.1 What a Change Needs
-----------------------

The status reset change is the one measured change in this design.
Comparing the components of ``build/wdec_top_eco/final.def`` with those of
``build/wdec_top/final.def``, fill and decap left out, gives its 62 cells:
33 AND2x2 (read data and interrupt gated by the reset view), 8 NOR2x1,
6 NAND2x1, 4 SDFHx1 (all in the fabric domain), 2 AND3x1, 2 AND4x1,
2 INVx1, 1 BUFx4 (a leaf buffer for the new flops), 1 NOR3x1, 1 BUFx2,
1 AO21x1 and 1 OR2x2.

The clusters of section 3 add needs of their own. Comparators in the lanes,
fetchers and splitter need XOR2 with AND or NOR trees. Selects need a 2:1
mux, and since the kit has no multiplexer cell, a mux is an AO22 with an
INVx1 on the select. Parity and counters need XOR2, and enables and holds
need AO21 or OAI21. The design's resets are synchronous, through a gate on
D, and a new register with a reset needs an AND2 or NOR2 for it.

2.2 One Group
-------------

Every group holds the cells below, each the smallest drive of its function
that the flow may use, with sizes from the kit's RVT LEF
(``asap7sc7p5t_28_R_1x_220121a.lef``) and a height of one 0.27 um row.

=========  =====  ========  ==========  ==========
Type       Count  Inputs    Width (um)  Area (um2)
=========  =====  ========  ==========  ==========
SDFHx1     2      3 + CLK   1.350       0.729
AND2x2     4      2         0.324       0.350
NAND2x1    2      2         0.324       0.175
NOR2x1     2      2         0.324       0.175
OR2x2      1      2         0.324       0.087
AND3x1     1      3         0.324       0.087
XOR2x1     2      2         0.648       0.350
AO21x1     1      3         0.324       0.087
OAI21x1    1      3         0.432       0.117
AO22x1     2      4         0.486       0.262
INVx1      2      1         0.162       0.087
BUFx2      1      1         0.270       0.073
TIELOx1    6      none      0.162       0.262
=========  =====  ========  ==========  ==========

The 21 cells have 48 inputs to tie (42 gate inputs, and D, SE and SI of the
two flops). One TIELOx1 serves eight inputs, whose wire stays inside the
group's box of under 4 um, and a change cuts an input from its tie without
touching the others. The repairs warn that these dont_touch nets carry more
pins than they would give a tie (RSZ-9918, 90 of 108 partition ties), and
leave them as they are. The nets are constant, and sign-off's electrical
check passes on them. A group has 6 tie cells and 27 cells in all, 10.53 um of row end to end and 2.843 um2. It is laid out
in three rows, a box of 3.726 x 0.81 um with four sites to spare.

2.3 Totals and Utilization
--------------------------

The partition carries 18 groups and the top 12 (section 3). The totals are
listed below.

===========================  =====  =====  ==========  ===================
Level                        Cells  Flops  Area (um2)  Share
===========================  =====  =====  ==========  ===================
Partition, 18 groups         486    36     51.2        0.51% of 10,116 um2
Top's own logic, 12 groups   324    24     34.1        0.061% of 56,136 um2
Whole design, 4 + top        2,268  168    238.8       0.43% of the die
===========================  =====  =====  ==========  ===================

The utilization after placement and routing is given below from the
``Design area`` lines of the 1.3 layouts (``build/wdec_partition_compact``,
``build/wdec_top_compact``) and the spare base. They count the macros and,
at the top, the partitions, over the 10,116 um2 core and the 56,136 um2 die.

===========================  ==================  ==================  ==========
Stage log                    1.3                 Spare base          Difference
===========================  ==================  ==================  ==========
Partition ``place.log``      6,859 um2, 67.8%    6,911 um2, 68.3%    +52 um2
Partition ``finish.log``     7,066 um2, 69.9%    7,107 um2, 70.3%    +41 um2
Top ``place.log``            47,579 um2, 84.8%   47,608 um2, 84.8%   +29 um2
Top ``finish.log``           48,328 um2, 86.1%   48,436 um2, 86.3%   +108 um2
===========================  ==================  ==================  ==========

After placement the difference also holds what repair and the clock tree
added or saved. The floorplan check's utilization rule runs before
insertion and sees the figure of release 1.3.


3 Places
========

3.1 Insertion
-------------

The groups of a cluster stand at the centres of its registers, found by
k-means on the global placement from equal slices along the longer side,
so that the result repeats. A search on rings of ten sites and one row
finds the nearest box on the rows clear of the macros' halos (1.08 um),
the blockages (among them the 3 um pin strips beside the memories' pin
edges), the tap and end-cap cells, the bus bands across the whole level
and the groups already placed. The cells stand in the box on their sites
and FIRM, and legal placement goes round them. Halos and strips keep their
room for the memories' wiring and input hold buffers. The bus bands own
M6, so a group inside one could be reached only below M6 among the band's
own wires, while beside the band a change can reach it on M6.

3.2 Clusters and Places
-----------------------

The partition's clusters are lane0 to lane3 (``g_lane[l]`` and the symbol
queues of its two substreams), wordfetch (``u_word_buffer`` and the eight
``u_fetcher``) and control (``u_ports``, ``u_slice_assembler``,
``tensor_active``), over all 5,013 functional flops. The top's are
splitter, staging (``u_staging``, ``u_sequencer``), registers
(``u_registers``), realign and output (``u_output_stage``). The table below
gives the ``INFO`` lines of ``check_spares_final.log`` in each spare build,
with group centres in um. Reach is the largest distance from a register of
the cluster to the nearest group of any cluster, since all groups are
alike, and the last column, computed from the routed DEFs, counts the
cluster's own groups only.

=========  =====  ===================================================  =======  ========
Cluster    Regs   Routed group centres (x, y)                          Reach    Own only
=========  =====  ===================================================  =======  ========
lane0      877    (13.50, 35.77) (15.50, 67.09) (70.85, 12.82)         19.9 um  28.5 um
lane1      877    (6.05, 12.82) (18.31, 8.77) (53.03, 27.13)           20.8 um  30.4 um
lane2      877    (107.08, 28.76) (109.40, 48.73) (110.16, 70.06)      21.5 um  38.9 um
lane3      877    (78.68, 8.23) (107.51, 9.59) (120.58, 12.82)         16.4 um  26.3 um
wordfetch  1,258  (39.42, 12.82) (46.60, 67.09) (77.54, 67.09)         20.7 um  28.3 um
                  (86.72, 27.13)
control    247    (43.09, 9.59) (104.11, 12.82)                        17.4 um  47.2 um
splitter   3,351  (83.48, 108.41) (117.50, 104.09) (152.87, 108.67)    41.5 um  65.3 um
staging    277    (80.73, 110.03) (150.61, 85.72)                      48.3 um  65.3 um
registers  167    (133.54, 6.08) (134.03, 12.82) (134.19, 27.13)       7.0 um   7.0 um
                  (134.08, 38.75)
realign    63     (178.52, 111.64)                                     10.3 um  38.6 um
output     651    (198.40, 91.39) (215.24, 98.95)                      19.1 um  26.0 um
=========  =====  ===================================================  =======  ========

The check holds reach within 30 um at the partition and 60 um at the top,
and each group within an 8 um span and clear of the keep-outs. Ten of the
partition's k-means centres (``spares:`` lines of ``place.log``) fell in a
bus band and moved up to 8.8 um to its edge, two of them from over the word
buffer, and at the top only ``spare_registers_1`` moved (3.0 um). The lane
clusters are mostly symbol queues (804 of 877 registers), which lie toward
the west edge for lanes 0 and 1 and the east edge for lanes 2 and 3. The
staging and sequencer registers lie mid-spine, so ``spare_staging_0``
stands 3.2 um from ``spare_splitter_0`` and no group stands beside the
staging memories at the spine's west end. The input buffer, spine ports,
core control and core reset (1,746 flops) form no cluster. The check holds
every register of a level to the same bound, clustered or not, and none of
these lies over 52.8 um from a group.

Five partition groups stand in the lane columns between the tables' pin
strips (``spare_lane0_1``, ``spare_wordfetch_1``, ``spare_wordfetch_2``,
``spare_lane2_1`` and ``spare_lane2_2``), three of them moved there out of
the upper bus band. Counted in the routed databases, cells fill 90.5 to
92.2% of these columns (1.3: 88.9 to 90.4%), and 96.0% and 96.4% between
60 and 72 um in lanes 1 and 2 (1.3: 94.0% and 95.0%). This is accepted:
the global route's tightest spot fell from 116% to 113% with 1.0% of the
die over 100% in both, and the partition routed without violation. At the
top no group stands in the rows beside the staging memories, and
``spare_staging_0`` stands 3.2 um from ``spare_splitter_0``, because the
staging and sequencer registers lie mid-spine.


4 Flops
=======

4.1 Pins and Clocks
-------------------

Each group has two spare flops, on the core clock except in the register
file's four groups, which hold one fabric flop (``sdfhx1_0``) and one core
flop (``sdfhx1_1``). The register file is the one cluster in the fabric
domain, and a change at its end of the crossings can need either. The pins
are held as listed below.

=====  ==========================  ==============================================
Pin    Held at                     Reason
=====  ==========================  ==============================================
CLK    root net of its clock port  the tree builder balances it like any sink
D      tie-low                     loads 0 until a change cuts it
SE     tie-low                     the D path in both modes
SI     tie-low                     a change can splice it into a chain in metal
QN     open                        drives nothing
=====  ==========================  ==============================================

The flop is SDFHx1, the scan flop of the design's own registers. The kit's
scan flops have no reset pin and the design's reset is synchronous, so a
spare's reset is made in metal from a spare gate on D. A tied clock would
leave D, SE and SI as unclocked endpoints, and a change would have to reach
a leaf buffer of the tree and take the skew it found there.

The spare flops add 36 sinks to each partition's tree (5,023 to 5,059 in
the ``Sinks`` lines of the two ``cts.log``), 20 to the top's core tree
(6,092 to 6,112) and 4 to its fabric tree (167 to 171), 168 in the design,
and their clock pins switch on each cycle. Skew and insertion delay are
those of the spare base's runs (see section 7).

4.2 Checks
----------

The spares do not enter the equivalence of the final netlist with the RTL,
because unloaded spare cells drive no compared point and the spare flops
are registers with no RTL counterpart and no fanout. The chains cover every
functional flop. The 168 unused spare flops stand off them, so they are
not tested until a change uses them. The scan tracer's ``--spares`` lets a
flop off the chains only if it is named as a spare and its D, SE and SI
still sit on tie-low cells. A spare flop that a change puts to use must be
spliced into a chain like any other register, and one left off fails the
check. The floorplan check's scan rule leaves spare-named flops out, and
the spare check holds their pins. The project's four-state run simulates the RTL, which has no spares. In
sign-off's gate-level runs of the final netlist, from random starts and
from all ones, a spare flop loads 0 on its first clock edge and drives
nothing. Timing sees the spare flops by their clock pins only: D, SE and SI
sit on constants, so they are not timed endpoints, and no unconstrained
endpoint results (the partition's sign-off timed 21,826 endpoints, as in
1.3). A pin cut from its tie is first timed in the change's own sign-off.
CI runs sign-off's ``--early`` on the placed spare partition. Power counts the
spare flops' clock pins and the leakage of the spare cells, and LVS sees
tie cells and open outputs as ordinary connectivity.


5 Ties and Protection
=====================

Every spare input but a flop's clock is on a tie-low net of its group, and
each spare output is left without a net. The gates, tie cells and tie nets
are dont_touch, which keeps ``repair_design``, ``repair_timing`` and the
router's buffering from resizing, removing or using them as buffers, and no
new pin can join a tie net. The flow sets it once the group is connected,
because a protected net can no longer be connected. The flops are not
dont_touch, since the tree builder stops on a dont_touch flop. In the
routed ``final.odb`` of the partition and the top, read in a layout
session, all 450 and 300 spare gates and tie cells and all 108 and 72 tie
nets are dont_touch and no spare flop is, and each spare cell is still the
RVT cell of the plan.

The spare check (``tests/spares/check_spares.tcl``) holds a placed or
routed DEF to the plan by inventory, ties, clocks (each flop traced through
the tree to its planned port), outputs, places and reach. The check does
not judge dont_touch, which a DEF does not carry. The inventory takes the
threshold flavour as part of a cell's type. The finish stage removes the
placement blockages before fill, so the pin strips are seen only in the
placed DEF, on which CI runs the check. Its self-test plants six faults in
copies of the placed partition and sees the check fail on each: a group
removed (inventory), a spare output given a load (outputs), a gate input
opened (ties), a flop's clock on a tie net (clocks), a group moved into a
bus band (places) and a gate swapped to LVT (inventory). Reach failed in
the first placement with spares (38.9 um against 30 um). With one group
removed reach still passes (28.2 um), and only inventory catches a lost
group.


6 Paper Test
============

6.1 The Status Reset Change
---------------------------

The status reset change is part of the base's function and here serves as a
measure of size. Its cells are set against the register file's four groups
in the table below. AO22 and AO21 with the second term left on the tie, and
NAND2 or OAI21 (A2 on the tie) with an INVx1, serve as AND2.

=========  ==========  =======  ==================================================
Type       Needed      In four  Served by
=========  ==========  =======  ==================================================
AND2x2     33 + 2      16       16 AND2x2, 8 AO22x1, 3 AO21x1, 2 NAND2x1 and
                                3 OAI21x1 with an INVx1 each, 32 of 35, 3 short
NOR2x1     8           8        all 8
NAND2x1    6           8        6, the other 2 as AND2
SDFHx1     4 fabric    8        the 4 fabric flops
AND3x1     2           4        2
AND4x1     2           none     the other 2 AND3x1, each with an AND2
INVx1      2           8        2, the other 6 in NOR3 and AND2
BUFx4      1           none     not needed, the spare flops are on the tree
NOR3x1     1           none     2 OR2x2 and 1 INVx1
BUFx2      1           4        1
AO21x1     1           4        1, the other 3 as AND2
OR2x2      1           4        1, and 2 in NOR3
=========  ==========  =======  ==================================================

The groups run out of AND2 functions, three short, and leave only eight
XOR2x1, three BUFx2, one OR2x2, one OAI21x1 and the core flops. The missing
gates would come from ``spare_staging_1``, 49.8 um from
``spare_registers_3``. The two synchronizer stages would stand in two
groups 6.8 um apart, where the placer put them 2.0 um apart in
``build/wdec_top_spare``. A change of this size is at the limit of the base.

6.2 A Lane Change
-----------------

A lane change that compares a 2-bit field with a value and registers the
qualified result needs two XOR2x1 and a NOR2x1 for the compare, an AND2x2
to qualify it, an INVx1 and an AND2x2 on D for the reset and one SDFHx1, 7
of a group's 21 cells. For lane 2's farthest register
(``g_lane[2].u_lane.parity``, at 75.7, 45.6 um) the nearest groups are
``spare_wordfetch_3`` and ``spare_wordfetch_2``, 21.5 um away, and either
serves the whole change.

The detour costs time. In a timing session on the routed partition at SS,
with a group's BUFx2 joined after that register, the worst slack out of it
(a fetcher window, cycle B) fell from +120.1 ps to +26.4 ps through
``spare_wordfetch_2`` and to -13.5 ps through ``spare_lane2_1``, 33.8 um
away. A one-gate detour thus costs about 4 ps for each um of extra wire at
SS, and 241 ps at the top's farthest register (52.8 um). A change may use
a group on paths that keep more than about 110 ps at SS. On a tighter path
it must take the nearest group and be timed before it is released. The
change's new paths into a spare flop have a whole period. At the partition
599 endpoints have less than 100 ps at SS, 444 of them in the lanes and the
fetcher windows.

6.3 Limits
----------

The mix cannot serve the following:

* datapaths wider than a few bits (32-bit gating already fills four groups)
* more than two flops in one place (groups stand 3.2 um or more apart)
* clock gating changes (no group has a clock gate)
* new macro pins, ports or partition pins (pins and outlines are frozen)
* paths as tight as the state loop's cycle B (WDEC Compact Derivative
  (1.3), section 4.1), where a detour of up to 21.5 um may cost the margin
* more than four fabric flops: the register file's four groups hold the
  only ones, and the status reset change took four. A fifth would be a
  core flop of those groups moved onto the fabric leaf net in metal, at a
  skew that no run has measured
* a change west of x = 60 um at the top (input buffer, spine ports of
  partitions 0 and 2) finds no group within 28 um

The reach bounds of the spare check (30 um at the partition, 60 um at the
top) are placement bounds set above the measured reach, not timing
limits. What a change may spend in time follows from the detour cost
above and the slack of the paths it touches.


7 Results
=========

Both levels of the spare base passed their whole sign-off (spare-signoff).
These are the figures of the top as laid out in release 1.4. Release 1.8
lays the top out again on the same partition, and the WDEC Release Notes,
section 9, give that layout's figures.
The control layout of the same flow path without spares (spare-control)
shows what the spares themselves cost, because the spare base copies the
derivative's pins and so places from another start than release 1.3. The
figures are listed below, sign-off figures from spare-signoff and the
control's from the flow's routed reports.

==============================  ==================  ==========  ==================
Figure                          Release 1.3         Control     Spare base
==============================  ==================  ==========  ==================
Partition setup at SS (flow)    +39.8 ps            +16.4 ps    +26.8 ps
Partition hold at FF (flow)     +14.2 ps            +6.5 ps     +9.3 ps
Partition design area           7,066 um2           7,052 um2   7,107 um2
Top setup at SS (flow)          +14.3 ps            +20.3 ps    +34.1 ps
Top design area                 48,328 um2          48,373 um2  48,436 um2
Partition sign-off setup/hold   +41.9 / +13.8 ps                +27.9 / +8.1 ps
Top sign-off setup/hold         +17.8 / +10.7 ps                +45.2 / +10.3 ps
Flat skew, SS / FF              34.8 / 24.3 ps                  30.0 / 31.2 ps
Power at the virus load         135.8 mW                        136.5 mW
Worst drop at 1.25 times        1.71%                           1.70%
==============================  ==================  ==========  ==================

The spares cost 55 um2 at the partition and 63 um2 at the top against the
control, and no measurable timing. The spread of slack between the three
partitions is the placer's response to its start.


8 Using the Spares
==================

A change takes its cells from the group nearest the logic that it alters
(section 3.2), whatever its cluster. Spare cells are named
``spare_<cluster>_<group>_<type>_<n>``, with the cell type in lower case
and without its threshold suffix (``spare_lane2_1_xor2x1_0``), tie cells
``spare_<cluster>_<group>_tie_<k>`` and tie nets
``spare_<cluster>_<group>_tielo_<k>``. The change is made on the routed
database of the spare base in four steps.

1. Take dont_touch off the spare cells and tie nets that it uses.
2. Cut each input that it uses from its tie net and connect it, and connect
   the outputs. Unused inputs stay on the tie.
3. Leave a spare flop's CLK on its tree and connect D. A flop that joins a
   chain takes ``scan_en`` on SE and a spliced SI, and its chain grows by one.
4. Route the changed nets again in metal, keeping all other wires, with no
   cell moved or added.

The change's sign-off configuration takes the spare base as its
``[frozen]`` start and holds ``cells_moved`` and ``cells_added`` at 0. The
spare check describes the base. After a change it fails on ties and outputs
for the cells used, which the change's run record lists.

A used spare flop that stands for a new RTL register is renamed to that
register's name in the database, so that equivalence and the rtl check
pair the two. dont_touch lives only in the layout database, not in a DEF
or the hand-off's views, so a change that starts from anything but the
routed database sets it again on every ``spare_*`` gate, tie cell and tie
net before any repair runs. The first change made in these steps is the
table bit count change of release 1.5 (WDEC Table Bit Count Change (1.5)).
It uses no spare flop and starts from the routed database, so the renaming
of a used flop and a start from anything but the routed database have not
been run.
