======================
WDEC Release Notes
======================

WDEC, the NPU's compressed weight-stream decoder, is released as a commit
whose whole sign-off passes from a clean checkout. Release 1.0 is the
partition and the top at the 1.06 GHz core clock. Releases 1.1 to 1.5 add
the status reset ECO, the 1200 MHz speed grade, the compact derivative, the
spare base and the table bit count change on it, each built beside the
earlier releases, which stay as released. Release 1.6 lays the spare base
top out again with three repairs of the top's logic, and replaces 1.5 in
the build. Releases 1.0 to 1.6 are signed off. Their tops, as built at
commit ca43dca, hold M3 gaps of 14 nm beside the partitions, below the
kit's 18 nm, which their sign-off did not judge. Release 1.7 lays out every
top of releases 1.0 to 1.6 again without them, with the same RTL,
partitions, outlines, pins and bumps (section 8), and replaces their tops
in the build. Release 1.8 makes the handed-off abstracts of both levels
show all of their metal, and lays every top out again on the new partition
abstract (section 9).

The releases are listed below with their commits and run records.

=======  ==================================  ===================  ==========================================
Release  Content                             Commit               Run record
=======  ==================================  ===================  ==========================================
1.0      partition and top                   d9597b1              runs/2026-12-24-closing-signoff.rst
1.1      status reset ECO on the 1.0 top     d2566af              runs/2026-12-24-status-reset-eco.rst
1.2      speed grade 1200 MHz                fc534a7 (b14035b)    runs/2026-12-24-speed-grade-1200.rst
1.3      compact derivative                  38f487f (7683c48)    runs/2026-12-25-compact-derivative.rst
1.4      spare base                          a4e9bf8              runs/2026-12-25-spare-base.rst
1.5      table bit count change              068b49d              runs/2026-12-25-table-bits-eco.rst
1.6      top repairs                         1264f68              runs/2026-12-26-top-repairs.rst
1.7      every top laid out again            cb3775f              runs/2026-12-27-partition-edge-spacing.rst
1.8      abstracts show all metal            49971b0              runs/2026-12-27-abstract-metal.rst
=======  ==================================  ===================  ==========================================

A commit in parentheses is the one whose layouts the release carries
(sections 3.1 and 4.1).


1 Release 1.0
=============

1.1 Release and Sign-off
------------------------

Release 1.0 is commit d9597b1. From a clean checkout of it, ``make signoff``
gives SIGNOFF PASS at ``wdec_partition`` and ``wdec_top`` with every own
check passing, and ``signoff run signoff/NAME.toml --release`` passes at
both levels (runs/2026-12-24-closing-signoff.rst). The commits after it
change only documents and run records. ``make handoff`` gathers the views
of both levels for integration in build/handoff, and the
`WDEC Integration Notes <integration.rst>`__ describe them.

.. image:: images/top_layout.png
   :width: 480px
   :alt: Top layout: four partitions around the spine, the spine memories and the M9 straps of the supply mesh

The picture shows the die of 283.338 x 226.8 um with the four partitions,
the spine between them with its two table staging memories (west) and four
realign FIFOs (east), the channel between the columns, and the vertical M9
straps of the supply mesh. The standard cells and signal wires are left
out.

The RTL is frozen at commit e2b06c1, with the partition outline
135.648 x 88.56 um and the die 283.338 x 226.8 um (specification section
12). The partition is 20,676 cells against its estimate of 23,000 with the
queue depth at its upper bound of 48, and the top's own logic is 22,363
cells against 14,000, most of it the splitter's eight-entry queue per
partition. Nothing was padded or cut.

1.2 Targets and Results
-----------------------

The table gives each target of the specification against the measured
figure of the whole sign-off of both levels, run by ``make signoff`` from a
clean checkout of commit d9597b1 (runs/2026-12-24-closing-signoff.rst).
Paths through the SRAMs, power and IR rest on typical-only SRAM views and
the stated macro power, and are estimates.

=================================================================  =========================  ================================================  ===================================
Target                                                             Limit                      Measured                                          Run
=================================================================  =========================  ================================================  ===================================
Sustained rate, power virus                                        at most 2.0 cycles a word  2.000                                             bench ``test=workload``
Rate with partition skew, nine-bit stream                          at most 2.0 cycles a word  2.000, 2.000                                      bench ``test=skew``
Setup at SS with OCV, functional mode                              not negative               partition +28.0 ps, top +46.6 ps, flat +23.6 ps   sign-off slack, ``make check-flat``
Hold at FF, functional mode                                        not negative               partition +9.9 ps, top +9.4 ps, flat +10.3 ps     sign-off slack, ``make check-flat``
Setup and hold in scan shift, flat                                 not negative               +5,669 ps (SS), +7.2 ps (FF)                      ``make check-flat``
Registers timed flat, both modes                                   every register             26,345 of 26,345                                  ``make check-flat``
Core clock skew across the hierarchy                               100 ps                     29.8 ps (SS), 31.3 ps (FF) over 26,140 registers  ``make check-flat``
Static drop at virus power, partition                              0.4%                       0.27% VDD, 0.25% VSS                              sign-off ir
Static drop at virus power, top                                    2.0%                       0.96% VDD, 1.04% VSS                              sign-off ir
Static drop at 1.25 times virus power, every instance and the top  3%                         worst 1.55% (``u_partition_0``, VDD)              ``make ir-instances``
DRC and LVS, both levels                                           no marker, no fault        pass (sampled DRC windows, see status)            sign-off drc, lvs
Mutants, partition draw                                            26 of 30                   26 of 30                                          sign-off mutants
Mutants, top draw                                                  26 of 30                   27 of 30                                          sign-off mutants
Line and branch coverage                                           90%                        top 99.2% and 99.3%, partition 96.8% and 97.8%    sign-off coverage
SLVT share                                                         at most 25% of cells       0.0%                                              ``make check-slvt``
Scan shift, every chain                                            no mismatch                19 chains, 26,303 flops                           ``make check-scan``
Power at the virus load                                            estimate                   27.2 mW a partition, 137.5 mW in all              sign-off power
Partition cells (estimate 23,000)                                  ceiling 46,000             20,676 at ``SYMBOL_QUEUE_DEPTH`` = 48             sign-off size
Top own cells (estimate 14,000)                                    ceiling 28,000             22,363                                            sign-off size
All levels                                                         about 106,000 cells        105,038                                           sign-off levels
=================================================================  =========================  ================================================  ===================================

1.3 Power Virus
---------------

The test case ``tests/cases/virus.*`` is the project's power virus, an
incompressible, uniformly distributed stream that keeps every lane at full
rate while the next tensor's header and table stage. The sign-off takes
the activity for power and IR from the workload run over the power window
(1322.1 to 1773.3 ns, inside one tensor), in which the run prints the
figures listed below.

====================================================================  =============================================
Figure                                                                Value
====================================================================  =============================================
``cycles_per_word``, output rate                                      2.000 (at most 2.0)
``table_reads_per_lane_cycle``                                        1.000, every lane reads its table every cycle
``staging_cycles``, cycles that take a table word of the next tensor  233
====================================================================  =============================================

1.4 Drop at 1.25 Times the Virus Power
--------------------------------------

