========================
WDEC Integration Notes
========================

1 Design
========

``wdec_top`` is delivered as a hard macro of 283.338 x 226.8 um in ASAP7. It
holds four instances of the hardened partition ``wdec_partition``, each
135.648 x 88.56 um, in a 2x2 grid around a horizontal spine of top logic, with
a vertical channel of 12 um between the columns. The NPU's activation bus
crosses the macro on M6 in four horizontal bands, and the supply arrives from
a VDD and VSS bump array on M9. Function, ports and registers are given in the
WDEC Specification and the WDEC Interface. This document gives what the chip
integration needs beyond them.

Every figure below names the run that made it, as listed in the table of runs
in ``runs/`` or as the make target that printed it. The figures come from
the closing sign-off runs partition-signoff-clean and top-signoff-clean of
release 1.0, and, for the top's layout, from abstract-metal-release, the
sign-off of release 1.8 that laid every top out again, with the project's
own checks that ran with them, all from clean checkouts (WDEC Release
Notes, sections 1.1 and 9). Both levels are signed off, and the hand-off
views are those of the release 1.8 build.


2 Hand-off Views
================

``make handoff`` builds both levels from the checkout and gathers the views
in ``build/handoff``, with a ``SHA256SUMS`` file over all of them. The top's
views are those of the ECO'd top of release 1.1 (WDEC Status Reset ECO),
around the unchanged partition, and its pins, outline and abstract are those
of release 1.0. The views are listed below.

==============  ==================================  =======================================
View            wdec_top                            wdec_partition
==============  ==================================  =======================================
Layout          ``wdec_top.gds``, partitions in it  ``wdec_partition.gds``
Abstract        ``wdec_top.lef``                    ``wdec_partition.lef``
Netlist         ``wdec_top.v``                      ``wdec_partition.v``
Timing model    ``wdec_top_SS.lib``, TT, FF         ``wdec_partition_SS.lib``, TT, FF
Parasitics      ``wdec_top_SS.spef``, TT, FF        ``wdec_partition_SS.spef``, TT, FF
Constraints     ``wdec_top_func.sdc``, ``_shift``   ``wdec_partition_func.sdc``, ``_shift``
Static IR maps  ``ir_top_vdd.png``, ``_vss``        ``ir_partition_vdd.png``, ``_vss``
==============  ==================================  =======================================

The power-virus stimulus is in ``stimulus/``: ``virus.in.hex`` holds the
input beats, ``virus.out.hex`` the expected output words and
``virus.len.hex`` their counts, in the formats of the Reference Model,
sections 2 and 3.4. The IR maps are those of the sign-off runs named in
section 5.3. The SRAM macros ship no layout, so they stand in both GDS
files as empty cells of the platform's names.

The top's netlist instantiates ``wdec_partition``, so a gate-level
simulation or flat timing of the top reads both netlists. The partition's
parasitics then attach to each instance ``u_partition_0`` to
``u_partition_3`` by path.


3 Pins
======

3.1 Top Level
-------------

Every signal pin of ``wdec_top`` is a 24 x 84 nm rectangle on the die edge,
and in the abstract it carries as well the part of its wire that lies in its
window.
The pins are placed by edge and layer as listed below, with their span along
the edge measured from the south-west corner of the die. The pin figures of
this section are read from the abstracts that ``make top-views`` and the
partition's views wrote on the layouts of top-signoff-clean and
partition-signoff-clean. The pins of release 1.8 are the same.

=====  =====  ======================================================  ====  ==================
Edge   Layer  Ports                                                   Pins  Span (um)
=====  =====  ======================================================  ====  ==================
West   M4     ``s_axis_*``                                            290   y 89.676 to 137.1
East   M4     ``m_axis_*``                                            260   y 89.676 to 119.916
South  M5     ``ahb_*``, ``core_clk``, ``fabric_clk``, both resets    87    x 136.236 to 146.316
North  M5     ``scan_*``                                              39    x 136.236 to 147.084
=====  =====  ======================================================  ====  ==================

The west and east pins lie on the spine's part of the edge, and the south and
north pins at the mouth of the channel. The clocks and resets stand in the
middle of the south group, ``core_clk`` at x = 142.464 um,
``fabric_clk`` at 140.448 um, ``core_rst_n`` at 139.68 um and
``fabric_rst_n`` at 139.776 um.

