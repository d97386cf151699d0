===============================================
Speed Grade 1200 MHz: Layouts and Sign-off
===============================================

The grade implements release 1.1's function at a core clock of 833.3 ps
(WDEC Speed Grade 1200 MHz). Both levels are built by ``make grade`` with
the release's scripts and the grade's settings, beside the 1.x builds,
which stay byte-equal to the release 1.1 builds (final DEF of the
partition, the 1.0 top and the ECO'd top, compared by checksum after every
flow change below). Every run used four threads.

The runs that decided something are listed below. Figures are the flow's
own timing after the named stage, at SS for setup and at SS and FF for
hold, except the sign-off rows.

======================  =======  ===================================================  ========================
Run                     Commit   What changed                                         Result
======================  =======  ===================================================  ========================
grade-first-pass        a44e4f1  grade settings by variable, SLVT read by every step  partition +9.6 / +11.7 ps,
                                                                                      top invalid (see 2)
grade-vt-plan           0091bcd  top netlist and abstract fixed, released partition   partition +15.2 / +11.6,
                                 pins kept, SLVT only in setup repair                 top +10.4 / +9.9 ps
grade-top-pins          f0b8a2b  released top's pins copied (frozen pins failed)      top +10.0 / +9.0 ps
grade-signoff           f0b8a2b  whole sign-off of both levels, --record              PASS, PASS
grade-signoff-clean     b14035b  ``make signoff`` from a clean checkout, all levels   PASS at every level,
                                                                                      tally fault (section 5)
grade-release           b14035b  ``signoff run --release`` on both grade levels       PASS, PASS
======================  =======  ===================================================  ========================


1 Where the Time Went at 1.06 GHz
=================================

At 943.4 ps the partition met setup by +28.0 ps on cycle B (a lane's table
macro into the fetcher window), the top by +46.6 ps on the tensor counter's
carry and on ``m_axis_tready`` into the output stage, and by +58.1 ps on
``scan_in`` into the partitions in functional mode. A cut of 110.1 ps would
leave cycle B about 82 ps short with the same cells.

2 First Pass
============

The partition was synthesized against the grade's constraints and laid out
with SLVT read at every step. It routed at +9.6 ps setup and +11.7 ps hold,
with 2.9% SLVT, and the sign-off's power and ir checks stopped because the
configuration named the workload run without its period. Placed timing was
+16.2 ps, inside the 41.7 ps gate. The worst path is cycle B::

   g_lane[0].u_lane.u_table_even.u_macro/rd_out[9]   239.80  479.94
   ...                                                        (full adders of the add)
   g_lane[0].u_lane.x[8]$_SDFFE_PP0P_/D                       982.38
   data required time                                         992.02
   slack (MET)                                                  9.64

The review of the plan (rows G1 to G13 of the WDEC Design Review) found two
faults in this pass. The top flow's netlist and abstract paths were
defaults that the outer make exported, so the grade top was built from the
1.x netlist and routed against the 1.x abstract, while the grade partition
had placed 242 of its 248 pins elsewhere. Its figures were withdrawn. The
layout also held SLVT flops, 121 SLVT clock gates (sized by setup repair on
the clock path) and SLVT port buffers, and the top's worst hold path
started at an SLVT flop.

3 Vt Plan and Pins
==================

Three changes went into the next run, each for a cause above. The paths
follow the build folder. The grade partition copies its pins from the
released partition (``copy_pins`` in the io stage), so one pin map serves
both grades and the top's routes to the partitions keep their places. SLVT
is held as not to be used except while setup repair runs, and never for
flops, latches or clock gates.

=================================  ================  ================
Figure, flow's timing              grade-first-pass  grade-vt-plan
=================================  ================  ================
Partition placed setup, SS         +16.2 ps          +21.2 ps
Partition after clock tree         +21.0 ps          +22.6 ps
Partition routed setup, SS         +9.6 ps           +15.2 ps
Partition routed hold, SS and FF   +11.7 ps          +11.6 ps
Partition SLVT                     2.9%              1.8%
SLVT flops, latches, clock gates   121 gates         0
=================================  ================  ================