The specification limits static drop to 3% of the 0.7 V supply on each rail
at 1.25 times the virus power, in every partition instance and in the top.
Each level's sign-off analyses its own grid at the virus power against its
share (0.4% in the partition, 2.0% in the top). ``make ir-instances`` adds
the top's drop at each instance's supply node to the partition's own worst
drop, scales the sum by 1.25, since static drop is linear in the load
current, and fails above 3%. The top's own worst drop is scaled and judged
the same way. The top's analysis joins the supply pins of a partition
instance in one node that carries the instance's whole current, so it gives
one voltage for each instance and rail.

The following table gives the result of the runs named in section 1.2, in
mV, the first figure from the top at the instance's node and the second
from the partition's own run.

==============================  ==============  =================  ==============  =================
Instance                        VDD, top + own  VDD at 1.25 times  VSS, top + own  VSS at 1.25 times
==============================  ==============  =================  ==============  =================
``u_partition_0`` (north-west)  6.75 + 1.91     10.82 mV (1.55%)   6.41 + 1.72     10.17 mV (1.45%)
``u_partition_1`` (north-east)  4.26 + 1.91     7.71 mV (1.10%)    6.11 + 1.72     9.79 mV (1.40%)
``u_partition_2`` (south-west)  6.63 + 1.91     10.67 mV (1.53%)   6.47 + 1.72     10.25 mV (1.46%)
``u_partition_3`` (south-east)  4.74 + 1.91     8.31 mV (1.19%)    6.20 + 1.72     9.91 mV (1.42%)
Top, own worst                  6.75            8.43 mV (1.21%)    7.30            9.12 mV (1.30%)
==============================  ==============  =================  ==============  =================

The maps are generated by tests/ir/draw_ir.py (``make ir-maps``) at the
same load, with the top of each scale at the level's share (17.5 mV in the
top, 3.5 mV in the partition) and the worst pin ringed:
`top VDD <images/ir_top_vdd.png>`__, `top VSS <images/ir_top_vss.png>`__,
`partition VDD <images/ir_partition_vdd.png>`__,
`partition VSS <images/ir_partition_vss.png>`__.

1.5 Power at the Virus Load
---------------------------

``make power-levels`` splits each level's power into standard cells, the
macros' own Liberty power (leakage and output pins) and the macros at the
stated figures (1.5 mW a ``fakeram7_256x32``, 2.5 mW a
``fakeregfile_128x64`` or ``fakeram_256x64``, 2.0 mW a
``fakeregfile_64x64``). The top counts each partition instance at the
partition run's own total. The figures are taken at the typical corner over
the virus window, without glitch power.

The following table gives the power in mW from the same runs.

=====================================  ===============  ================  ==============  ===============  ==============  ======
Level                                  Cells, internal  Cells, switching  Cells, leakage  Macros, Liberty  Macros, stated  Total
=====================================  ===============  ================  ==============  ===============  ==============  ======
Partition, each                        6.19             5.17              0.006           1.33             14.50           27.19
Top, own logic                         8.49             6.34              0.012           0.90             13.00           28.75
Whole block (top and four partitions)  33.25            27.03             0.037           6.20             71.00           137.52
=====================================  ===============  ================  ==============  ===============  ==============  ======

The macros have typical-only Liberty views and their power is the stated
estimate, so every power figure in these notes, and the drop that rests on
it, is an estimate.


2 Release 1.1, Status Reset ECO
===============================

2.1 Release and Sign-off
------------------------

Release 1.1 adds the status reset ECO to the top
(`WDEC Status Reset ECO (1.1) <eco.rst>`__). The register file sees the
core reset through a synchronizer of its own, shows the reset view from the
fifth fabric edge after ``core_rst_n`` falls until the first status
transfer after the reset, and keeps a sticky CORE_RESET bit in STATUS bit
9. The ECO is a scripted stage on the routed 1.0 top (``make eco``). It
adds 62 cells beside the register file and moves no cell. The 114 nets
whose pins changed are deleted and routed again, and the router changes 120
nets in all (those 114 and 6 neighbours that it touched). The RTL and
testbench changes are a patch in ``eco/`` on a copy of the 1.0 sources.
The partition is unchanged, and ``make handoff`` hands off the ECO'd top.

Release 1.1 is commit d2566af and is signed off. From a clean checkout of
it (``build/`` empty), one ``make signoff`` built both 1.0 levels and the
ECO and gave SIGNOFF PASS for ``wdec_partition`` (29 checks), the 1.0
``wdec_top`` (30) and the ECO'd top (``signoff/wdec_top_eco.toml``, 31),
with every own check passing on both tops (14 of 14 steps, 83 minutes).
``signoff run signoff/NAME.toml --release`` then passed on the ECO's
configuration, the partition's and the 1.0 top's. ``signoff/pending`` is
empty at that commit (runs/2026-12-24-status-reset-eco.rst). The commits
after it change only documents and run records.

The partition, the 1.0 top and the ECO'd top pass the whole sign-off from
a clean checkout of commit d2566af, the release run passes on the ECO's
configuration, and ``signoff/pending`` is empty. The project's own checks
pass on the 1.0 top and on the ECO'd top. They cover scan shift through all
19 chains, the four-state run, the SLVT share, flat timing and skew over
every register of both levels in both modes, the drop maps and the drop of
every partition instance at 1.25 times the virus power.

2.2 Targets and Results
-----------------------

The table gives the ECO'd top, from ``make signoff`` on a clean checkout of
commit d2566af, with its sign-off and the own checks on its netlist
(runs/2026-12-24-status-reset-eco.rst). The partition's figures are the
same in that run as in release 1.0 (section 1.2).

===============================================  ============  ================================================  ==============================
Target                                           Limit         Measured                                          Run
===============================================  ============  ================================================  ==============================
Setup at SS and hold at FF, ECO'd top            not negative  +46.9 ps, +9.4 ps                                 ECO sign-off slack
Flat setup SS and hold FF, functional            not negative  +23.6 ps, +10.3 ps, 26,349 registers              ``make check-flat`` on the ECO
Flat scan shift hold at FF                       not negative  +6.4 ps                                           ``make check-flat`` on the ECO
Static drop at virus power, ECO'd top            2.0%          1.04%                                             ECO sign-off ir
ECO cells added, moved, nets the router changed  64, 0, 120    62, 0, 120 (114 with changed pins, 6 neighbours)  ECO sign-off frozen and goals
Scan shift, every chain                          no mismatch   19 chains, 26,307 flops                           ``make check-scan`` on the ECO
Mutants, top draw of the patched design          26 of 30      29 of 30                                          ECO sign-off mutants
Line and branch coverage, patched design         90%           99.2% and 99.3%                                   ECO sign-off coverage
===============================================  ============  ================================================  ==============================


3 Release 1.2, Speed Grade 1200 MHz
===================================

3.1 Release and Sign-off
------------------------

Release 1.2 adds the speed grade 1200 MHz. Both levels are implemented
again at a core clock of 833.3 ps at the slow corner, with release 1.1's
function, memories, outlines and targets
(`WDEC Speed Grade 1200 MHz (1.2) <grade_1200.rst>`__). The grade's top
keeps the pins, pin order and outline of the routed 1.1 top, so it drops
into the same place in the SoC, and its partition keeps the released
partition's pins. The grade adds no RTL change and no floorplan change.
SLVT cells come only from setup repair, on combinational cells (1.8% of the
partition's cells, 6.9% of the top's). ``make grade`` builds both grade
levels beside the 1.x builds, which stay as released, and ``make handoff``
hands off the grade's views in build/handoff/grade_1200.