The top's metal reaches past the die on its south and north edges, where
its supply rails straddle the edge and the via stacks on them stand: 9 nm on
M1, M2 and M9, 17 nm on M3, 12 nm on M4 and 23 nm on M5. The west and east
edges have no metal outside the die. The abstract blocks every layer that
the top uses over the whole die and 23 nm past its south and north edges.
It leaves open a window in front of each signal pin on the pin's layer,
from the obstructions' outer edge to 100 nm past the pin's inner end and
150 nm beside it, the M6 bands of section 4 and the M9 supply straps of
section 5. The top's metal inside those openings is shown again: a wire
that runs on from a pin is drawn as more of that pin's shape, and any other
metal as an obstruction. A wire of the parent must therefore reach a signal
pin on its own layer from outside the die, and a parent's router that keeps
its spacing to the abstract's obstructions and pins keeps it to all of the
top's metal on M1 to M9 (``make check-abstract``).

3.2 Partition
-------------

The partition has 248 signal pins on M5, all on its port edge, which is the
south edge in its own coordinates, between x = 0.924 and 128.028 um. The clock
pin is at x = 75.12 um and 192 nm long, and the other pins are 84 nm long.
Its supply pins are its M6 straps (section 5.1). The instances are placed as
listed below, with the origin of each outline in die coordinates.

=================  =====================  ===========  ==========
Instance           Origin (um)            Orientation  Row
=================  =====================  ===========  ==========
``u_partition_0``  0, 138.24              R0           north-west
``u_partition_1``  147.648, 138.24        R0           north-east
``u_partition_2``  0, 0                   MX           south-west
``u_partition_3``  147.648, 0             MX           south-east
=================  =====================  ===========  ==========

The partition abstract blocks M1 to M6 over its whole outline and over its
own pins, and 17 nm past its port edge and the opposite edge, where its
supply rails straddle the outline and the via stacks on them reach past it
(9 nm on M1 and M2, 17 nm on M3, 12 nm on M4 and M5). Its obstructions are
opened around every pin on M5, from their outer edge (WDEC Specification,
section 8.5). The partition's metal inside those windows is shown again: a
wire that runs on from a pin is drawn as more of that pin's shape, and any
other metal, such as a pad that touches no pin or part of a via stack on an
edge rail, as an obstruction. The top's layout reads this abstract, and a
parent's wires that keep their spacing to its obstructions and pins keep
it to all of the partition's metal (``make check-abstract``).


4 Activation Bus Bands
======================

The NPU owns one third of the M6 tracks over the decoder. It may route
horizontal M6 wires from the west edge of ``wdec_top`` to its east edge in
the four bands listed below, in die coordinates. Each band runs across the
whole die width, over both partitions of its row and the channel between
them.

====  ===============  ===================  =====================
Band  Row              y (um)               Partition band (um)
====  ===============  ===================  =====================
1     south            14.76 to 29.52       59.04 to 73.8
2     south            59.04 to 73.8        14.76 to 29.52
3     north            153.0 to 167.76      14.76 to 29.52
4     north            197.28 to 212.04     59.04 to 73.8
====  ===============  ===================  =====================

The south row is mirrored, so its bands appear in reverse order against the
partition's own coordinates. Each band is 14.76 um high and holds 230 tracks
of the M6 pitch of 64 nm. M5 and M7 inside the die belong to the decoder, so
the bus can neither change layer nor take a via inside the bands. Its wires
must keep the M6 spacing of 32 nm to the obstruction at the band edges.

The partition keeps the bands free by routing blockages on M6, and the top
by blockages in the channel and by its own grid, whose M6 straps stay outside
them. The views stage of the top (``make top-views``) checks the final
layout and stops when any M6 shape of the top lies in a band. On the layout
of abstract-metal-release it found none among 18,627 M6 shapes.

The parasitics of both levels were extracted without the bus in place, so
the coupling of the bus wires to the decoder's M5 and M7 wires is in no
SPEF, and the decoder has not been timed with a bus route present.


5 Power
=======

5.1 Supply Pins and Grid
------------------------

The supply pins of ``wdec_top`` are its M9 straps, 1.6 um wide, with one VDD
and one VSS strap every 6.25 um across the die. The abstract leaves M9 open
exactly over them. The pins also list the ends of the M1, M2, M6 and M8
straps at the die edge, which lie under the abstract's obstructions and must
not be used, so the supply connects on M9 alone. The M8 mesh below has the
same width and pitch. The top's M7 straps (0.544 um at 5.4 um) join the
partitions' supply pins, which are their M6 straps (0.288 um at 5.4 um) outside
the bus bands. The straps of both levels are given in the WDEC
Specification, section 9.1.

5.2 Bump Array
--------------

The bumps form a checkerboard at 50 um pitch with a VDD bump on the die centre
at (141.669, 113.4) um, and a bump is kept only where its whole 16 um landing
pad lies on the die. This gives 13 VDD and 12 VSS bumps, at the positions
listed below.

