==================================
WDEC Speed Grade 1200 MHz (1.2)
==================================

Release 1.2 adds a second speed grade of the decoder: the core clock at
1.2 GHz (833.3 ps) at the slow corner (SS, 0.63 V, 100 C), with the function,
memories, outlines, pins and every other target of release 1.1. It is a new
implementation of both levels, built beside the 1.x implementation, which
stays buildable and signed off as released. This document derives the
grade's budgets, gives its threshold-voltage (Vt) plan, and restates the
figures of the WDEC Specification that rest on the core period. Where it is
silent, the WDEC Specification holds unchanged.

Measured figures name their run, as in the table of runs in ``runs/``. The
first layout of the grade (grade-first-pass) is the one that decided the
plan below; the closing figures are in the WDEC Release Notes, section 3.


1 What Is Fixed
===============

=============================  ===============================================================
Item                           Grade 1200 MHz
=============================  ===============================================================
Core clock                     ``core_clk``, 833.3 ps (1.2 GHz) at SS, 0.63 V, 100 C
Fabric clock                   ``fabric_clk``, 1876 ps (533 MHz), unchanged
Scan shift                     10 ns (100 MHz) on both clocks, unchanged
Uncertainty, OCV               28 ps setup, 8 ps hold; 5% on cells and nets, 10% on macros
Top port budgets               west 470 ps, east 375 ps, south 845 ps, others 50% of the period
Function                       release 1.1: the 1.0 sources with the status reset patch
Partition outline              135.648 x 88.56 um, as 1.x
Die, pins, pin order           283.338 x 226.8 um; pins and order of the routed 1.1 top
Structure                      42 macros, 19 scan chains, full scan, clock gating, sync reset
SLVT                           at most 25% of the cells of every level and of the whole
Static drop                    3% per rail at 1.25 times the grade's virus power (0.4% + 2.0%)
Clock skew                     100 ps across the hierarchy, flat
Rate under the virus           at most 2.0 cycles a word
=============================  ===============================================================

The sign-off configurations are ``signoff/wdec_partition_1200.toml`` and
``signoff/wdec_top_1200.toml``. The top's configuration holds the pins, the
pin order and the outline of the routed release 1.1 top in a ``[frozen]``
table, so that the grade drops into the same place in the SoC. The bench of
the grade runs every run of the 1.1 bench list with ``+period_ns=0.8333``.


2 Budgets at 833.3 ps
=====================

2.1 State Loop
--------------

The state loop of a substream still closes in two cycles (1666.6 ps),
because a lane alternates two substreams. The budgets of WDEC Specification
section 11.3 become those below. The macro figures are the typical-only
views with the 10% macro derate.

=======  ==============================================================  =========  =========
Cycle    Path                                                            1.x        Grade
=======  ==============================================================  =========  =========
A        period less uncertainty                                         915 ps     805 ps
A        macro address setup (50 ps, not derated)                        50 ps      50 ps
A        left for state clock to output, state select and wire to macro  865 ps     755 ps
B        period less uncertainty                                         915 ps     805 ps
B        macro clock to output (218 ps plus 10%)                         240 ps     240 ps
B        macro clock after the state register's, after common path       30 ps      30 ps
B        left for parity select, bit extraction, add and state setup     645 ps     535 ps
=======  ==============================================================  =========  =========

The macro derate of 10% is a cell delay derate, so it lengthens the macro's
clock to output but leaves its setup and hold checks at the typical view's
figures. The skew row is the partition clock stage's bound on a macro clock
pin against the registers' mean arrival. Cycle B loses the whole 110 ps cut,
because the macro's clock to output does not scale. At 1.06 GHz the routed
partition met it at +28.0 ps with RVT and LVT cells alone, which is about
-82 ps at 833.3 ps with the same cells. Every figure through a macro rests
on its typical-only view and is an estimate.