Release 1.2 is commit fc534a7. A ``make signoff`` from a clean checkout of
commit b14035b (``build/`` empty) built the 1.x levels, the ECO and both
grade levels, and all 22 of its steps passed. It gave SIGNOFF PASS for
``wdec_partition``, the 1.0 ``wdec_top``, the ECO'd top,
``wdec_partition_1200`` (29 checks) and ``wdec_top_1200`` (31), and every
own check passed on both 1.x tops and on the grade's top. It then exited 2
on a fault of its own tally, which expected 21 steps. Commit fc534a7 fixes
only that tally, so its layouts are those of b14035b.
``signoff run signoff/NAME.toml --release`` passed on both grade
configurations on those layouts. ``signoff/pending`` is empty. A clean
``make signoff`` of fc534a7 itself was started. Its build and both
partitions' sign-offs passed (SIGNOFF PASS for ``wdec_partition`` and
``wdec_partition_1200``, the record check equal), and it was stopped with
the tops' sign-offs still running. The same tally passed at the end of the
clean run of 38f487f (release 1.3).

The speed grade passes the whole sign-off at both levels (SIGNOFF PASS for
``wdec_partition_1200`` and ``wdec_top_1200``) and every own check on its
top, from a clean checkout of commit b14035b, and the release runs pass on
both grade configurations.

3.2 Targets and Results
-----------------------

The table gives the speed grade at 833.3 ps, from the whole sign-off of
both grade levels and the own checks on the grade's top, from
``make signoff`` on a clean checkout of commit b14035b
(grade-signoff-clean), which gave the same figures as the recording run.
Its other targets (rate, coverage, cell counts, outline) are listed with
the run record (runs/2026-12-24-speed-grade-1200.rst).

==============================================  =========================  ===============================================  =========================================
Target                                          Limit                      Measured                                         Run
==============================================  =========================  ===============================================  =========================================
Setup at SS with OCV, functional                not negative               partition +18.2 ps, top +12.4 ps, flat +11.0 ps  grade sign-off slack, ``make check-flat``
Hold at FF, functional                          not negative               partition +12.1 ps, top +8.5 ps, flat +9.0 ps    grade sign-off slack, ``make check-flat``
Flat scan shift hold at FF                      not negative               +6.8 ps                                          ``make check-flat`` on the grade
Registers timed flat, both modes                every register             26,349 of 26,349                                 ``make check-flat`` on the grade
Core clock skew across the hierarchy            100 ps                     23.4 ps (SS), 24.6 ps (FF)                       ``make check-flat`` on the grade
Static drop at virus power                      0.4% partition, 2.0% top   0.31%; 1.09% VDD, 1.05% VSS                      grade sign-off ir
Drop at 1.25 times, every instance and the top  3%                         worst 1.75% (``u_partition_0``, VDD)             ``make ir-instances`` on the grade
SLVT share                                      at most 25% of cells       partition 1.8%, top 6.9%, whole 3.2%             ``make check-slvt`` on the grade
Sustained rate, power virus, at 833.3 ps        at most 2.0 cycles a word  2.000                                            grade bench ``test=workload``
Pins, pin order and outline of the 1.1 top      no change                  0 changes                                        grade sign-off frozen
Scan shift, every chain                         no mismatch                19 chains, 26,307 flops                          ``make check-scan`` on the grade
Mutants, partition and top draws                26 of 30                   26 of 30, 29 of 30                               grade sign-off mutants
Power at the virus load                         estimate                   30.7 mW a partition, 155.9 mW in all             grade sign-off power
==============================================  =========================  ===============================================  =========================================

3.3 Drop and Power
------------------

At the speed grade, with the macro figures scaled by 1.2/1.06, the check of
section 1.4 gives the figures below (grade sign-off runs,
``make ir-instances`` on them).

==============================  ==============  =================  ==============  =================
Instance                        VDD, top + own  VDD at 1.25 times  VSS, top + own  VSS at 1.25 times
==============================  ==============  =================  ==============  =================
``u_partition_0`` (north-west)  7.62 + 2.15     12.21 mV (1.75%)   7.24 + 1.97     11.51 mV (1.65%)
``u_partition_1`` (north-east)  4.81 + 2.15     8.70 mV (1.24%)    6.90 + 1.97     11.08 mV (1.58%)
``u_partition_2`` (south-west)  7.50 + 2.15     12.07 mV (1.72%)   7.33 + 1.97     11.62 mV (1.66%)
``u_partition_3`` (south-east)  5.36 + 2.15     9.39 mV (1.34%)    7.02 + 1.97     11.23 mV (1.60%)
Top, own worst                  7.62            9.53 mV (1.36%)    7.33            9.16 mV (1.31%)
==============================  ==============  =================  ==============  =================

The grade's maps are `top VDD <images/grade_1200/ir_top_vdd.png>`__,
`top VSS <images/grade_1200/ir_top_vss.png>`__,
`partition VDD <images/grade_1200/ir_partition_vdd.png>`__ and
`partition VSS <images/grade_1200/ir_partition_vss.png>`__, and its
partition is drawn in the
`partition layout <images/grade_1200/partition_layout.png>`__.

At the speed grade (macros at 1.70, 2.83, 2.83 and 2.26 mW) the split of
section 1.5 gives the figures below, in mW.

=====================================  ===============  ================  ==============  ===============  ==============  ======
Level                                  Cells, internal  Cells, switching  Cells, leakage  Macros, Liberty  Macros, stated  Total
=====================================  ===============  ================  ==============  ===============  ==============  ======
Partition, each                        7.02             5.87              0.011           1.34             16.43           30.68
Top, own logic                         10.23            7.27              0.044           0.91             14.70           33.15
Whole block (top and four partitions)  38.32            30.74             0.088           6.29             80.42           155.86
=====================================  ===============  ================  ==============  ===============  ==============  ======


4 Release 1.3, Compact Derivative
=================================

4.1 Release and Sign-off
------------------------

Release 1.3 adds a compact derivative of release 1.1, with the same
function, memories, clocks and targets at 1.06 GHz in a partition of
126.576 x 79.92 um (10,116 um², 1.x 12,013 um²) and a top of
265.194 x 211.68 um (56,136 um², 1.x 64,261 um²), 12.6% less silicon
(`WDEC Compact Derivative (1.3) <compact.rst>`__). The top keeps the pin
edges and pin order of the routed 1.1 top at new places, and the
partition's pins are placed anew on its port edge. The partition is one
2.16 um grid step lower than at 60% of its synthesized area, so that the
spine between the rows is 51.84 um high. The first layout, with a spine of
47.52 um, did not route past the staging memories. The bump array has
10 VDD and 10 VSS bumps, centred between its two middle rows, because a
bump on the die centre leaves only 15 bumps on this die. There is no RTL
change. ``make compact`` builds both levels beside the 1.x and grade
builds, which stay as released, and ``make handoff`` hands off the
derivative's views in build/handoff/compact.

.. image:: images/compact/top_layout.png
   :width: 320px
   :alt: Compact top layout: four partitions around a 51.84 um spine

The picture shows the compact top with its four partitions around the
51.84 um spine.