=============  ======  ======  =======  =======  =======
y \\ x (um)    41.669  91.669  141.669  191.669  241.669
=============  ======  ======  =======  =======  =======
213.4          VDD     VSS     VDD      VSS      VDD
163.4          VSS     VDD     VSS      VDD      VSS
113.4          VDD     VSS     VDD      VSS      VDD
63.4           VSS     VDD     VSS      VDD      VSS
13.4           VDD     VSS     VDD      VSS      VDD
=============  ======  ======  =======  =======  =======

The drop analysis models each bump as feed points 4 um apart on every M9
strap of its net under its pad, 195 points for VDD and 180 for VSS
(``signoff/wdec_top_bumps.toml``, written by ``make top-bumps``). A package
that lands its bumps elsewhere must be analysed again.

5.3 IR Budget
-------------

The limit is 3% static drop per rail at 1.25 times the power-virus power.
Static drop scales with current, so at the virus power itself the two levels
together may drop 2.4%, which is shared as listed below with the measured
drop at the virus power, as a share of the 0.7 V supply of the analysis.

=============  ======  ==================  ==================  =======================
Level          Budget  VDD                 VSS                 Run
=============  ======  ==================  ==================  =======================
Partition      0.4%    0.27% (est.)        0.25% (est.)        partition-signoff-clean
Top            2.0%    0.96% (est.)        0.93% (est.)        abstract-metal-release
Sum            2.4%    1.24%               1.17%
At 1.25 times  3.0%    1.55%               1.47%
=============  ======  ==================  ==================  =======================

The sum adds each level's worst drop wherever it lies, so it bounds the
drop of every instance. ``make ir-instances`` adds the top's drop at each
instance's own supply node to the partition's worst instead, and gives at
most 1.55% (``u_partition_0``, VDD) at 1.25 times the virus power. The top's
worst VDD point is the supply node of ``u_partition_0`` and its worst VSS
point that of ``u_partition_2``. The virus power over the measured window
is 27.2 mW a partition and 137.6 mW for the whole macro (est., the
partition from partition-signoff-clean, the top from abstract-metal-release). All drop and power figures are estimates, because the
macro power is the stated figure of the WDEC Specification, section 5.


6 Clocks and Resets
===================

The clocks and resets are listed below. Their behaviour is given in the WDEC
Specification, sections 6 and 7, and the behaviour at the ports in the WDEC
Interface, section 5.

================  ======  ==================================================================
Port              Kind    Requirement
================  ======  ==================================================================
``core_clk``      clock   943.4 ps (1.06 GHz), asynchronous to ``fabric_clk``
``fabric_clk``    clock   1876 ps (533 MHz), asynchronous to ``core_clk``
``core_rst_n``    reset   active low, asynchronous, held at least 16 core_clk cycles (15.1 ns)
``fabric_rst_n``  reset   active low, asynchronous, held at least 16 fabric_clk cycles (30.0 ns)
``scan_en``       static  0 in functional mode, 1 in scan shift
================  ======  ==================================================================

Each reset passes a two-flop synchronizer of its own domain, so either edge
may come at any time. The minimum lengths count cycles of the running clock,
and they hold with the resets applied alone or together and in any cycle of
a transfer between the clocks.

The core clock enters at the foot of the channel and is balanced across both
levels. The insertion delay from each clock pin to the registers and
memories of its clock is listed below at each corner, as the earliest and
the latest arrival of the rising edge for an ideal edge at the pin. The
earliest arrival carries the early derate of 0.95 and the latest the late
derate of 1.05. The registers of the partitions are counted through the
insertion delay of the partition's timing model. The figures are those that
the views sessions of ``make top-views`` reported for the layout of
abstract-metal-release, one session a corner.

===========  ================  ================  ================
Clock        SS                TT                FF
===========  ================  ================  ================
core_clk     322 to 419 ps     231 to 298 ps     177 to 233 ps
fabric_clk   93 to 123 ps      66 to 92 ps       51 to 73 ps
===========  ================  ================  ================

The latest ``core_clk`` arrival is at the read clock of a realign FIFO macro
at every corner. The top's timing model of each corner holds the same
arrivals without the derates, as the clock tree arcs of its two clock pins.

The core clock skew over the 26,140 core registers of both levels is
25.7 ps at SS and 27.7 ps at FF, within the target of 100 ps. These figures
come from the flat run (``make check-flat``) on the layouts of
abstract-metal-release, with the parasitics of both levels. That run counts
each register at the middle of its early and late arrival and drives the
clock pin through the input driver of the constraints, so its arrivals
(356 to 382 ps at SS, 197 to 224 ps at FF) lie above those of the table.

7 Stream Ordering
=================

The weight DMA must keep the ordering rules of the WDEC Specification,
section 3.2. The rules and the outcome of breaking each are listed below.