In grade-first-pass (routed, the flow's timing at SS with OCV) the worst
cycle B path runs from lane 0's even table macro into state bit ``x[8]``:
macro clock to output 239.8 ps, 502.4 ps of logic and wire (parity select,
extraction, the adder's carry through full adders), 32.5 ps of setup. The
macro's clock arrives 42.0 ps after the capture register's, of which the
common path gives back 21.4 ps. Slack +9.6 ps. Cycle A, by the same run,
has +170.3 ps on its worst path into a table address pin, and hold into the
macros at FF is +23.1 ps. The closing figures are in the run record.

2.2 Useful Skew on the Table Macros
-----------------------------------

Cycle A has some 170 ps to give. Clocking the table macros earlier by d
gives cycle B d and takes d from cycle A and from the table write paths
out of the port registers. It moves hold the other way at both ends: hold
into the macro's address and write pins gains d, and hold from the macro's
read data into the state and window registers loses d. The latter has over
190 ps at FF on the typical view's clock to output, so hold does not bound
d. The partition's clock stage does: it fails if a macro clock pin lies
more than 30 ps from the registers' mean arrival (WDEC Specification,
section 6). In grade-first-pass the table macros stood 0.7 to 8.6 ps after
the mean at SS, so each could move earlier by 31 to 39 ps at most. Useful
skew is therefore held back: the grade uses it only if the Vt plan and
sizing leave cycle B short, within that range, with the clock stage's
report naming each macro's offset.

2.3 Ports
---------

The partition's boundary keeps the 60% split of WDEC Specification section
11.2. Placed timing must come within 5% of the period (41.7 ps) before
routing starts.

==========================================  ==========  ==========
Quantity                                    1.x         Grade
==========================================  ==========  ==========
Core period                                 943.4 ps    833.3 ps
Setup uncertainty                           28 ps       28 ps
Top side (input and output delay, 60%)      566 ps      500 ps
Of which skew between the levels            100 ps      100 ps
Left for spine register and wire            466 ps      400 ps
Partition side (period - top side - 28)     349 ps      305 ps
==========================================  ==========  ==========

The top's port budgets in ns are unchanged, so the time left inside shrinks
by the whole cut on the core clock's ports.

===================  ==========  ===========  ============  ===========  ===========
Ports                Clock       Input delay  Output delay  Left, 1.x    Left, grade
===================  ==========  ===========  ============  ===========  ===========
``s_axis_*``         core_clk    470 ps       470 ps        445 ps       335 ps
``m_axis_*``         core_clk    375 ps       375 ps        540 ps       430 ps
``ahb_*``            fabric_clk  845 ps       845 ps        1003 ps      1003 ps
``scan_*`` in func   either      50%          50%           half         half
===================  ==========  ===========  ============  ===========  ===========

2.4 Hold at FF
--------------

Faster cells shorten the shortest paths too. Hold is repaired at SS and FF
together with 15 ps in hand, as in 1.x, after every setup repair, and the
top's hold is timed on the partition's FF model written in a session of its
own. Under the Vt plan of section 3, SLVT cells come only from setup
repair, which works on the paths that miss setup, and never replace a flop,
a clock gate, a clock buffer or a hold buffer. The smallest hold margins of
1.x were +9.4 ps at the top (the splitter's credits) and +7.2 ps flat in
scan shift. Flat timing of both levels in both modes at FF is therefore a
gate of the grade, beside each level's sign-off.

2.5 Power and Drop
------------------

A read costs the same energy at 1.2 GHz, so the macro figures scale by
1.2/1.06 = 1.132: 1.70 mW a 256x32, 2.26 mW a 64x64, and 2.83 mW a 128x64 or
256x64. That is 8 x 1.70 + 2.83 = 16.43 mW of macros in a partition and
2 x 2.83 + 4 x 2.26 = 14.70 mW at the top. The cells' switching power
scales the same way, and the grade adds repair buffers and SLVT leakage.
The measured 1.x total of 137.5 mW scales to about 156 mW before those.

Static drop scales with current. The 1.x figures (partition 0.27% VDD,
top 0.96% VDD and 1.04% VSS, worst instance 1.55% at 1.25 times the virus)
become about 0.31%, 1.09%, 1.18% and 1.75% at the grade, inside 0.4%, 2.0%,
2.0% and 3%. The grid is that of 1.x. The sign-off's power and drop checks
and the drop by instance take the grade's own workload run with the scaled
macro figures.

2.6 Clock Skew
--------------

The trees are built as in 1.x: the partition's to 60 ps slew with a 30 ps
skew bound, and the top's balanced against the partition models' insertion
delay, from RVT and LVT cells alone. The 100 ps target across the hierarchy
had a wide margin in 1.x (29.8 ps and 31.3 ps flat at SS and FF), and flat
timing measures it again on the grade.

2.7 Results
-----------

The grade's figures against these budgets are listed below, from its whole
sign-off and the flat timing of both levels (grade-signoff), on the top as
laid out in release 1.2. Release 1.8 lays the top out again on the same
partition, and the WDEC Release Notes, section 9, give that layout's
figures.

=========================================  =====================  ==========================================
Figure                                     Target                 Measured
=========================================  =====================  ==========================================
Partition setup at SS, OCV (est.)          not negative           +18.2 ps, cycle B into a lane's state
Partition hold at FF (est.)                not negative           +12.1 ps
Top setup at SS, on the partition models   not negative           +12.4 ps, ``m_axis_tready`` into the output
Top hold at FF, on the partition models    not negative           +8.5 ps, in a spine port
Flat setup SS, hold FF, functional         not negative           +11.0 ps, +9.0 ps, 26,349 registers
Flat scan shift hold at FF                 not negative           +6.8 ps
Core clock skew, flat, SS and FF           100 ps                 23.4 ps, 24.6 ps
Placed setup at SS, partition and top      within 41.7 ps         +21.2 ps, +19.6 ps
SLVT share, partition, top, whole          at most 25%            1.8%, 6.9%, 3.2%
Static drop, partition (est.)              0.4%                   0.31%
Static drop, top (est.)                    2.0%                   1.09% VDD, 1.05% VSS
Drop at 1.25 times, every instance (est.)  3%                     worst 1.75% (``u_partition_0``, VDD)
Power at the virus load (est.)             none                   30.7 mW a partition, 155.9 mW in all
=========================================  =====================  ==========================================

The bench passes all twelve runs at ``+period_ns=0.8333`` at 2.000 cycles a
word. After the clock tree and its repair, before routing, the top's worst
setup paths were ``scan_in`` ports into the partitions, at -43.7 ps in
functional mode, 2 ps past the gate, and routing's repair closed them.


3 Vt Plan
=========

1. Synthesis maps to RVT and LVT, as in 1.x, against the grade's 833.3 ps
   constraints.
2. The layout reads the SLVT flavour beside them, but holds every SLVT
   cell as not to be used, except while setup repair runs. Setup repair may
   then swap a combinational cell or a buffer to SLVT, or size it, and
   prefers whichever gains most for its area. Flops, latches and clock
   gates are never SLVT. The clock tree, port buffers, electrical repair
   and hold repair take RVT and LVT alone.
3. Fill and decap cells come in every flavour read, because a row that
   holds SLVT cells needs SLVT fill beside them (the first layout stopped
   without them). They are not counted.
4. The share is measured on each final layout by ``make check-slvt``: SLVT
   standard cells over all standard cells, taps, fill and decaps left out,
   per level and over the whole die (the partition counted four times). It
   fails above 25%.

The first layout (grade-first-pass) let every step pick SLVT. It ended
with SLVT flops, 121 SLVT clock gates of 397 in the partition (most of them
on symbol-queue entries, sized by setup repair on the clock path), and
SLVT port buffers at both levels. Its worst hold path at the top started
at an SLVT flop. Those cells shorten exactly the paths that set hold, so
the plan above keeps them out. Setup repair can still size a clock buffer
that also serves data paths, and the run record counts the clock cells
that end up SLVT.

Because the share stays far below 25% (run record), no cap is set on the
repair. If a later layout came near it, the next step would be to keep SLVT
off all but the cells of cycle B and the spine's long wires.


4 Floorplan and RTL
===================

The floorplan of 1.x stays: the lane clusters with their macros, the
spine, the channel and the activation bus bands. The RTL of 1.1 stays: no
path of grade-first-pass calls for a change, and cycle B closes with the Vt
plan. An RTL change for the grade would need a reason from a placed or
routed report, would be a patch of the grade applied to a copy after the
ECO's patch, and would keep the 1.x sources unchanged.

The grade reuses the flow's scripts with its own settings (build folder,
functional constraints, Vt flavours, the patched RTL) passed as variables
by ``flow/grade.mk``; ``make grade`` builds both levels into
``build/wdec_partition_1200`` and ``build/wdec_top_1200``.


5 Figures That Rest on the Core Period
======================================

The WDEC Specification and the WDEC Interface state some figures in ns that
come from the core period. At the grade they are those below.

====================================================  ============  ============
Figure                                                1.x           Grade
====================================================  ============  ============
Sustained output rate, 256 bits in two periods        135.7 Gbit/s  153.6 Gbit/s
Minimum ``core_rst_n``, 16 core cycles                15.1 ns       13.3 ns
Minimum ``fabric_rst_n``, 16 fabric cycles            30.0 ns       30.0 ns
Status request seen to fall, 5 core + 3 fabric edges  10.3 ns       9.8 ns
Reset seen by the fabric side at least until          17.0 ns       15.2 ns
First status transfer after a core reset, at least    9.4 ns        8.8 ns
First status transfer after a core reset, at most     27.8 ns       27.5 ns
Crossing round trip, 4 to 6 of each clock             11.3-16.9 ns  10.8-16.3 ns
CONTROL applied after a write, at most (bound 25 ns)  21.6 ns       20.6 ns
Age of a status register, at most (bound 25 ns)       22.5 ns       21.9 ns
Bound on each crossing path, shorter period           943.4 ps      833.3 ps
====================================================  ============  ============

The WDEC Status Reset ECO, sections 1.4 and 1.5, counts some of these in
core edges too. At the grade the status sender's data resets 2.5 ns (was
2.8 ns) after the pin falls, its request falls by 4.2 ns (was 4.7 ns), the
last capture of a transfer requested before the reset comes by 9.8 ns (was
10.4 ns), and the first request after the reset rises at least 5.0 ns (was
5.7 ns) after the pin rises. A minimum core reset of 13.3 ns lasts 7.1
fabric cycles, so the fabric side's two-flop synchronizer still sees every
core reset.

Each ordering in WDEC Specification section 7.5 still holds: the status
request has fallen (9.8 ns) before a reset of the minimum length ends
(13.3 ns), and the reset is seen by the fabric side until 15.2 ns, after any
capture of a transfer requested before the reset. The fabric read windows
of section 7.5 count fabric edges and do not change. The crossing bound is
the constraints' ``min`` of the two periods, so the grade's constraints
take the new value without an edit. Latencies given in cycles (the
pipeline, the 269-cycle gap between tensors, the 2.0 cycles a word) are
unchanged in cycles.