Release 1.3 is commit 38f487f, whose layouts are those of 7683c48. A
``make signoff`` from a clean checkout of 38f487f (``build/`` empty, four
threads) built every level, and all seven final DEFs came out byte-equal to
the layouts signed off during the work and to the release 1.2 builds. All
30 of its steps passed. It gave SIGNOFF PASS for ``wdec_partition``
(29 checks), the 1.0 ``wdec_top`` (30), ``wdec_top_eco`` (31),
``wdec_partition_1200`` (29), ``wdec_top_1200`` (31),
``wdec_partition_compact`` (29) and ``wdec_top_compact`` (31), the record
check equal on each, and every own check passed on the 1.0, ECO'd, grade
and derivative tops. Its tally reported 30 of 30 and exited 0 after
11,761 s. ``signoff run signoff/NAME.toml --release`` then passed on both
derivative configurations, each with its own ``--out``.
``signoff/pending`` is empty. In that run, 37 minutes into the 1.0 top's
timing audit (two top sign-offs side by side, load about 30), the audit's
sessions were raised in scheduling priority by hand. The audit ended after
44.5 of its 60 minutes. The derivative's figures in section 4.2 come from
that clean run and equal those of the recording runs on the layouts of
7683c48 (runs/2026-12-25-compact-derivative.rst).

The compact derivative passes the sign-off of both levels and every own
check on its top, in the clean run of 38f487f and in its recording runs,
and ``signoff run --release`` passes on both derivative configurations
(runs/2026-12-25-compact-derivative.rst). Its thinnest margin is the flat
hold of scan shift at FF, +4.8 ps on ``ahb_hwrite`` into the register file,
the same path as the smallest margin of release 1.1. Its bump array stands
between two rows, with no bump on the die centre, which the specification's
bump rule for 1.x asks for (design review row K2).

4.2 Targets and Results
-----------------------

The table gives the compact derivative at 1.06 GHz, from the sign-off of
both derivative levels and the own checks on its top in the clean
``make signoff`` of commit 38f487f (release 1.3), whose layouts are
byte-equal to those of compact-signoff
(runs/2026-12-25-compact-derivative.rst).

==============================================  ===================================  ========================================================================  ==============================================
Target                                          Limit                                Measured                                                                  Run
==============================================  ===================================  ========================================================================  ==============================================
Partition outline                               at most 10,400 um²                   126.576 x 79.92 um, 10,116 um² (1.1: 12,013 um²)                          derivative sign-off goals
Partition utilization                           60% or more of the synthesized area  62.4% synthesized, 69.2% cells and macros after layout (1.1: 52.5%, 58%)  floorplan check, sign-off size
Top die                                         at most 56,300 um²                   265.194 x 211.68 um, 56,136 um², aspect 1.253 (1.1: 64,261 um²)           derivative sign-off goals
Setup at SS with OCV, functional                not negative                         partition +41.9 ps, top +17.8 ps, flat +24.0 ps                           derivative sign-off slack, ``make check-flat``
Hold at FF, functional                          not negative                         partition +13.8 ps, top +10.7 ps, flat +11.1 ps                           derivative sign-off slack, ``make check-flat``
Flat scan shift hold at FF                      not negative                         +4.8 ps                                                                   ``make check-flat`` on the derivative
Registers timed flat, both modes                every register                       26,349 of 26,349                                                          ``make check-flat`` on the derivative
Core clock skew across the hierarchy            100 ps                               34.8 ps (SS), 24.3 ps (FF)                                                ``make check-flat`` on the derivative
Static drop at virus power                      0.4% partition, 2.0% top             0.32%; 1.05% VDD, 1.09% VSS                                               derivative sign-off ir
Drop at 1.25 times, every instance and the top  3%                                   worst 1.71% (``u_partition_1``, VDD)                                      ``make ir-instances`` on the derivative
SLVT share                                      at most 25% of cells                 0.0%                                                                      ``make check-slvt`` on the derivative
Pin edges and order of the 1.1 top              no change                            kept                                                                      derivative sign-off frozen
Scan shift, every chain                         no mismatch                          19 chains, 26,307 flops                                                   ``make check-scan`` on the derivative
Mutants, partition and top draws                26 of 30                             26 of 30, 29 of 30                                                        derivative sign-off mutants
Power at the virus load                         estimate                             26.8 mW a partition, 135.8 mW in all                                      derivative sign-off power
==============================================  ===================================  ========================================================================  ==============================================

4.3 Drop
--------

For the compact derivative, at the specification's macro figures, the check
of section 1.4 gives the figures below (``make ir-instances`` in the clean
run of 38f487f).

=================  ==============  =================  ==============  =================
Instance           VDD, top + own  VDD at 1.25 times  VSS, top + own  VSS at 1.25 times
=================  ==============  =================  ==============  =================
``u_partition_0``  5.64 + 2.24     9.85 mV (1.41%)    6.86 + 1.61     10.58 mV (1.51%)
``u_partition_1``  7.34 + 2.24     11.98 mV (1.71%)   4.97 + 1.61     8.22 mV (1.18%)
``u_partition_2``  4.44 + 2.24     8.35 mV (1.19%)    7.62 + 1.61     11.53 mV (1.65%)
``u_partition_3``  6.94 + 2.24     11.48 mV (1.64%)   6.27 + 1.61     9.84 mV (1.41%)
Top, own worst     7.34            9.18 mV (1.31%)    7.62            9.52 mV (1.36%)
=================  ==============  =================  ==============  =================

The derivative's maps, drawn by that run, are
`top VDD <images/compact/ir_top_vdd.png>`__,
`top VSS <images/compact/ir_top_vss.png>`__,
`partition VDD <images/compact/ir_partition_vdd.png>`__ and
`partition VSS <images/compact/ir_partition_vss.png>`__.


5 Release 1.4, Spare Base
=========================

5.1 Release
-----------