====  ===============================================  ========================================
Rule  Subject                                          Outcome when broken
====  ===============================================  ========================================
1     bit order within a substream                     wrong data, not detected
2     order of need across substreams and tensors      the decoder can stop, not detected
3     256 table words after each header                framing error (section 3.5)
4     table complete before its tensor's data          the decoder can stop, not detected
5     at most two headers ahead of the current tensor  the decoder can stop, not detected
6     restart header after a reset or a flush          words are dropped until it (section 3.4)
====  ===============================================  ========================================

The restart flag and drop mode are described in the WDEC Specification,
section 3.4, and the tag and header fields in the WDEC Interface, section 2.
A framing error holds ``s_axis_tready`` low until software writes
CONTROL.FLUSH, and the DMA must then restart at a header with the restart
flag set. The reference model writes its streams in this order, and the
power-virus stimulus of section 2 is such a stream.


8 Scan and Test Mode
====================

The design has full scan with SDFH flops and one clock domain per chain.
The mode settings are listed below.

======  =======  =================  ==================================  =====================
Mode    scan_en  Clocks             Port delays                         Constraints
======  =======  =================  ==================================  =====================
func    0        943.4 and 1876 ps  WDEC Specification, section 11.1    ``wdec_top_func.sdc``
shift   1        10 ns on both      2.5 ns in and out on every port     ``wdec_top_shift.sdc``
======  =======  =================  ==================================  =====================

In shift the clock gates are held open by their test enable on ``scan_en``,
which has a buffer tree of its own. The 19 chains are listed below. An SDFH
flop passes its data inverted, so a chain inverts when it holds an odd number
of flops.

=========  ===============  ======  =====  =============
Chain      Level            Clock   Flops  Polarity
=========  ===============  ======  =====  =============
4p + 0     u_partition_p    core    1253   inverting
4p + 1     u_partition_p    core    1253   inverting
4p + 2     u_partition_p    core    1253   inverting
4p + 3     u_partition_p    core    1254   not inverting
16         top              core    3044   not inverting
17         top              core    3044   not inverting
18         top              fabric  163    inverting
=========  ===============  ======  =====  =============

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and p is 0 to 3. The
lengths and polarities come from ``make check-scan`` on the netlists of
top-signoff-clean, which also shifted a pattern through every chain. The
same check on the netlists of abstract-metal-release gave the same chains.


9 Timing Models
===============

Each level has a timing model at three corners, listed below. A model is
written from the final layout at its corner in a session of its own, so a
fast model never takes the slow corner's clock to output.

======  =======  ===========  ========================================
Corner  Supply   Temperature  Cells
======  =======  ===========  ========================================
SS      0.63 V   100 C        ASAP7 RVT and LVT, slow
TT      0.70 V   25 C         ASAP7 RVT and LVT, typical
FF      0.77 V   0 C          ASAP7 RVT and LVT, fast
======  =======  ===========  ========================================

The models describe the functional mode. They are written from the final
constraints with ``scan_en`` at 0 and without the ports' driving cell, so
the parent's own drivers are counted once. The scan paths are therefore not
in the models, and the shift mode is timed flat (``make check-flat``) and by
the sign-off. One set of extraction rules serves every corner, so the three
parasitics files of a level hold the same values. The top's model contains
the partitions through their models.

The top is timed at the top level on the partition models, and flat timing
of both netlists checks the models on the paths that cross the partition
boundary. ``make model-against-flat`` times the top on the models and both
netlists flat, at SS and FF in the functional mode. Each analysis lists its
ten worst paths of every class below, the other times the paths between the
same ends, and the difference is printed path by path. The comparison fails
when a path is missing in either analysis or a report cannot be read. The
classes are listed below.

========  ==========================================================
Class     Path
========  ==========================================================
into      top register to a partition input
out       partition output to a top register
between   partition output through top logic to a partition input
port in   top input port to a partition input (``scan_in``)
port out  partition output to a top output port (``scan_out``)
========  ==========================================================

The differences, models minus flat, are listed below in ps as the range over
the paths of each class. A positive difference means that the models are
optimistic. The figures come from ``make model-against-flat`` on the release
top of release 1.8 and the partition (abstract-metal-model-flat). No path
runs between the partitions, and the figures on models are estimates, since
they rest on the partition's timing model.

========  ==============  ==============  ==============  ==============
Class     SS setup        SS hold         FF setup        FF hold
========  ==============  ==============  ==============  ==============
into      +4.9 to +5.1    -5.9 to -5.8    +2.5 to +2.6    -3.0 to -2.9
out       -6.4 to -6.1    +4.8 to +4.9    -3.1 to -3.0    +2.6 to +2.7
port in   +0.5 to +0.8    -1.5 to -1.2    +14.1 to +14.3  -11.2 to -11.0
port out  -2.4 to -1.9    +0.2 to +0.6    -14.8 to -14.6  +10.4 to +10.7
========  ==============  ==============  ==============  ==============