The grade top's whole sign-off then failed its ``[frozen]`` pins (589
changes) and pin order (395), because the top placed its own pins from the
grade netlist. The top's io stage now copies the pins of the routed 1.1 top
in the same way (grade-top-pins), and frozen passes.

4 Sign-off
==========

``signoff run --record`` on the layouts of grade-top-pins (built from the
files of commit f0b8a2b before it was made) gave the verdicts below.
The partition's run was made on the same partition layout before the top's
pins were copied; the grade partition's flow figures did not change.

::

   SIGNOFF PASS wdec_partition_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wdec_top_1200: 30 passed; not applicable: antenna, rebuilt, faults, record

The worst paths of the sign-off (``make worst-paths``) are listed below,
against those of release 1.1 at 943.4 ps.

=======================  ==========================================  =========  =========
Level and check          Worst path at the grade                     1.1        Grade
=======================  ==========================================  =========  =========
Partition setup, SS      lane 1's odd table macro into ``x[7]``      +28.0 ps   +18.2 ps
Partition hold, FF       lane 3's ``x[0]`` into a fetcher            +9.9 ps    +12.1 ps
Top setup, SS            ``m_axis_tready`` into the output stage     +46.9 ps   +12.4 ps
Top hold, FF             in spine port 1 (tensor words, table data)  +9.4 ps    +8.5 ps
Flat setup, SS           across both levels                          +23.6 ps   +11.0 ps
Flat hold, FF, func      across both levels                          +10.3 ps   +9.0 ps
Flat hold, FF, shift     across both levels                          +6.4 ps    +6.8 ps
=======================  ==========================================  =========  =========

The own checks on the grade's top, on the same layouts, passed:

::

   PASS check-scan wdec_top: 19 chains, 26307 flops shifted in build/wdec_top_1200/final.v build/wdec_partition_1200/final.v
   PASS check-xsim wdec_top: 1657 core and 834 fabric cycles checked, 14 reads, 144 of 144 words and 3 tensors taken
   PASS check-slvt wdec_partition: 1.8% SLVT (420 of 23806 cells, limit 25%)
   PASS check-slvt wdec_top: 6.9% SLVT (2635 of 38201 cells, limit 25%)
   PASS check-slvt all levels: 3.2% SLVT (4315 of 133425 cells, limit 25%)
   PASS flat SS/func skew: 23.4 ps over 26140 registers (20052 in partitions)
   PASS flat FF/func skew: 24.6 ps over 26140 registers (20052 in partitions)
   PASS flat FF/shift hold: worst slack 6.8 ps
   PASS ir-instances: 10 of 10 within 3.0% at 1.25 times the run's power, worst u_partition_0 VDD 1.745%
   PASS model-against-flat: 160 paths timed in both views

Power at the virus load is 30.68 mW a partition (16.43 mW of it the scaled
macro figures) and 155.86 mW in all, against 27.19 and 137.52 mW in 1.1.
The static drop is 0.307% in the partition and 1.089% (VDD) at the top.
The mutant draws catch 26 of 30 in the partition and 29 of 30 at the top,
with the survivors of 1.1.


5 Release 1.2 from a Clean Checkout
==================================

On a fresh clone of commit b14035b with ``build/`` an empty folder, one
``make signoff`` (4 threads) built the 1.x levels, the ECO and both grade
levels and their hand-off (21 minutes), then ran the release's and the
grade's sign-offs side by side (2 hours 24 minutes in all, with the two
release runs below and a CI dry run on the same machine). Every one of its
22 steps passed, with the verdicts below. The record check compared every
figure of both grade configurations with ``runs/signoff.csv`` and passed
(23 and 24 figures), so the clean layouts gave the figures of
grade-signoff, and the grade's own checks printed the same lines as in
section 4.

::

   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wdec_top_1200: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS wdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   22 passed, 0 failed
   FAIL: 22 of 21 steps left a result

The last line is a fault of ``tests/signoff.sh``, not of the design: its
tally expected 21 results, while the two sequences run 22 steps, so
``make signoff`` exited with 2. Commit fc534a7 names the 22 steps in the
tally and fails on any without a passing result. It changes nothing else,
so the layouts of fc534a7 are those of b14035b.