Release 1.4 is a spare base, the compact derivative of release 1.3 with
planned spare cells in its base layers at both levels, in the same
outlines and with the same pins, so that a later functional change can be
made in metal alone (`WDEC Spare Base (1.4) <spares.rst>`__). Each
partition carries 18 spare groups and the top 12. A group holds 21 spare
cells (two scan flops on their domain's clock tree and 19 gates) and six
tie-low cells. The whole design carries 2,268 cells and 239 um², 0.43% of
the die. The groups stand at the centres of the clusters' registers, clear
of the macros' halos, the pin strips and the bus bands. Every register lies
within 21.5 um of a group in the partition and within 52.8 um at the top.
The function, RTL, bench, scan (19 chains over every functional flop),
clock gating and targets are release 1.3's. ``make spare`` builds both
levels beside the other builds, which stay byte-equal to release 1.3's, and
``make handoff`` hands off the spare base's views in build/handoff/spare.
The integration notes, section 13, list the groups with their places and
cell types.

The cells of one group are listed below.

====================  ======  ========================================================================================================
Cell                  Count   Use
====================  ======  ========================================================================================================
SDFHx1                2       flops, D, SE and SI tied low, CLK on the tree (core; in the register file's groups one fabric, one core)
AND2x2                4       gating and enables
NAND2x1, NOR2x1       2 each  logic and comparator trees
XOR2x1                2       comparators, parity, counters
AO22x1                2       2:1 mux with an inverter on the select
AO21x1, OAI21x1       1 each  enables and holds
OR2x2, AND3x1, BUFx2  1 each
INVx1                 2
TIELOx1               6       ties, eight inputs each
====================  ======  ========================================================================================================

.. image:: images/spare/partition_layout.png
   :width: 480px
   :alt: Spare base partition: the 18 spare groups in green beside the lanes, the word buffer and the port logic, clear of the bus bands

The picture shows the spare base's partition with its 18 spare groups
highlighted in green, beside the bus bands' edges and between the tables.

5.2 Sign-off
------------

Release 1.4 is commit a4e9bf8. A ``make signoff`` from a clean checkout of
it (``build/`` empty, four threads, at most two sign-off runs at a time)
built all nine levels. The seven final DEFs of releases 1.0 to 1.3 came out
byte-equal to the release 1.3 builds, and both spare levels byte-equal to
the layouts signed off during the work. All 39 of its steps passed. It gave
SIGNOFF PASS for ``wdec_partition``, ``wdec_top``, ``wdec_top_eco``,
``wdec_partition_1200``, ``wdec_top_1200``, ``wdec_partition_compact``,
``wdec_top_compact``, ``wdec_partition_spare`` (30 checks) and
``wdec_top_spare`` (31), with the record check equal on each. Every own
check also passed on the 1.0, ECO'd, grade, derivative and spare tops,
including the spare check on both spare levels. Its tally reported 39 of 39
and exited 0 after 13,178 s. It was the first clean run with
``patience = 2`` in the top configurations. The tops' timing audits took
20.5 to 39.3 minutes of their 120, and no priority was changed by hand.
``signoff run signoff/NAME.toml --release`` passed on both spare
configurations, each with its own ``--out``. ``signoff/pending`` is empty.
The commits after a4e9bf8 change only documents, run records and the table
of steps in tools/ (runs/2026-12-25-spare-base.rst).

The spare base passes the sign-off of both levels and every own check on
its top in the clean run of a4e9bf8, and ``signoff run --release`` passes
on both spare configurations (runs/2026-12-25-spare-base.rst). Its review
(design review rows S1 to S15) leaves these open. No metal-only change has
yet been made on it, so renaming a used spare flop, setting dont_touch
again and the frozen sign-off of a change are untried (S12 to S14). Its
four fabric flops are the only ones, all in the register file's groups
(S3). No group stands at the west end of the spine, where 257 top registers
have none within 28 um, while ``spare_staging_0`` stands 3.2 um from
``spare_splitter_0`` (S2). The reach bounds of the spare check are
placement bounds, and a detour costs about 4 ps for each um at SS (S1).

5.3 Targets and Results
-----------------------

The table gives the spare base, from the sign-off of both levels and the
own checks on its top in the clean ``make signoff`` of commit a4e9bf8
(release 1.4). The figures equal those of the recording runs on the layouts
of 8e22642 (runs/2026-12-25-spare-base.rst).

=====================================================  ========================  =====================================================================  =========================================
Target                                                 Limit                     Measured                                                               Run
=====================================================  ========================  =====================================================================  =========================================
Outlines, pins and pin order of the routed 1.3 levels  no change                 kept at both levels                                                    spare sign-off frozen
Spare cells                                            plan                      18 groups a partition, 12 at the top: 2,268 cells, 168 flops, 239 um²  spare check
Utilization after layout                                                         partition 70.3%, top 86.3% (1.3: 69.9%, 86.1%)                         spare sign-off size
Setup at SS with OCV, functional                       not negative              partition +27.9 ps, top +45.2 ps, flat +26.8 ps                        spare sign-off slack, ``make check-flat``
Hold at FF, functional                                 not negative              partition +8.1 ps, top +10.3 ps, flat +10.2 ps                         spare sign-off slack, ``make check-flat``
Flat scan shift hold at FF                             not negative              +5.3 ps                                                                ``make check-flat`` on the spare base
Registers timed flat, both modes                       every register            26,517 of 26,517                                                       ``make check-flat`` on the spare base
Core clock skew across the hierarchy                   100 ps                    30.0 ps (SS), 31.2 ps (FF)                                             ``make check-flat`` on the spare base
Static drop at virus power                             0.4% partition, 2.0% top  0.31%; 1.09% worst rail                                                spare sign-off ir
Drop at 1.25 times, every instance and the top         3%                        worst 1.70% (``u_partition_1``, VDD)                                   ``make ir-instances`` on the spare base
SLVT share                                             at most 25% of cells      0.0%                                                                   ``make check-slvt`` on the spare base
Scan shift, every chain                                no mismatch               19 chains, 26,307 flops; 168 unused spare flops off the chains         ``make check-scan`` on the spare base
Mutants, partition and top draws                       26 of 30                  26 of 30, 29 of 30                                                     spare sign-off mutants
Power at the virus load                                estimate                  26.9 mW a partition, 136.5 mW in all                                   spare sign-off power
=====================================================  ========================  =====================================================================  =========================================


6 Release 1.5, Table Bit Count Change
=====================================

6.1 Release
-----------

Release 1.5 is the spare base of release 1.4 with one functional change
made in the top's metal (`WDEC Table Bit Count Change (1.5)
<table_bits_eco.rst>`__). A table word that holds an entry with a bit count
above 9 is a framing error, condition (d) of the WDEC Interface, section
2.6. Up to release 1.4 the lanes took such a count as 9 and decoded wrong
symbols without any sign. The splitter refuses the beat that holds the
offending slot whole, as for conditions (a) to (c), since its decision path
closes with the check at SS. Table words in drop mode are dropped without a
check, and the lanes keep their clamp.

The RTL, model and testbench change is ``eco/table_bits.patch``, applied
after ``eco/status_reset.patch`` to a copy of the sources. ``make
spare-eco`` makes the change as a scripted stage on the routed database of
the spare base top. It joins 21 spare cells of ``spare_splitter_0``,
``spare_staging_0`` and ``spare_splitter_1`` with 49 inputs, cuts 13 tie
nets and routes the 63 changed nets on M2 to M5, with every other wire
held. No cell is added, moved, removed or resized, no spare flop is used
and fill is untouched. The top's masks V1, M2, V2, M3, V3, M4, V4 and M5
change; every other mask of the top and every mask of the partition is that
of release 1.4. ``make handoff`` hands off its views in
build/handoff/spare_eco, and the integration notes, section 14, describe
them.

.. image:: images/spare_eco/change.png
   :width: 480px
   :alt: The changed nets of the table bit count change in yellow, beside a table staging memory

The picture shows the 63 changed nets in yellow on the spine, beside the
west table staging memory.

6.2 Sign-off
------------

Release 1.5 is commit 068b49d. A ``make signoff`` from a clean checkout of
it (``build/`` empty, four threads, at most two sign-off runs at a time)
built all ten levels. The nine final DEFs of releases 1.0 to 1.4 came out
byte-equal to the release 1.4 build, and the changed top's byte-equal to
the layout signed off during the work. All 50 of its steps passed. It
gave SIGNOFF PASS for the nine configurations of release 1.4 and for
``wdec_top_spare_eco`` (31 checks), with the record check equal on each.
Every own check also passed on the 1.0, ECO'd, grade, derivative, spare and
changed tops, including the spare check with the list of used cells, its
self-test, and the layer-by-layer mask comparison with its self-test. Its
tally reported 50 of 50, and the whole make took 14,418 s. The tops'
timing audits took 21.9 to 48.5 minutes of their 120.
``signoff run signoff/wdec_top_spare_eco.toml --release`` passed with
31 checks in 1,692 s and its own ``--out``. ``signoff/pending`` is empty.
The commits after 068b49d change only documents and run records
(runs/2026-12-25-table-bits-eco.rst).

Its review (design review rows T1 to T10) leaves T1 open: at 14 places a
changed net runs beside a held clock wire at single spacing, which no
timing check models. Rows S12 (renaming a used spare flop) and S14 (a
change started from the hand-off) stay open, since this change needs
neither.

6.3 Targets and Results
-----------------------

The table gives the changed top, from its sign-off and the own checks on it
in the clean ``make signoff`` of commit 068b49d (release 1.5), with the
spare base partition's sign-off of the same run. The figures equal those of
the recording run on the layout of 8b99799
(runs/2026-12-25-table-bits-eco.rst). Paths through the SRAMs, power and
IR rest on typical-only SRAM views and the stated macro power, and are
estimates.

=================================================================  ========================  =====================================================  =========================================
Target                                                             Limit                     Measured                                               Run
=================================================================  ========================  =====================================================  =========================================
Condition (d), every slot and entry, bit counts 10 and 15          framing error             patched testbench passes, 2.000 cycles a word          sign-off bench
Cells added, moved, removed, resized                               0                         0, 0, 0, 0                                             sign-off goals
Nets rerouted                                                      at most 63                63                                                     sign-off goals
Base layers, pins, pin order, outline, V5 to V9 of the spare base  no change                 kept                                                   sign-off frozen, ``make spare-eco-masks``
Masks changed                                                      metal only                V1, M2, V2, M3, V3, M4, V4, M5                         ``make spare-eco-masks``
Setup at SS with OCV, functional                                   not negative              partition +27.9 ps, top +45.6 ps, flat +26.8 ps        sign-off slack, ``make check-flat``
Hold at FF, functional                                             not negative              partition +8.1 ps, top +10.3 ps, flat +10.2 ps         sign-off slack, ``make check-flat``
Flat scan shift hold at FF                                         not negative              +5.3 ps                                                ``make check-flat`` on the changed top
Registers timed flat, both modes                                   every register            26,517 of 26,517                                       ``make check-flat`` on the changed top
Core clock skew across the hierarchy                               100 ps                    30.2 ps (SS), 31.0 ps (FF)                             ``make check-flat`` on the changed top
Static drop at virus power                                         0.4% partition, 2.0% top  0.31%; 1.09% worst rail                                sign-off ir
Drop at 1.25 times, every instance and the top                     3%                        worst 1.70% (``u_partition_1``, VDD)                   ``make ir-instances`` on the changed top
SLVT share                                                         at most 25% of cells      0.0%                                                   ``make check-slvt`` on the changed top
Scan shift, every chain                                            no mismatch               19 chains, 26,307 flops                                ``make check-scan`` on the changed top
Spare cells used                                                   committed list            21 cells, 49 inputs; every other spare as in the base  ``make spare-eco-check``
Mutants, partition and top draws                                   26 of 30                  26 of 30, 29 of 30                                     sign-off mutants
Power at the virus load                                            estimate                  26.9 mW a partition, 136.6 mW in all                   sign-off power
=================================================================  ========================  =====================================================  =========================================


7 Release 1.6, Top Repairs
==========================

7.1 Release
-----------

Release 1.6 repairs three function defects that release 1.5 shows at the
top's ports (design review rows D1 to D3). A legal stream with header
n + 3 in the beat that ends tensor n's data words stopped the decoder for
good. After a reset of one domain, a transfer that had waited through it
was taken with data as old as the reset, so status could be hundreds of
nanoseconds old and a CONTROL value written during a core reset was
overtaken. A transfer that brought ENABLE 1 with a flush while ENABLE was 0
opened ``s_axis_tready`` for three cycles ahead of the flush. The WDEC
Specification (3.3, 4.3, 7.2, 7.3) and the WDEC Interface (2.5, 4.3, 4.7,
5, 7) state the repaired behaviour.

The RTL and testbench change is ``eco/top_repairs.patch``, applied after
``eco/status_reset.patch`` and ``eco/table_bits.patch`` to a copy of the
sources. The repairs need new registers in the splitter, so the top is laid
out again with the spare base's settings (``make repair``), and the spare
base partition of release 1.4 is used as it is. The outline, pin shapes,
pin order and bumps are those of releases 1.4 and 1.5, and every mask of
the top changes. The top's spare groups are placed again (integration
notes, section 15). ``make handoff`` hands off its views in
build/handoff/repair.

The metal change of release 1.5 is no longer built, since its change is in
the repaired RTL. ``flow/spare_eco.mk``, ``flow/wdec_top_spare_eco/``,
``signoff/wdec_top_spare_eco.toml`` and the mask comparison in
``tests/spares/`` stay in the tree and run at commit 068b49d.

7.2 Sign-off
------------

Release 1.6 is commit 1264f68. A ``make signoff`` from a clean checkout of
it (``build/`` empty, four threads, at most two sign-off runs at a time)
built all ten levels in about 23 minutes. The repaired top's final DEF
came out byte-equal to the layout of the recording run, and the seven other
final DEFs that the session's working build also held (releases 1.0, 1.1,
1.3 and 1.4) byte-equal to those. The grade's two were not compared. All 47 of its steps passed. It gave
SIGNOFF PASS for the nine configurations of releases 1.0 to 1.4 and for
``wdec_top_repair`` (31 checks), with the record check equal on each. Every
own check also passed on the 1.0, ECO'd, grade, derivative, spare and
repaired tops, including the spare check on both levels of release 1.6.
Its tally reported 47 of 47, and the whole make took 9,602 s.
``signoff run signoff/wdec_top_repair.toml --release`` passed with 31
checks in 2,672 s and its own ``--out``, started beside the make's two
slots with the highest out-of-memory score, so that it would be the one
stopped if memory ran out. ``signoff/pending`` is empty. The commits after
1264f68 change only documents and run records
(runs/2026-12-26-top-repairs.rst).

Its review (design review rows V1 to V12) leaves V5 open: a fabric reset
during a configuration transfer changes the data on the edge on which the
request falls, while the core may still capture it. This stands since
release 1.1 and is outside the three repairs.

7.3 Targets and Results
-----------------------

The table gives the repaired top from its sign-off and the own checks on it
in the clean ``make signoff`` of commit 1264f68, with the spare base
partition's sign-off of the same run. The figures equal those of the
recording run on the layout of d0dcbd8. Paths through the SRAMs, power
and IR rest on typical-only SRAM views and the stated macro power, and are
estimates.

=================================================  ========================  ===================================================  ====================================
Target                                             Limit                     Measured                                             Run
=================================================  ========================  ===================================================  ====================================
Repaired defects D1 to D3                          no failure                framing, core_reset and fabric_reset runs pass       sign-off bench
Rate inside a tensor                               2.0 cycles a word         2.000                                                sign-off bench
Pins, pin order, outline of release 1.4 and 1.5    no change                 kept                                                 sign-off frozen
Setup at SS with OCV, functional                   not negative              partition +27.9 ps, top +39.5 ps, flat +26.8 ps      sign-off slack, ``make check-flat``
Hold at FF, functional                             not negative              partition +8.1 ps, top +9.5 ps, flat +9.4 ps         sign-off slack, ``make check-flat``
Flat scan shift hold at FF                         not negative              +7.8 ps                                              ``make check-flat``
Registers timed flat, both modes                   every register            26,658 of 26,658                                     ``make check-flat``
Core clock skew across the hierarchy               100 ps                    32.8 ps (SS), 33.1 ps (FF)                           ``make check-flat``
Static drop at virus power                         0.4% partition, 2.0% top  0.31%; 1.09% worst rail                              sign-off ir
Drop at 1.25 times, every instance and the top     3%                        worst 1.70% (``u_partition_1``, VDD)                 ``make ir-instances``
SLVT share                                         at most 25% of cells      0.0%                                                 ``make check-slvt``
Scan shift, every chain                            no mismatch               19 chains, 26,448 flops                              ``make check-scan``
Spare groups                                       plan of the spare base    12 groups, every register within 44.2 um             ``make repair-spare-check``
Mutants, partition and top draws                   26 of 30                  26 of 30, 29 of 30                                   sign-off mutants
Power at the virus load                            estimate                  26.9 mW a partition, 137.0 mW in all                 sign-off power
=================================================  ========================  ===================================================  ====================================


8 Release 1.7, Partition Edge Spacing
=====================================

8.1 Release
-----------

Release 1.7 lays out every top of releases 1.0 to 1.6 again: the 1.0 top,
the ECO'd top of 1.1, the grade's top of 1.2, the derivative's top of 1.3,
the spare base top of 1.4 and the repaired top of 1.6. Built at commit
ca43dca, the last of release 1.6, those tops hold M3 gaps of 14 nm, below
the kit's 18 nm, between the line ends of top wires and the M3 pads of the
via stacks on the partitions' edge rails (design review row P1):

==================  ===========================================================
Top                 M3 places in the tops built at ca43dca, um          
==================  ===========================================================
1.0, 1.1            (222.165, 138.216)
1.2                 (196.785, 88.584)
1.3                 none
1.4                 (187.821, 79.944)
1.6                 (113.913, 131.736), (182.313, 79.944), (182.385, 79.944),
                    (184.981, 79.944), (185.049, 79.944)
==================  ===========================================================

The partition's supply rails straddle its outline, and the via stacks on
them reach 17 nm past it. The partition abstract clipped its obstructions
to the outline, so the top's router kept its spacing from the outline and
not from that metal; the sign-off's DRC deck does not judge a gap between a
line end and a long edge, and reads a sample of windows. The abstract now
keeps its obstructions' full extent (WDEC Specification 8.5; integration
notes, section 3.2). Every top reads the abstract from its floorplan on, so
every top is placed and routed anew; the RTL, the partitions' layouts, the
outlines, pins, pin order and bumps do not change.

Three more changes came with the new layouts. The ECO of release 1.1 took
the core reset from a port buffer by the name that the layout had given
it, which in the new layout buffers another port; it now takes the one
input buffer of ``core_rst_n`` (row P3). The grade's top missed setup by
6.8 ps after routing, so the top flow gained a stage that times each routed
top on extracted wires and repairs it where an end misses; only the grade's
top needed it (row P5). The four-state run now checks ``scan_out`` and runs
in CI (row P4).

``make check-spacing`` measures every gap below 18 nm on M1 to M3, between
edges of any length, over the whole die of a level, and ``make signoff``
runs it on every level. ``make handoff`` hands off the new views in
build/handoff as before.

8.2 Sign-off
------------

Release 1.7 is commit cb3775f, which commits the records of the release
run; its sources and flow are those of aeb1004.
``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of aeb1004
(``build/`` empty, four threads, at most two sign-off runs at a time). It
built all ten levels, each final DEF byte-equal to those of the session's
working build, and all 53 of its steps passed in 10,325 s. Every level
gave SIGNOFF PASS with its figures written to ``runs/signoff.csv`` in place
of compared, and every own check passed on the six tops, the spacing check
on all ten levels. ``signoff run signoff/wdec_top_repair.toml --release``
then passed in the same checkout, against the new records (31
checks, 2,195 s, its own ``--out``). A CI dry run of aeb1004 in a fresh
clone with an empty HOME passed 30 of 30 steps in 1,313 s. The run record
is runs/2026-12-27-partition-edge-spacing.rst.

8.3 Results
-----------

The figures of the six tops in that run (edge-spacing-release) are listed
below. Setup is at SS and hold at FF, in the functional mode, from the
sign-off on the partition models; flat timing (``make check-flat``) joins
both levels' netlists. The drop is the sign-off's worst rail at the virus
power, and in parentheses the worst instance at 1.25 times it (``make
ir-instances``). Gaps are those below 18 nm on M1 to M3 (``make
check-spacing``). Paths through the SRAMs, power and drop are estimates.

==================  ========  ========  =================  =================  =============  ========  ====  =======
Top                 Setup     Hold      Flat setup / hold  Flat skew SS / FF  Drop (1.25x)   Power     Gaps  Verdict
==================  ========  ========  =================  =================  =============  ========  ====  =======
1.0 top             +21.6 ps  +10.0 ps  +13.4 / +10.1 ps   23.2 / 16.2 ps     0.96% (1.55%)  137.6 mW  none  PASS
1.1 ECO'd top       +21.0 ps  +10.0 ps  +12.7 / +10.1 ps   23.2 / 16.3 ps     0.96% (1.55%)  137.6 mW  none  PASS
1.2 grade top       +9.4 ps   +9.8 ps   +10.0 / +10.3 ps   25.6 / 27.8 ps     1.09% (1.75%)  155.7 mW  none  PASS
1.3 derivative top  +46.1 ps  +5.2 ps   +40.3 / +5.5 ps    53.9 / 39.1 ps     1.09% (1.71%)  135.9 mW  none  PASS
1.4 spare base top  +30.9 ps  +10.0 ps  +23.1 / +9.7 ps    31.8 / 23.2 ps     1.09% (1.70%)  136.4 mW  none  PASS
1.6 repaired top    +35.1 ps  +9.8 ps   +26.8 / +6.5 ps    33.4 / 31.7 ps     1.09% (1.70%)  137.0 mW  none  PASS
==================  ========  ========  =================  =================  =============  ========  ====  =======

The partitions' own figures are those of releases 1.0, 1.2, 1.3 and 1.4,
whose layouts do not change.

9 Release 1.8, Abstract Metal
=============================

9.1 Release
-----------

Release 1.8 makes every handed-off abstract show all of its level's metal
on M1 to M9, and lays out every top of releases 1.0 to 1.6 again. As built
at commit 7aee08d, the last of release 1.7, the abstracts left metal out
(design review rows A1 and A2):

- Each top's abstract stopped at the die edge, while the top's metal
  reaches past its south and north edges: 9 nm on M1 and M2, 17 nm on M3,
  12 nm on M4 and up to 23 nm on M5.
- The windows in front of the pins, in both the top's and the partition's
  abstract, left the level's own metal inside them open: the pin nets'
  wires on past the pins, and other wires, pads and parts of via stacks.

The top's abstract now keeps its obstructions 23 nm past those edges, and
each pin window starts at their outer edge. Both abstracts read the level's
final GDS and draw the metal inside every opening as more of the pin that
it touches, or else as an obstruction (WDEC Specification 8.5; integration
notes, sections 3.1 and 3.2). The partition abstract is the one that every
top reads from its floorplan on, so every top is placed and routed anew;
the RTL, the partitions' layouts, the outlines, pins, pin order and bumps
do not change.

Two more changes came with the new layouts. The status reset ECO of release
1.1 required ``write_pending`` ahead of ``rst_n`` in its scan chain, which
the chains' stitching by location no longer gave; it now follows whichever
scan flip-flop the layout put there (row A3). In the new compact top one
memory's clock buffer took a partition's clock feed as its nearest leaf and
came 172.8 ps ahead of the register mean; partition clock pins no longer
count as leaves (row A6).

``make check-abstract`` compares an abstract's obstructions and pins with
its level's GDS, layer by layer, and fails on any metal outside them.
``make signoff`` runs it on every level and on every copy in
``build/handoff``, and CI runs its self-test.

9.2 Sign-off
------------

Release 1.8 is commit 49971b0, which commits the records of the release
run; its sources and flow are those of f480807.
``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of f480807
(``build/`` empty, four threads, at most two sign-off runs at a time). It
built all ten levels, each final DEF byte-equal to those of the working
build of the run record (section 4), and all 59 of its steps passed in
10,185 s. Every level
gave SIGNOFF PASS with its figures written to ``runs/signoff.csv`` in place
of compared; only the six tops' rows changed. Every own check passed on the
six tops, the spacing check on all ten levels, and the abstract check on
every level's abstract and on every copy in ``build/handoff``.
``signoff run signoff/wdec_top_repair.toml --release`` then passed in the
same checkout, against the new records (31 checks, 2,121 s, its own
``--out``). A CI dry run of 44a7b95, the release's documents, passed 31 of
31 steps in 692 s in a fresh clone with an empty HOME. The run record is
runs/2026-12-27-abstract-metal.rst.

9.3 Results
-----------

The figures of the six tops in that run (abstract-metal-release) are
listed below, as in section 8.3. The abstract check passed on every top and
partition, and the spacing check found no gap below 18 nm.

==================  ========  ========  =================  =================  =============  ========  ====  =======
Top                 Setup     Hold      Flat setup / hold  Flat skew SS / FF  Drop (1.25x)   Power     Gaps  Verdict
==================  ========  ========  =================  =================  =============  ========  ====  =======
1.0 top             +50.7 ps  +9.6 ps   +23.6 / +10.7 ps   25.7 / 27.7 ps     0.96% (1.55%)  137.6 mW  none  PASS
1.1 ECO'd top       +50.5 ps  +9.6 ps   +23.6 / +10.7 ps   25.7 / 27.7 ps     0.96% (1.55%)  137.6 mW  none  PASS
1.2 grade top       +7.7 ps   +10.2 ps  +10.8 / +10.4 ps   30.7 / 26.6 ps     1.09% (1.75%)  155.5 mW  none  PASS
1.3 derivative top  +52.2 ps  +10.4 ps  +40.3 / +10.6 ps   39.4 / 22.4 ps     1.09% (1.71%)  135.6 mW  none  PASS
1.4 spare base top  +44.8 ps  +9.3 ps   +26.8 / +10.2 ps   35.8 / 22.8 ps     1.09% (1.70%)  136.3 mW  none  PASS
1.6 repaired top    +45.8 ps  +10.2 ps  +26.8 / +10.3 ps   40.4 / 24.5 ps     1.09% (1.70%)  136.9 mW  none  PASS
==================  ========  ========  =================  =================  =============  ========  ====  =======

The partitions' own figures are those of releases 1.0, 1.2, 1.3 and 1.4,
whose layouts do not change.

10 Known Weaknesses
===================

The following stay open as known weaknesses, listed in the run records:

- The DRC deck runs on a sample of windows (36 of 126 in the partition, 134
  of 667 in the top), so the other windows were not checked. The project's
  spacing check measures the 18 nm of M1 to M3 over the whole die of every
  level, and no other rule.
- The kit asks more than 18 nm on M1 to M3 where an edge is short (rules
  S.2 to S.5), which neither the deck, where a long edge takes part, nor
  the spacing check measures. The router is not given these spacings
  (design review row P7).
- No check of the sign-off compares a block's hand-off abstract with its
  layout; its ``lef`` check belongs to the drawn kinds. The project's
  abstract check stands in on M1 to M9, and the via layers are not compared
  (design review row A5).
- Four mutants of the partition's draw survive (26 of 30 are caught, the
  bar is 26). Each changes only behaviour inside the partition that the
  specification states (word-buffer arbitration and reads, lane table
  writes), and the sign-off's bench may not look inside the design. Three
  mutants of the top's draw survive as well (27 of 30).
- Paths, power and drop through the 42 SRAM macros rest on typical-only
  views and the stated macro power, so they are estimates.
- Timed on the partition models, the top reads paths across the partition
  boundary up to 5.1 ps optimistic against flat timing (setup into a
  partition at SS, and 4.9 ps for hold out of one), because the model gives
  its clock pin as a lumped load. The scan port paths differ by up to
  14.3 ps at FF, where the port budgets also count from a mean clock
  arrival 9.8 ps apart. Flat timing leaves these paths at least +57.7 ps of
  setup and +41.3 ps of hold on the release 1.8 top, and the integration
  notes, section 9, give the margins.
- In release 1.0, STATUS may show the snapshot from before a core reset for
  up to 27.8 ns after it, with no mark that tells it from new status. The
  ECO of release 1.1 removes this.
- The timing audit of a top is one single-threaded session with a 60-minute
  time-out. In the clean run of bd818e8, with three top sign-offs side by
  side, it ran past that on two tops. In the clean run of 38f487f, with at
  most two at a time, the 1.0 top's audit ended after 44.5 minutes, and its
  sessions had been raised in priority by hand 37 minutes in. Commit
  6f6435c therefore sets ``patience = 2`` in the four top configurations,
  which doubles every time-out of their runs and changes no check. The
  clean run of release 1.4 (a4e9bf8) had it in all five top configurations,
  and their audits took 20.5 to 39.3 minutes. Release 1.3 (38f487f) does
  not have it.
- Review row E3 of the status reset ECO (a read in the data phase of a
  STATUS write) is covered only in part, because the testbench is locked.
  Row E8 (a capture mixed from old bits and reset data) cannot be shown in
  simulation.
- The four-state run does not see an X on a reset or on ``ahb_hsel`` that
  an if statement of the RTL absorbs.
- The speed grade's bench runs at 834 ps, not 833.3 ps. The locked
  testbench keeps a time precision of 1 ps, so half periods round to
  417 ps (design review row G11). Its function does not depend on the exact
  period.
- The grade's partition models differ from its flat timing by up to 1.7 ps
  on register paths and 10.9 ps on the scan ports at FF, and the
  derivative's by up to 0.9 ps and 14.2 ps (at SS) (integration notes,
  sections 11 and 12.5).
- Top mutant 17 (event counter carry above 0x0FFFF000) needs about 268
  million output words to reach and stays a survivor. Tests at the ports
  now kill top survivors 19 and 21 (29 of 30 caught in the mutant check of
  the new bench). The four partition survivors change nothing the
  specification states at the ports.
- In release 1.5, 14 places remain where a changed net runs beside a held
  clock wire at single spacing, which no timing check models (design review
  row T1). No drawn mutant falls in the new check; 42 mutants of it made by
  hand in a scratch copy were all caught, and they are not kept as a test.
  The lanes' clamp of bit counts 10 to 15 can no longer be reached, so no
  mutant there can be caught.
- The testbench's runs took 44 to 48 s on a loaded machine, over the 40 s
  that the sign-off notes as slow for its gate-level and mutant checks,
  which still passed.