The register classes show one cause. On the models the partition's clock
arrives about 5 ps later at SS and 3 ps later at FF than in flat timing,
which favours setup into a partition and hold out of it. The model gives its
clock pin as one lumped load, while flat timing sees the resistance of the
partition's clock input wire, which hides part of that load from the spine's
buffer that drives the pin. The views are written without the ports' driving
cell and with one corner a session, so neither adds to the difference.

The port classes carry a second difference. Their budgets count from the
register nearest the mean ``core_clk`` arrival of the registers that each
analysis sees, 371.3 ps on the models against 366.9 ps flat at SS, and
203.7 ps against 213.5 ps at FF. Together the two differences make the
models up to 14.3 ps optimistic on the port classes, at FF.

An integration that times the top on the partition models should therefore
keep a margin of 5.1 ps for setup on paths into the partitions and of 4.9 ps
for hold on paths out of them, or time the top flat. Paths to and from the
scan ports need 14.3 ps for setup and 10.7 ps for hold at FF. In flat timing
the worst boundary path has +57.7 ps of setup slack at SS (``scan_in[9]``)
and +41.3 ps of hold slack at FF (``scan_in[7]``).

10 Estimates and Typical-only Views
===================================

The figures listed below rest on typical-only SRAM views or on estimates, and
are marked (est.) where they appear.

==========================================  ===================================================
Figure                                      Rests on
==========================================  ===================================================
Timing of paths through the 42 SRAM macros  typical-only Liberty at every corner, with 10% OCV
Model arcs that involve SRAM paths          the same typical-only views
Power of either level                       the stated macro power (WDEC Specification, section 5)
Static IR drop and the IR maps              that power, and the bump model of section 5.2
Timing of the top on partition models       the partition's timing model, checked by flat timing
==========================================  ===================================================

The SRAM macros of the platform have no slow or fast views and no layout.
Where the foundry's memories with their own views replace them, the timing,
power and drop of both levels must be run again.


11 Speed Grade 1200 MHz
=======================

Release 1.2 adds a speed grade with ``core_clk`` at 833.3 ps (1.2 GHz) at
the slow corner (WDEC Speed Grade 1200 MHz). Its function, ports, pins,
pin order, outline, bumps, power grid and the fabric and shift clocks are
those of release 1.1, so it drops into the same place in the SoC. The
minimum ``core_rst_n`` is 16 core cycles, 13.3 ns, and the crossing
latencies of the WDEC Interface, section 4.7, become those of section 5 of
the grade plan. ``make handoff`` gathers the grade's views beside the
release's in ``build/handoff/grade_1200``, with the same files as section 2
for each level. The grade's cells include SLVT (``asap7sc7p5t_28_SL``), so
its GDS merge and any flat analysis must read the SLVT library too.

The insertion delay of each clock of the grade's top is listed below at each
corner, as in section 6, from the views sessions of the grade's top
(abstract-metal-release).

===========  ================  ================  ================
Clock        SS                TT                FF
===========  ================  ================  ================
core_clk     315 to 412 ps     226 to 295 ps     174 to 228 ps
fabric_clk   94 to 125 ps      66 to 93 ps       49 to 74 ps
===========  ================  ================  ================

The core clock reaches the grade's registers 7 ps earlier than the release
1.1 top's at SS, and the latest arrival is again at a realign FIFO macro's
read clock. The skew
stays small: 30.7 ps at SS and 26.6 ps at FF over the 26,140 core registers
of both levels, by flat timing (abstract-metal-release).

The differences of the grade's partition models from flat timing, models
minus flat, are listed below in ps as the range over the ten worst paths of
each class, from ``make grade-model-against-flat`` on the grade's layouts
of release 1.8 (abstract-metal-model-flat). The register classes differ by
at most 1.7 ps, against 6.4 ps for the release top. The cause of the
smaller difference was not traced.

========  ==============  ==============  ==============  ==============
Class     SS setup        SS hold         FF setup        FF hold
========  ==============  ==============  ==============  ==============
into      +1.0 to +1.1    -1.4 to -1.3    +0.8 to +0.9    -1.0 to -0.9
out       -1.7 to -1.5    +0.8 to +1.0    -1.2 to -1.0    +0.8 to +0.9
port in   -1.5 to -1.3    +6.7 to +6.9    +10.4 to +10.6  -6.4 to -6.2
port out  +0.6 to +1.2    -7.4 to -7.1    -10.9 to -10.6  +6.0 to +6.3
========  ==============  ==============  ==============  ==============