After that run, ``signoff run --release``, each with its own ``--out``, gave
on the layouts of b14035b:

::

   SIGNOFF PASS wdec_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_top_1200: 31 passed; not applicable: antenna, rebuilt, faults

A CI dry run on a fresh clone of b14035b, with an empty home, passed 14 of
14 steps in 664 s. The grade's drop maps drawn by the clean run are
committed.

A clean ``make signoff`` of fc534a7 was started after the fix. Its build
took 36 minutes, and both partitions' sign-offs passed (the grade's with
the record check equal, 23 of 23 figures)::

   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_partition_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It was stopped while the two tops' sign-offs ran side by side, so the fixed
tally has been seen to pass only on the results of the b14035b run (22 of
22) and to fail on a copy with one result removed and one failed, not at
the end of a clean run.

6 Core Clock Insertion Delay
============================

The grade's core clock reaches the top's registers and memories about 70 ps
later than in release 1.1 at SS (361 to 470 ps against 290 to 400 ps in the
views sessions), while the flat skew stays at 23.4 ps. Both clock stages ran
the same script with the same settings (60 ps slew, 30 ps skew, a BUFx12f
before each partition pin). SLVT is held out of the tree build, so every
clock buffer of both trees is RVT and the grade's threshold flavours play no
part in the delay.

The tree balances each partition pin against the insertion delay of the
partition's timing model, and the top's registers are padded to the pin plus
that delay. Two things moved this target. The grade partition's model is 23
to 26 ps longer at equal input slew (207.4 to 239.0 ps against 184.5 to
213.3 ps at zero slew), because its own tree puts a BUFx12f at the clock pin
and is one level deeper (path depth 6 to 7 against 5 to 6). The model is
written for an ideal edge and counts that level in full. Behind the BUFx4
driver of the constraints both partition trees are equal (219 to 277 ps
against 222 to 278 ps). The larger share comes from the top's tree, which
now has a BUFx12f at the clock port, a BUFx16f in the spine and a leaf buffer
on each side ahead of the partition buffers. That is four stages where 1.1
had two, so the pins arrive 58 ps later. The register tree then hangs from
those leaves through buffers of fanout one (a BUFx10 and a BUFx5 on the west
side, two BUFx5 on the east), and the median register sits nine stages deep
instead of five.

The late arrivals at SS on the routed layouts are listed below, with an
ideal edge at the port as in the views sessions, as means over each class.

===================================  =========  =========  ========
Sink class                           1.1 top    Grade      Change
===================================  =========  =========  ========
Partition clock pins (4)             122.3 ps   180.8 ps   +58.5 ps
Partition model at the pin's slew    225.4 ps   245.0 ps   +19.6 ps
Partition registers, pin and model   347.7 ps   425.8 ps   +78.1 ps
Spine registers (952)                351.4 ps   427.4 ps   +76.0 ps
Top registers (6,088)                352.3 ps   425.9 ps   +73.6 ps
Latest memory clock (realign read)   399.6 ps   470.6 ps   +71.0 ps
Top registers, BUFx4 at the port     393.6 ps   438.2 ps   +44.6 ps
===================================  =========  =========  ========

About 27 ps of the difference exists only for an ideal edge. The 1.1 top
drove its 86 um trunk from the port without a buffer, which costs 32 ps
behind the BUFx4 against 5 ps in the grade, so the tree seen by the clock
stage, flat timing and sign-off is 42 to 47 ps longer. The cause is the tree
builder's choice of topology on the grade's inputs, not a flow setting. It
was not isolated whether the SLVT libraries, the period or the partition
model steered that choice, because no clock stage was run again, and only
the SS corner was traced. The compact derivative's first top (RVT and LVT,
1.06 GHz) is also later than 1.1 (311 to 439 ps) at the release's depth of
seven levels. It shares the longer partition model (226.2 ps against
213.3 ps at zero slew) but not the extra levels.

7 Not Checked
=============

The bench runs at 834 ps, not 833.3 ps, because it keeps a 1 ps time
precision (row G11). The DRC of both grade levels is sampled, as in 1.x.
Paths, power and drop through the macros rest on their typical-only views.