The port classes again carry the difference of the mean clock arrival from
which their budgets count (398.1 ps on the models against 392.7 ps flat at
SS, and 211.1 ps against 218.5 ps at FF). An integration that times the
grade's top on the partition models should keep 1.1 ps for setup into the
partitions and 1.0 ps for hold out of them; 1.2 ps for setup on the
``scan_out`` ports and 6.9 ps for hold on the ``scan_in`` ports at SS; and
10.6 ps for setup and 6.3 ps for hold on the scan ports at FF. In flat
timing the worst boundary path has +10.8 ps of setup slack at SS
(``scan_in[11]`` into a partition) and +45.5 ps of hold slack at FF
(``scan_in[6]`` into a partition).


12 Compact Derivative
=====================

Release 1.3 adds a compact derivative of release 1.1 (WDEC Compact
Derivative): the same function, ports, pin edges, pin order, clocks,
timing and power targets in a smaller outline at both levels. ``make
handoff`` gathers its views beside the release's in
``build/handoff/compact``, with the same files as section 2 for each level.
The figures of this section are read from the derivative's layouts of
compact-signoff, and those of the top's layout from abstract-metal-release.

12.1 Outline and Pins
---------------------

The outlines and the instances' places are listed below.

=================  ==============================  ===========
Item               Compact                         Release 1.1
=================  ==============================  ===========
Die                265.194 x 211.68 um             283.338 x 226.8 um
Partition          126.576 x 79.92 um              135.648 x 88.56 um
``u_partition_0``  0, 131.76 (R0), north-west      0, 138.24
``u_partition_1``  138.576, 131.76 (R0)            147.648, 138.24
``u_partition_2``  0, 0 (MX), south-west           0, 0
``u_partition_3``  138.576, 0 (MX)                 147.648, 0
=================  ==============================  ===========

The top's signal pins keep the edges, layers and order of release 1.1 on
every edge, at new places listed below, measured from the south-west corner
of the die. ``core_clk`` stands at x = 134.7 um, ``fabric_clk`` at
132.588 um, ``core_rst_n`` at 131.628 um and ``fabric_rst_n`` at
131.724 um.

=====  =====  ======================================================  ====  ==================
Edge   Layer  Ports                                                   Pins  Span (um)
=====  =====  ======================================================  ====  ==================
West   M4     ``s_axis_*``                                            290   y 81.036 to 130.668
East   M4     ``m_axis_*``                                            260   y 83.532 to 108.396
South  M5     ``ahb_*``, ``core_clk``, ``fabric_clk``, both resets    87    x 127.116 to 138.06
North  M5     ``scan_*``                                              39    x 127.116 to 138.06
=====  =====  ======================================================  ====  ==================

The partition's 248 signal pins lie on M5 on its port edge between
x = 0.924 and 125.34 um, placed anew for the smaller outline, so its pin map
differs from release 1.1's. Its clock pin is at x = 70.332 um. The
abstracts of both levels keep the rules of section 3.

12.2 Activation Bus Bands
-------------------------

The bus bands follow the lower partition: each is 13.32 um high (208
tracks of 64 nm), at the die heights listed below.

====  ===============  ===================  =====================
Band  Row              y (um)               Partition band (um)
====  ===============  ===================  =====================
1     south            13.32 to 26.64       53.28 to 66.6
2     south            53.28 to 66.6        13.32 to 26.64
3     north            145.08 to 158.4      13.32 to 26.64
4     north            185.04 to 198.36     53.28 to 66.6
====  ===============  ===================  =====================

12.3 Bumps and Supply
---------------------

The VDD and VSS bumps stand at 50 um in a checkerboard of 5 columns and 4
rows centred on the die, between its two middle rows: x = 32.597 to
232.597 um and y = 30.84, 80.84, 130.84 and 180.84 um, 10 VDD and 10 VSS
bumps, the south-west bump VDD. The grid of both levels is that of release
1.1. The bump table is ``signoff/wdec_top_compact_bumps.toml``.

12.4 Clocks
-----------

The insertion delay of each clock of the derivative's top is listed below,
as in section 6, from the views sessions of its top.

===========  ================  ================  ================
Clock        SS                TT                FF
===========  ================  ================  ================
core_clk     291 to 396 ps     212 to 278 ps     164 to 212 ps
fabric_clk   93 to 124 ps      66 to 91 ps       50 to 73 ps
===========  ================  ================  ================

The core clock reaches the registers 23 to 31 ps earlier than in the
release 1.1 top at SS (322 to 419 ps); the earliest arrival is the clock
pin of ``u_partition_2``. The run record of the speed grade, section 6,
traces differences of this kind to the partition's own tree and the top's
padding of its registers to the partition pins; this one was not traced. Flat timing gives a
skew of 39.4 ps at SS and 22.4 ps at FF over the 26,140 core registers of
both levels.

12.5 Models Against Flat Timing
-------------------------------

The differences of the derivative's partition models from flat timing,
models minus flat, are listed below in ps as the range over the ten worst
paths of each class, from ``make compact-model-against-flat`` on the
derivative's layouts of release 1.8 (abstract-metal-model-flat).

========  ==============  ==============  ==============  ==============
Class     SS setup        SS hold         FF setup        FF hold
========  ==============  ==============  ==============  ==============
into      +0.5 to +0.7    -0.7 to -0.6    +0.4 to +0.5    -0.7 to -0.6
out       -0.9 to -0.7    +0.2 to +0.3    -0.8 to -0.6    +0.3 to +0.5
port in   -13.5 to -13.4  +13.6 to +13.7  +1.2 to +1.3    +0.5 to +0.6
port out  +13.0 to +13.2  -14.2 to -14.0  -1.6 to -1.4    -0.9 to -0.7
========  ==============  ==============  ==============  ==============

The port classes carry the difference of the mean clock arrival from which
their budgets count (378.5 ps on the models against 364.3 ps flat at SS,
and 200.4 ps against 200.2 ps at FF). An integration that times the
derivative's top on the partition models should keep 0.7 ps for setup into
the partitions and 0.5 ps for hold out of them, and 13.2 ps for setup on the
``scan_out`` ports and 13.7 ps for hold on the ``scan_in`` ports at SS, and
1.3 ps for setup and 0.6 ps for hold on the ``scan_in`` ports at FF. Among
these paths flat timing gives at least +65.3 ps of setup slack at SS
(``scan_in[0]``) and +51.7 ps of hold slack at FF (``scan_in[3]``).

13 Spare Base
=============

Release 1.4 is the compact derivative of section 12 with spare cell groups
in its base layers at both levels (WDEC Spare Base (1.4)). Its
outlines, pin shapes, pin order, bands, bumps and clocks are those of
section 12, and its views sit in ``build/handoff/spare`` with the same
files as section 2 for each level. The places below are read from the
spare check on the routed layouts of abstract-metal-release.

13.1 Spare Groups
-----------------

Every group holds the same cells, listed below. The gates, tie cells and
tie nets are dont_touch in the layout database. Every gate input and each
flop's D, SE and SI sit on the group's tie-low nets, eight inputs to a tie
cell, and every output is open. The flops' CLK pins are sinks of their
domain's clock tree.

=============  =====  ===============================================
Type           Count  Instance names in group G
=============  =====  ===============================================
SDFHx1         2      ``G_sdfhx1_0``, ``G_sdfhx1_1``
AND2x2         4      ``G_and2x2_0`` to ``G_and2x2_3``
NAND2x1        2      ``G_nand2x1_0``, ``G_nand2x1_1``
NOR2x1         2      ``G_nor2x1_0``, ``G_nor2x1_1``
OR2x2          1      ``G_or2x2_0``
AND3x1         1      ``G_and3x1_0``
XOR2x1         2      ``G_xor2x1_0``, ``G_xor2x1_1``
AO21x1         1      ``G_ao21x1_0``
OAI21x1        1      ``G_oai21x1_0``
AO22x1         2      ``G_ao22x1_0``, ``G_ao22x1_1``
INVx1          2      ``G_invx1_0``, ``G_invx1_1``
BUFx2          1      ``G_bufx2_0``
TIELOx1        6      ``G_tie_0`` to ``G_tie_5``, nets ``G_tielo_0`` to ``G_tielo_5``
=============  =====  ===============================================

A group's name gives the cluster whose registers placed it. Because the
placer mixes the clusters' logic, a change should take the group nearest to
the registers it touches, which is not always the one of the same name.
The partition's 18 groups, centres in the partition's own coordinates (R0),
are listed below. All flops are on ``core_clk``.

=====================  ===============  =====================  ===============
Group                  Centre (um)      Group                  Centre (um)
=====================  ===============  =====================  ===============
``spare_lane0_0``      13.50, 35.77     ``spare_lane2_1``      109.40, 48.73
``spare_lane0_1``      15.50, 67.09     ``spare_lane2_2``      110.16, 70.06
``spare_lane0_2``      70.85, 12.82     ``spare_lane3_0``      78.68, 8.23
``spare_lane1_0``      6.05, 12.82      ``spare_lane3_1``      107.51, 9.59
``spare_lane1_1``      18.31, 8.77      ``spare_lane3_2``      120.58, 12.82
``spare_lane1_2``      53.03, 27.13     ``spare_wordfetch_0``  39.42, 12.82
``spare_lane2_0``      107.08, 28.76    ``spare_wordfetch_1``  46.60, 67.09
``spare_wordfetch_2``  77.54, 67.09     ``spare_control_0``    43.09, 9.59
``spare_wordfetch_3``  86.72, 27.13     ``spare_control_1``    104.11, 12.82
=====================  ===============  =====================  ===============

The top's 12 groups, in die coordinates, are listed below. The register
file's groups carry one flop of each domain: ``_sdfhx1_0`` on
``fabric_clk`` and ``_sdfhx1_1`` on ``core_clk``. All other top flops are on
``core_clk``.

=====================  ===============  =========================================
Group                  Centre (um)      Beside
=====================  ===============  =========================================
``spare_splitter_0``   84.29, 107.33    splitter, west of the spine
``spare_splitter_1``   119.12, 105.44   splitter, middle of the spine
``spare_splitter_2``   155.25, 108.67   splitter, east of the spine
``spare_staging_0``    83.00, 109.75    table staging and sequencer, west
``spare_staging_1``    144.34, 86.27    table staging and sequencer, east
``spare_registers_0``  133.38, 5.80     register file, south channel
``spare_registers_1``  134.89, 12.82    register file, south channel
``spare_registers_2``  134.51, 27.13    register file, south channel
``spare_registers_3``  134.51, 38.20    register file, south channel
``spare_realign_0``    179.17, 105.70   realign FIFOs
``spare_output_0``     197.10, 90.59    output stage
``spare_output_1``     215.14, 97.88    output stage
=====================  ===============  =========================================

13.2 Using a Spare
------------------

A change cuts the spare's inputs from their tie net, joins them and its
output to the logic it serves, and routes those nets in metal. The base
layers stay as they are. A spare flop keeps its clock. Its reset is made
on D with a spare gate, because the kit's scan flops have no reset pin. It
can join a scan chain by SE and SI from ``scan_en`` and a neighbouring
flop's QN. The spare flops are clock tree sinks like any other register,
so their clock arrival is in the skew figures of the spare base.


14 Table Bit Count Change
=========================

Release 1.5 is commit 068b49d. It is the spare base
of section 13 with one functional change in the top's metal: a table word
with an entry's bit count above 9 is a framing error, condition (d) of the
WDEC Interface, section 2.6 (WDEC Table Bit Count Change (1.5)). Its views
sit in ``build/handoff/spare_eco``. The partition's files are those of
section 13, and the top has its own GDS, abstract, netlist, constraints,
Liberty, parasitics and drop maps, with ``used_spares.txt``, the 21 spare
cells that the change takes from ``spare_splitter_0``,
``spare_staging_0`` and ``spare_splitter_1``.

Outline, pins, pin order, bands, bumps, clocks and every cell place are
those of section 13. Only the top's masks V1 to M5 differ. The used cells
stay dont_touch in the layout database, and the cells that the three
groups keep for a later change are listed in section 9 of the change's
plan. Software sees condition (d) like the other framing errors and clears
it with a flush.


15 Top Repairs
==============

Release 1.6 repairs three function defects of the top's own logic (design
review rows D1 to D3): a header behind the last data words of a tensor in
one beat, transfers taken stale after a reset of one domain, and ENABLE
applied ahead of a flush. The partition is that of section 13, unchanged.
The top is laid out again from the repaired RTL with the spare base's
settings, so every mask of the top changes. Its views sit in
``build/handoff/repair``, with the same files as section 2 for each level
and the top's drop maps.

Outline, pin shapes, pin order, bands, bumps and clocks are those of
section 13, held by the sign-off's frozen check against the release 1.4
top. The top's 12 spare groups hold the cells of section 13.1 and are
placed again, at the centres listed below, read from the spare check on the
routed layout of abstract-metal-release.

=====================  ===============  =====================  ===============
Group                  Centre (um)      Group                  Centre (um)
=====================  ===============  =====================  ===============
``spare_splitter_0``   84.83, 108.14    ``spare_registers_0``  133.65, 4.46
``spare_splitter_1``   123.55, 111.11   ``spare_registers_1``  134.41, 12.82
``spare_splitter_2``   156.76, 103.81   ``spare_registers_2``  134.03, 27.13
``spare_staging_0``    65.18, 108.67    ``spare_registers_3``  133.06, 37.94
``spare_staging_1``    100.28, 86.81    ``spare_realign_0``    195.32, 108.67
``spare_output_0``     145.91, 84.64    ``spare_output_1``     210.33, 96.80
=====================  ===============  =====================  ===============

Software sees the repairs in three places. A status register is never
older than 25 ns once LINK is 1, also after a fabric reset, and LINK is set
within 22.55 ns of ``ahb_hreadyout`` rising. A CONTROL value written during
a core reset is the one that the core applies after it. A stream that
follows a flush is offered once FLUSH reads 0 (WDEC Interface, sections 4.3,
4.7 and 5).
