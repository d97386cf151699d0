==================
WDEC Design Review
==================

Each row below is a failing case with its severity, the fix or the reason for
none, and the bench run or check that covers it with its state. Rows R1 to
R11 and C1 to C6 were found by review of the architecture before the RTL was
written, and row B1 was found later by the testbench. Sections are those of
the WDEC Specification. Bench runs are named by their plusargs, and layout
runs as in the table of runs in ``runs/``. All twelve bench runs pass on the
RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A closed clock gate hides the synchronous reset from idle lanes,
       fetchers and the register file, so ``m_axis_tvalid`` and
       ``s_axis_tready`` come out unknown. A lane gate closed during a table
       load loses the broadcast writes.
     - serious
     - Each gate enable includes the domain's reset, and a lane's enable
       includes the table load. The gate latch adds no cycle to the reset
       (section 7.4).
     - Passed: four-state check (``make check-xsim``), ``test=basic`` with
       tables loaded into idle lanes, ``test=reset_min`` with seeds 5 and 6.
   * - R2
     - A core reset in mid-tensor with the stream running leaves the rest of
       the tensor stalled on credits or shifts all later tensors. Data
       before the first header, or a short table, never starts a broadcast.
     - serious
     - Drop mode after a reset or flush (refined by C2). Framing errors are
       sticky, raise the interrupt and stop the input until a flush.
     - Passed: ``test=core_reset``, ``test=framing``.
   * - R3
     - The core samples CONTROL while the host writes it or while the fabric
       resets, and keeps mixed bits for a whole tensor. After a short reset
       of one side the first transfer looks acknowledged.
     - moderate
     - Configuration reaches the core only through the handshake, with the
       rules after a reset of section 7.3 (refined by C5 and B1).
     - Passed: ``test=basic`` with ENABLE cleared while a header is offered,
       ``test=fabric_reset`` with an access in the first cycle after,
       ``test=core_reset`` with a STATUS read in the first fabric cycle
       after (section 7.5), ``test=reset_sweep`` with STATUS checked around
       every reset. The crossing check of the top's sign-off passes with the
       handshake data as a qualified crossing.
   * - R4
     - The Liberty's internal power of 2.85 mW a macro clock pin is added to
       the stated macro power, so macro power is about three times too high
       and the IR figures about double.
     - moderate
     - Run-time Liberty copies without internal power, with the stated
       figures as the macro power (section 9.3).
     - Passed: 27.2 mW for the partition over the workload window
       (partition-signoff-clean), and 137.5 mW for the top with the stated
       figures of its six macros and each partition's own run
       (top-signoff-clean).
   * - R5
     - An IR split of 0.6% and 1.8% leaves the top short, since about 1.9%
       is expected there even with a bump at every grid point, and the
       checkerboard gives about 13 bumps a rail.
     - moderate
     - Split of 0.4% in the partition and 2.0% in the top. M7 to M9 sized
       from a drop analysis of the top.
     - Passed: 0.27% VDD and 0.25% VSS against 0.4% in the partition
       (partition-signoff-clean), and 0.96% VDD and 1.04% VSS against 2.0%
       in the top with the 13 VDD and 12 VSS bumps (top-signoff-clean).
       ``make ir-instances`` gives at most 1.55% at 1.25 times the virus
       power in every instance and the top.
   * - R6
     - The platform memory models OR a write into the old word and start
       as X, so each table load after the first corrupts entries.
     - moderate
     - Behavioural models of the project in which a write replaces the
       word (section 5).
     - Passed: ``test=basic`` on the RTL, and every bench run on both
       netlists of the partition (partition-signoff-clean) and of the top
       (top-signoff-clean).
   * - R7
     - The queues cannot hide a table load, so each tensor boundary shows
       256 cycles plus the pipeline, and a rate window across it reads 2.07
       to 2.26 cycles a word.
     - minor
     - The gap is stated, and ``cycles_per_word`` is measured inside one
       tensor (section 4.5).
     - Passed: ``test=workload``, 2.000 cycles a word inside one tensor and
       a gap of 269 cycles.
   * - R8
     - With the next table sent after a tensor's last data word, the virus
       kept the lanes busy through staging by only 3 to 30 cycles.
     - minor
     - The next two headers and tables may be interleaved with the data.
     - Passed: ``test=workload`` with each table interleaved with the data
       of the tensor before, 2.000 cycles a word and 1.000 table reads a
       lane a cycle, while the input takes a table word of the next table
       in 233 cycles of the same window.
   * - R9
     - A registered ``scan_en`` at the partition boundary would be a scan
       flop itself and break all chains.
     - minor
     - Clocks and ``scan_en`` are not registered, and ``scan_en`` has its
       separate buffer tree.
     - Passed: scan shift check (``make check-scan``) through the 4 chains
       of the partition and the 19 chains of the top.
   * - R10
     - Macro orientations limited to R0 and MY conflict with the MX south
       row, whose macros appear as MX or R180.
     - minor
     - Allowed orientations are R0, MY, MX and R180, with no rotation.
     - Passed: floorplan check of the partition in CI and of the top.
   * - R11
     - The partition clock pin and the word buffer were both placed at the
       middle of the port edge.
     - minor
     - The clock pin sits beside the word buffer, clear of it.
     - Passed: floorplan check of pin sides, and the partition's clock
       tree, whose port registers lie within 6.2 ps of their mean arrival at
       SS (partition-signoff-clean).
   * - C1
     - A valid table of one 7-bit, two 9-bit and 253 8-bit symbols, with
       partition p's substreams starting with 16p 7-bit symbols, gives runs
       of eight words for one partition. With one word a partition a cycle,
       a beat of four such words takes four cycles, and the output falls to
       one word in four cycles.
     - serious
     - An 8-word queue for each partition after the credit check. A beat is
       taken in one cycle when its words fit.
     - Passed: ``test=skew``, 2.000 cycles a word on the skew case and on
       the maxbits case.
   * - C2
     - A restart at a header interleaved with the previous tensor's data
       decodes that data as the new tensor, because data words carry no
       tensor number.
     - serious
     - Restart flag in the header. After a reset or flush the splitter
       drops words until a flagged header.
     - Passed: ``test=core_reset`` on the restart case.
   * - C3
     - While the MAC array holds ``m_axis_tready`` low, waiting words take
       the next tensor's format and ``m_axis_tlast``. The FIFOs carry no
       tensor tag and can hold 64 one-word tensors.
     - serious
     - Output descriptor queue of four {W, format}, popped as the last word
       enters the output skid buffer. The sequencer waits while it is full.
     - Passed: ``test=edge`` and ``test=random`` with seeds 2 and 3 under
       ``m_axis`` back-pressure, and ``test=workload`` with
       ``m_axis_tready`` held low for 1,500 cycles.
   * - C4
     - A third header ahead of the current tensor's data waits for a
       staging macro that frees only after that data has been decoded, and
       the stream stops.
     - serious
     - None in hardware. Input rules 4 and 5 (section 3.2) require header
       n + 3 after tensor n's last data word and table n before tensor n's
       data, and are not detected.
     - Passed: the reference model checks both rules in every stream that
       it writes, and ``test=edge`` and ``test=random`` with seed 3 run
       streams with two tables staged ahead, at the limit of rule 5.
   * - C5
     - After a reset of one domain, a synchronizer reset to 0 reads the
       acknowledge as low while the real one is still high, and the stale
       acknowledge completes a new transfer before its data is taken.
     - serious
     - Synchronizers have no reset. After its own reset each side ignores
       its synchronized input for 3 cycles, and a requester then waits for
       it to be low, so the handshake does not depend on the reset length
       (sections 7.3 and 7.4).
     - Passed: ``test=reset_sweep``, ``test=reset_min`` with seeds 5 and 6,
       ``test=core_reset``, ``test=fabric_reset``.
   * - C6
     - A flush clears the output skid buffer and withdraws
       ``m_axis_tvalid`` before the word is taken, which AXI4-Stream
       forbids.
     - moderate
     - The flush spares the skid buffer, so offered words stay valid and
       stable until taken.
     - Passed: ``test=framing`` with ``m_axis_tready`` low across each
       flush, and the stream assertions in all twelve runs.
   * - B1
     - A fabric reset 15 fabric cycles after a flush request: the fabric
       reset dropped the request while the core's synchronizer still showed
       it, and the core took the sender's reset data (ENABLE 0). It held
       ``s_axis_tready`` low as if a second flush ran.
     - moderate
     - The sender's data resets to CONTROL's reset value (ENABLE 1, no
       flush), so a late capture sees either the old or the reset
       configuration (section 7.3, commit 3fbe5a8).
     - Passed: ``test=reset_sweep``, which found the case, with every
       flush giving exactly one ``s_axis_tready`` low stretch of 16 to 20
       cycles.

Status Reset ECO
================

The rows below were found by review of the WDEC Status Reset ECO before its
RTL patch was written. Sections are those of that document. The bench runs
named here are those of the patched testbench, run on the patched RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset alone with LINK at 1: CORE_RESET is set in the same
       cycle as the reset view and cannot be cleared while the reset is
       seen, so a STATUS read from edge 5 returns 0x0000_0300, where the
       plan's reset data said LINK 1 and every other field 0.
     - error
     - The reset view is defined once as LINK and CORE_RESET as held, every
       other STATUS field and every counter 0 (section 1.2, WDEC
       Specification 7.5, WDEC Interface 4.4).
     - Passed: ``test=fabric_reset`` (core resets alone, idle and in traffic, reset view from edge 5), ``test=core_reset``.
   * - E2
     - STATUS was read-only in the register map, ``ahb_irq`` fell only after
       a flush, chain 18 held 163 flops, and the bench masked STATUS with
       0x137 and wrote 0xFFFF_FFFF to it.
     - gap
     - The WDEC Interface (4.1, 4.2, 4.4, 4.5, 4.8, 5, 7) and Specification
       (7.2, 7.5, 10) describe release 1.1, and the bench checks bit 9.
     - Passed: ``test=fabric_reset`` (CORE_RESET writes), scan shift of chain 18 on the ECO'd netlist (``make check-scan``).
   * - E3
     - A STATUS read in the data phase of a STATUS write of 0x200: the
       plan left open whether it returns CORE_RESET before or after the
       write.
     - gap
     - The read returns the value that the write leaves, as for CONTROL
       (section 1.3).
     - Partly: ``test=fabric_reset`` checks STATUS after each write, and the equivalence proof of the ECO covers the read mux. A bench read in the data phase of a STATUS write is not listed among its checks.
   * - E4
     - The write-1 rule was stated on an internal signal, which a bench at
       the pins cannot see.
     - gap
     - The outcome is given by the edge on which the write's data phase
       ends, counted from the pin (section 1.3, WDEC Interface 4.8).
     - Passed: ``test=fabric_reset`` (writes of 1 around the core reset).
   * - E5
     - Both resets: whether CORE_RESET reads 1 after them depends on which
       pin rises first, and the plan gave no window.
     - gap
     - The windows are stated: 0 if the core pin rises first, 1 if it rises
       over 5.6 ns after the fabric pin, either in between (section 1.6).
     - Passed: ``test=fabric_reset`` (both resets at each offset), ``test=reset_min`` with seeds 5 and 6.
   * - E6
     - A transfer requested before the reset and captured on edge 1 or 2,
       before the reset is seen: the plan claimed every such capture
       happens while the reset is seen.
     - note
     - The argument is restated: such a capture precedes the reset view,
       and every later one ends by 10.4 ns while the reset is seen until
       17.0 ns (section 1.5). No RTL change.
     - Passed: ``test=fabric_reset`` (core resets at each offset in a status transfer), ``test=reset_sweep``.
   * - E7
     - The bounds were loose: reads on edges 1 to 3 always return the held
       snapshot, and the reset view ends between 9.4 ns and 27.8 ns after
       the pin rises.
     - note
     - The tighter windows are stated (section 1.4) and used by the bench.
     - Passed: ``test=fabric_reset`` (reads every fabric cycle from the pin falling to the first new transfer).
   * - E8
     - The status sender resets its data while the fabric side can still
       capture, so a capture on edge 3 can load a mix of old bits and 0
       (from release 1.0).
     - note
     - Stated as a possible value of a read on edge 4, which the reset view
       hides from edge 5 (section 1.4). No change to the core side.
     - Not tested: a mixed capture depends on the analog timing of the capture edge, which the simulator does not model.
   * - E9
     - Scan: stitched in another order, the synchronizer's first stage
       would drive a second flop, and after a shift the core reset can
       appear to be seen for two cycles.
     - gap
     - The first stage is stitched directly before the second, and
       functional operation after scan begins with a fabric reset (section
       3). Chain 18 holds 167 flops.
     - Passed: ``make check-scan`` on the ECO'd netlist (26,307 flops in 19 chains), crossings in the ECO's sign-off.
   * - E10
     - The plan named no sign-off for the ECO and did not say how the new
       crossing sits beside the core reset's existing entry.
     - gap
     - The ECO's configuration, its ``[frozen]`` table and goals, and the
       crossing entry are given (sections 2 and 4.2).
     - Passed: crossings, equiv and frozen in the ECO's sign-off (``signoff/wdec_top_eco.toml``).

Speed Grade 1200 MHz
====================

The rows below were found by review of the WDEC Speed Grade 1200 MHz plan
and of its first layout (grade-first-pass), before the grade's closing
layouts were made. Sections are those of that document. Layout runs are
named as in the table of runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade top was laid out from the 1.x top's netlist, synthesized
       for 943.4 ps without the status reset change, because the top
       flow's netlist path was a default that the outer make exported to
       the grade's make.
     - serious
     - The netlist and abstract paths now follow the build folder and are
       no longer taken from the environment. The grade top was rebuilt
       from its own synthesis, and every top figure was taken again.
     - Passed: rtl and equiv in the grade top's sign-off, chain 18 of 167
       flops in ``make check-scan`` on the grade top (grade-signoff).
   * - G2
     - The grade top was routed against the 1.x partition abstract, while
       the grade partition had placed its own pins (242 of 248 elsewhere).
     - serious
     - Same fix as G1. The grade partition also keeps the 1.x partition's
       pins (section 4), so one pin map serves both grades.
     - Passed: lvs of the grade top, and the grade partition's pins equal
       to the 1.x pins (grade-vt-plan).
   * - G3
     - The cycle B budget had no row for the macro clock's lateness against
       the state register, and compared the specification's whole-path
       estimate with the time left after the macro.
     - gap
     - A skew row of 30 ps (the clock stage's bound) is in the budget,
       which leaves 535 ps. The comparison was dropped, and paths through
       a macro are marked as estimates (section 2.1).
     - Passed: the grade partition's sign-off slack at SS, cycle B paths
       included (grade-signoff).
   * - G4
     - The 10% macro derate lengthens the clock to output but not the
       setup check, so the address setup is timed at 50 ps, not 55 ps.
     - note
     - The budget gives 50 ps, not derated (section 2.1). Hold out of the
       macro rests on the typical view and is marked as an estimate.
     - Not a layout change. The sign-off's slack check times the macros
       as the constraints say.
   * - G5
     - Useful skew on the table macros can give cycle B 31 to 39 ps within
       the clock stage's bound, not the 170 ps that cycle A has, and the
       table write paths lose the same time.
     - note
     - Stated in section 2.2. Useful skew was not needed.
     - Not used: the grade closes without it (grade-signoff).
   * - G6
     - Every step could pick SLVT cells, so the first layout had SLVT
       flops, 121 SLVT clock gates, SLVT port buffers, and its worst top
       hold path started at an SLVT flop.
     - gap
     - SLVT is held as not to be used except during setup repair, and
       never for flops, latches or clock gates (section 3).
     - Passed: no SLVT flop, latch, clock gate or clock tree buffer in
       either grade layout, and the SLVT check (grade-vt-plan).
   * - G7
     - Hold was thinner than the repair's 15 ps margin after routing, and
       the plan gave no flat or shift-mode hold figure.
     - gap
     - Hold is measured flat in both modes at FF on the grade (section
       2.4), beside the sign-off's hold at each level.
     - Passed: ``make check-flat`` on the grade, both modes (grade-signoff).
   * - G8
     - The CONTROL bound was 20.7 ns where it is 20.6 ns, the earliest
       arrival of the first status transfer after a core reset (8.8 ns)
       was not restated, and the core-based figures of the status reset
       ECO were left out.
     - gap
     - Corrected and added in section 5.
     - Passed: ``test=core_reset`` and ``test=fabric_reset`` at
       ``+period_ns=0.8333`` in the grade's bench.
   * - G9
     - The skew margin was carried over from 1.x, not measured, with
       mixed Vt in the trees.
     - gap
     - Clock cells are kept off SLVT (G6), and the skew is measured flat
       at SS and FF on the grade (section 2.6).
     - Passed: ``make check-flat`` skew on the grade (grade-signoff).
   * - G10
     - The whole-block power of about 153 mW used the top's planned
       25 mW, while the measured 1.x total scales to 156 mW, before the
       grade's added cells and SLVT leakage.
     - note
     - Section 2.5 gives the grade's own power from its sign-off runs.
     - Passed: power and ir in both grade sign-offs, ``make ir-instances``
       at 1.25 times the grade's power.
   * - G11
     - The bench keeps a 1 ps time precision, so ``+period_ns=0.8333``
       gives half periods of 417 ps and a core clock of 834 ps. The
       minimum core reset it applies is 13.34 ns, and the clock ratio
       against 1876 ps is off by 0.08%.
     - note
     - None while the bench is locked. Its function does not depend on the
       exact period, and 16 cycles are applied as the specification asks.
     - Not tested at exactly 833.3 ps: listed as a test gap in the WDEC
       Release Notes, section 9.
   * - G12
     - The functional budget of the scan pins (half the period) sets the
       top's worst setup paths, and setup repair spends SLVT buffers on
       pins that carry nothing while ``scan_en`` is 0.
     - note
     - The budget is the specification's for every other port and stays.
       Under the Vt plan only setup repair places such buffers.
     - Passed: setup of these ports in the grade top's sign-off.
   * - G13
     - The placed timing gate (41.7 ps) was not restated, and the SLVT
       share by count says little about leakage.
     - note
     - The gate is restated in section 2.3. The share is kept by count,
       as the specification words it, and the grade's leakage is in its
       power report.
     - Passed: the SLVT check and power in the grade sign-offs.

Compact Derivative
==================

The rows below were found by review of the WDEC Compact Derivative plan
after its first layout (compact-first-pass). Row K10 was found by that
layout itself and row K11 by the first sign-off of the derivative's top. Sections are those of that document. Layout runs are named
as in the table of runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - With four rows of bumps the checkerboard is no longer symmetric:
       the top corners have no VDD bump and the bottom corners no VSS
       bump. The worst distance to a bump of the own net grows from
       64.9 um (VDD) and 75.9 um (VSS) to 87.2 um, so scaling the drop by
       bump count alone (1.25%) is optimistic, and a sheet model of the
       mesh gave up to about 1.9% on VDD.
     - gap
     - The claim of an unchanged worst distance was removed. Section 6
       gives the range 1.25% to 1.9% and leaves the figure to the
       sign-off's ir check and the drop by instance, per rail and
       instance.
     - Passed: ir in the derivative top's sign-off, 1.05% VDD and 1.09%
       VSS, and ``make ir-instances``, worst 1.71% at 1.25 times
       (compact-signoff).
   * - K2
     - The WDEC Specification places a VDD bump on the die centre (13 VDD,
       12 VSS) and rests the top's 2.0% share on about 13 bumps a rail.
       The plan's array has no bump on the centre and was not listed as a
       change.
     - gap
     - Section 1 lists the 5 x 4 array of 10 VDD and 10 VSS bumps, and
       section 6.1 gives the reason (a centre bump leaves 7 VDD and 8 VSS
       on this die) and the effect on the share.
     - Passed: the same ir check with the 20-bump table of
       ``signoff/wdec_top_compact_bumps.toml`` (compact-signoff).
   * - K3
     - The specification sizes partitions at 52% and fixes the outlines
       at RTL freeze. The plan used 60% and new outlines and bus bands
       without saying that these rules take the derivative's own figures.
     - gap
     - Section 1 states it. The floorplan check takes the target of each
       configuration (52% for 1.x, 61.7% here), and the integration notes
       give the derivative's outline and band heights.
     - Passed: the floorplan check of the derivative's partition (62.4%
       against 61.7%), seen to fail against a 60% target.
   * - K4
     - The spine's fill was given against the spine and channel together;
       against the spine's free rows, less macros and halos, it is higher,
       and the first pass left only 1.08 um and 2.28 um of rows beside the
       staging memories.
     - gap
     - Section 3.1 gives the fill against the spine's free area (38% at
       the floorplan, 52% after routing) and the rows beside the staging
       memories (7.68 um after the spine was raised, row K10).
     - Passed: global route of the top in compact-spine, no overflow.
   * - K5
     - The plan quoted 1.x's smallest flat shift hold as +6.4 ps where the
       specification gives +7.2 ps, named no hold repair in shift mode,
       and budgeted nothing for the 4.7 to 7.8 ps lost between repair and
       flat timing in 1.x.
     - gap
     - Section 4.2 gives both figures (1.0 and the ECO), states that hold
       repair runs with ``scan_en`` free so shift paths are repaired, and
       makes flat timing in both modes at FF a gate.
     - Passed: ``make check-flat`` on the derivative, hold +11.1 ps at FF
       and +4.8 ps in scan shift at FF (compact-signoff), the thinnest
       margin of the derivative.
   * - K6
     - The plan put the moved lane logic's cost on window and fetcher
       paths "not cycle B", but the window bit extraction is part of
       cycle B, and each table moves 1.13 um, not 2.3 um, towards its
       lane.
     - note
     - Section 4.1 counts window endpoints as cycle B and corrects the
       distance. The 645 ps budget stays, as it includes the 30 ps skew
       row of the grade plan's section 2.1.
     - Passed: setup at SS in the derivative partition's sign-off
       (+41.9 ps, compact-signoff).
   * - K7
     - A 5 x 3 array with a VDD bump on the centre has 7 VDD and 8 VSS
       bumps, not 8 and 7.
     - note
     - Corrected in section 6.1.
     - Not a layout change.
   * - K8
     - Between the word buffer and the tables above it the M1 to M4 gap is
       a few microns on the line that the buffer's read data crosses, and
       counted against the area outside halos and strips the routed cells
       fill about 65%, not 54%.
     - note
     - Section 2.2 states the cut and the density. The lower partition of
       compact-spine leaves no row between the halos, so the router's
       report at the buffer is read in each run.
     - Passed: partition global route without overflow (tightest 116% in
       lanes 1 and 2) and detailed route without violation (compact-spine).
   * - K9
     - The plan named a first "placement" that supplied routed figures,
       promised closing figures in a section that had none, and quoted
       the top's scan port slack without a run.
     - note
     - Runs are named with their stage, the top's figure is that of
       compact-spine, and section 9 holds the closing figures.
     - Not a layout change.
   * - K10
     - In compact-first-pass (partition 126.576 x 82.08 um, spine
       47.52 um) the top's global route ended with 721 edges over
       capacity, all horizontal, over the second staging memory, and
       repair raised it to 1,089. The rows beside the staging memories had
       shrunk from 5.52 um to 3.36 um.
     - serious
     - The partition height drops to 79.92 um, the lowest that the word
       buffer and tables allow, which raises the spine to 51.84 um in the
       same die and leaves 7.68 um of rows beside the memories (section
       3.1).
     - Passed: top global route without overflow and detailed route
       without violation (compact-spine), top sign-off (compact-signoff).
   * - K11
     - The via arrays on the compact partition's memory pins had M4 pads as
       tall as the pins. In the top's GDS, where those memories are black
       boxes, 1,526 pads broke M4.W.3 in the sampled windows
       (compact-signoff-1).
     - serious
     - The partition's grid script gives every such array over a memory a
       pad only as tall as its cuts. No via of the release or grade
       partitions qualifies.
     - Passed: drc of the derivative's top and partition (compact-signoff),
       and the release and grade final DEFs byte-equal.

Spare Base
==========

The rows below were found by review of the WDEC Spare Base plan (1.4)
against its layouts (spare-plan-2) and the partition's sign-off
(spare-signoff), set beside release 1.3 (compact-signoff). Sections are those
of that plan. A what-if is a timing session on the routed spare base in which
spare cells were joined to nets in memory, with parasitics estimated from
placement. The what-ifs were not kept as runs, and the top's sign-off had not
finished when the rows were written. Layout runs are named as in the table of
runs in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A small change at the lane register farthest from any group,
       ``g_lane[2].u_lane.parity`` at (75.7, 45.6) um, fits in 7 of the 21
       cells of ``spare_wordfetch_2`` or ``spare_wordfetch_3``, 21.5 um
       away, but section 6.2 weighs the mix only. With the group's BUFx2
       joined after the flop in a what-if at SS, the worst slack out of it
       (into the fetcher windows, a cycle B path) falls from +120.1 ps to
       +26.4 ps through ``spare_wordfetch_2``, to +10.0 ps through
       ``spare_wordfetch_3`` and to -13.5 ps through ``spare_lane2_1``, the
       nearest of lane 2's groups. At SS 599 endpoints of the routed
       partition have less than 100 ps, 444 of them in the lanes and fetcher
       windows. The way to ``spare_wordfetch_2`` also runs up lane 2's
       column through the tightest spot of the global route (113%).
     - gap
     - Section 6.2 gives the detour cost from the what-if of this row,
       about 4 ps for each um of extra wire at SS, and limits a group to
       changes whose touched paths keep more than about 110 ps.
     - Open: the what-if of this row only; no trial change was timed
       (S13).
   * - S2
     - The reach bounds of 30 um at the partition and 60 um at the top are
       not derived from timing. A one-gate detour costs 94 to 134 ps at 21.5
       to 33.8 um (S1), and 241 ps at the top's farthest register,
       ``g_spine[2].u_spine.table_data[0]``, 52.8 um from
       ``spare_staging_0`` (+572.8 ps to +331.8 ps in a what-if). None of
       the 257 top registers west of x = 60 um, the input buffer and the
       spine registers of partitions 0 and 2 among them, has a group within
       28 um, while ``spare_staging_0`` stands 3.2 um from
       ``spare_splitter_0``.
     - gap
     - Section 6.3 states that the 30 and 60 um bounds are placement
       bounds above the measured reach, not timing limits, gives the
       detour cost, and lists the west end of the spine as a gap.
       ``spare_staging_0`` was not moved, because that needs the top laid
       out and signed off again.
     - Open for the move. The reach rule of the spare check on the routed
       top holds every register within 60 um (52.8 um, spare-signoff).
   * - S3
     - The register file's four groups hold the only four fabric flops of
       the design, one a group and 6.8 to 14.3 um apart along the channel.
       Every fabric register lies within 7.0 um of one, and two of them
       joined as a synchronizer hold at FF with +23.8 ps in a what-if. The
       status reset change took four fabric flops, so a change of its size
       uses them all, and the plan gives no way to a fifth or to a fabric
       flop outside the register file. The core flop beside each fabric flop
       could be moved onto the fabric leaf net in metal, at a skew that no
       run has measured (the fabric tree's skew is 7.0 ps, 3.9 ps in 1.3).
     - gap
     - Section 6.3 lists the four fabric flops as a limit, and the metal
       move of a register group's core flop onto the fabric leaf as
       unmeasured.
     - Open: no run has timed a moved flop.
   * - S4
     - Five partition groups stand in the lane columns between the tables'
       pin strips (``spare_lane0_1``, ``spare_wordfetch_1``,
       ``spare_wordfetch_2``, ``spare_lane2_1``, ``spare_lane2_2``), each
       taking 3.73 of the 6.97 um there, and three of them were moved there
       out of the upper bus band. ``spare_wordfetch_1`` stands 6.3 um above
       the 1.3 tightest spot of the global route (44.5, 58.1 um, 116%) and
       ``spare_wordfetch_2`` 1.7 um above the spare base's (77.5, 62.7 um,
       113%). Counted in the routed databases, cells fill 88.9 to 90.4% of
       these columns in 1.3 and 90.5 to 92.2% with spares, and between 60
       and 72 um in lanes 1 and 2 they fill 96.0% and 96.4% (1.3 94.0% and
       95.0%). The route stayed without overflow with 1.0% of the die over
       100%, and the plan does not weigh density at all.
     - gap
     - Section 3.2 gives the density in the lane columns and accepts it,
       because the tightest spot fell from 116% to 113% and the partition
       routed without violation. The groups were not moved.
     - Passed: the partition's global and detailed route (spare-plan-2)
       and its sign-off (spare-signoff).
   * - S5
     - No group stands in the rows beside the staging memories. The
       nearest, ``spare_staging_0``, is about 17 um east of the second
       memory. The top's tightest spot moved from over that memory (123%) to
       (159.6, 109.4) um beside realign FIFO 0, at 124% and about 5 um east
       of ``spare_splitter_2``, with 2.0% of the die over 100% (1.3 2.1%).
       Routed setup at SS rose from +14.3 to +34.1 ps in the flow's report.
     - note
     - Section 3.2 notes the missing group beside the staging memories
       and the spot beside realign FIFO 0. The congestion maps were not
       compared.
     - Passed: the top's global route without overflow (spare-plan-2) and
       the top's sign-off (spare-signoff). Open: the map comparison.
   * - S6
     - Section 7 gives no figure, and the plan does not say what the spares
       cost. In the partition's sign-off, setup at SS fell from +41.9 to
       +27.9 ps (now cycle B of lane 1), hold at FF from +13.8 to +8.1 ps,
       insertion delay at SS rose from 223.6 to 248.0 ps and clock power
       from 2.53 to 2.68 mW. The two layouts already differ before any group
       is inserted, because the spare base copies the partition's pins and
       skips the io stage's placement (85,096.10 against 85,096.06 um of
       HPWL at placement iteration 20). At the top the clock stage's hold
       repair inserted 2,092 buffers against 1,620. None of these changes
       can therefore be laid on the spares alone.
     - gap
     - A control of both levels was laid out on the spare base's path
       with ``SPARES`` at 0 (spare-control). The partition routed at
       +16.4 ps setup and +6.5 ps hold against +26.8 and +9.3 ps with
       spares, so the loss against 1.3 comes from the copied pins and the
       placement, not from the spares. Section 7 and the run record give
       the figures.
     - Passed: spare-control and spare-signoff, in the run record.
   * - S7
     - Hold repair left the spares alone. In the routed databases all 108
       and 72 tie nets are dont_touch and every spare flop is still SDFHx1
       RVT, and the spare check finds all 864 and 576 spare inputs on spare
       ties. The resizer named 90 of the partition's spare ties (RSZ-9918)
       and kept off them because of dont_touch, and the ties' constant pins
       are not hold endpoints. Hold at FF still fell, from +14.23 to
       +9.34 ps in the flow and from +13.8 to +8.1 ps in sign-off, on a
       table write (``u_ports.table_data_q[6]`` into ``wd_in[6]`` of lane
       3's even table) with no spare on it. Both layouts left the clock
       stage near +15.0 ps, and the spare base lost more in routing
       (+10.25 ps after the global route's repair, 1.3 +13.23 ps). Two spare
       flops joined directly hold at FF with +21.5 to +25.3 ps in a what-if,
       so a change's new paths are not at risk.
     - note
     - Traced with the control of S6: without spares the same path kept
       +6.5 ps of hold after routing in the flow, less than the spare
       base's +9.3 ps, so the spares are not the cause. The repair margin
       was not changed.
     - Passed: hold at FF in the spare base's sign-off of both levels
       (spare-signoff).
   * - S8
     - Section 4.2 speaks of the four-state run of the netlist, but
       ``make check-xsim`` simulates the RTL, and the spare base's run of it
       reads the same sources as the derivative's. No four-state run sees a
       spare cell.
     - error
     - Section 4.2 now says that the four-state run simulates the RTL,
       which has no spares, and that sign-off's gate-level runs of the
       final netlist see the spare flops load 0.
     - Passed: gatesim in the sign-off of both spare levels
       (spare-signoff).
   * - S9
     - Section 4.2 gives the spare flops' D, SE and SI as constrained
       endpoints. The partition's sign-off timed 21,826 endpoints in 1.3 and
       in the spare base alike, so the 108 pins on tie cells are constants
       and not timed. The sign-off sees the spare flops by their clock pins
       only (5,022 and 5,058 pins in the tree, slew over 5,049 register
       pins).
     - error
     - Section 4.2 now says that timing sees the spare flops by their
       clock pins only, that D, SE and SI are constants and not timed,
       and that a pin cut from its tie is first timed in the change's
       sign-off.
     - Passed: constrained in the sign-off of both spare levels
       (spare-signoff).
   * - S10
     - The spare base is no longer full scan, because 168 flops stand on no
       chain and cannot be tested until a change uses them. The scan
       tracer's ``--spares`` and the floorplan check's scan rule exempt
       flops by name. After a change, a used spare flop spliced into its
       chain (section 8, step 3) fails the tracer, which rejects any
       spare-named flop on a chain, and a used flop left off its chain
       passes.
     - gap
     - The scan tracer now lets a spare flop off the chains only while
       its D, SE and SI sit on tie-low cells, and a spare flop on a chain
       is counted like any other. Section 4.2 restates the full-scan
       claim for the spare base.
     - Passed: ``make check-scan`` on the spare base (168 unused spare
       flops off the chains), and a failing run on a netlist copy with
       one spare flop's D on a functional net (run record, section 4).
   * - S11
     - The finish stage deletes the placement blockages before fill, so the
       routed DEF holds no pin strips. ``spare_lane0_1`` moved 3.7 um west
       into lane 0's strip in a scratch copy fails the places rule on
       ``place.def`` (17 faults) and passes on ``final.def``, whose message
       still names the strips. A spare cell swapped to LVT passes as well,
       because the inventory drops the threshold suffix. The self-test
       plants faults for inventory and outputs only, so ties, clocks and
       places have not been seen to fail.
     - note
     - The inventory takes the threshold flavour as part of the type. The
       self-test plants six faults, one or more for each rule but reach,
       which failed in spare-first-place. The pin strips are held on the
       placed DEF, where CI runs the check; the routed check does not see
       them.
     - Passed: ``make spare-check-selftest``, six of six faults caught.
   * - S12
     - Equivalence proves 5,017 registers in 1.3 and in the spare base alike
       and passes over the 36 spare flops without a word, and LVS compares
       the GDS with the same database. Neither can tell a broken spare from
       a sound one, as planned. After a change, a used flop keeps its spare
       name (``spare_registers_0_sdfhx1_0``) while the RTL names a new
       register, and the plan does not say how the change's equivalence
       pairs the two.
     - gap
     - Section 8 says that a used spare flop is renamed to the new
       register's name in the database, so that equivalence and the rtl
       check pair them.
     - Open: the first change, of release 1.5, uses no spare flop
       (table-bits-signoff).
   * - S13
     - No change has been made on the spare base. Section 8 rests on cutting
       ties, joining pins and routing the changed nets in metal with every
       cell held, and on a sign-off with ``cells_added`` and
       ``cells_moved`` at 0, and none of these steps has run.
     - gap
     - The table bit count change of release 1.5 ran the steps of section
       8 on the routed spare base top: 21 cells joined, 13 ties cut, 63
       nets routed again in metal, every cell held.
     - Passed: its sign-off with ``cells_added``, ``cells_moved``,
       ``cells_removed`` and ``cells_resized`` at 0, ``base_layers`` kept
       and V5 to V9 held (table-bits-signoff), and again in the clean
       release run of 068b49d with ``--release`` (table-bits-release).
   * - S14
     - The protection of section 5 is held only in the layout database. A
       DEF does not carry dont_touch, and ``make spare-handoff`` passes GDS,
       LEF, Verilog, SDC, Liberty and SPEF but no database, so a flow that
       starts from the hand-off sees spare gates and tie nets that repair
       may take.
     - gap
     - Section 8 says that a change starting from anything but the routed
       database sets dont_touch again on every spare gate, tie cell and
       tie net before any repair.
     - Open: the first change started from the routed database, where the
       protection holds, so this case has not run (table-bits-layout).
   * - S15
     - The repairs of placement, the clock stage and routing warn that 90 of
       the partition's 108 spare ties and 60 of the top's 72 hold too many
       pins or too much wire (RSZ-9918). The plan puts eight inputs on a tie
       without a reason or the limit that the warning applies.
     - note
     - Section 2.2 gives the reason for eight inputs a tie and records
       RSZ-9918 as accepted, because the nets are constant and
       dont_touch.
     - Passed: electrical in the sign-off of both spare levels
       (spare-signoff).


Table Bit Count Change
======================

The rows below were found by review of the WDEC Table Bit Count Change
plan (1.5) against the change's layout, its logs and the patched RTL and
testbench, before its sign-off had finished. Sections are those of that
plan. The reviewer checked the over-9 logic of section 3 for all 256 pairs
of bit counts and found it exact, and found the table kind nets, the 63
rerouted nets, the 13 cut ties and the unchanged component placement as
the plan states.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The change's route did not keep the clock's double spacing at 33
       places beside held clock wires (router warnings DRT-9933 and
       DRT-9801, the first on ``_06939_``, the gated clock of a word queue
       entry 7 um from ``spare_splitter_1``). The base's own check finds
       none. The flow extracts no coupling, so neither the timing nor the
       skew report sees it, and section 7 said that no neighbour moves.
     - fault
     - The 35 nets routed anew are routed a second time from scratch with
       the clock's rule and M5 as the top layer, with every other net held,
       which leaves 14 places. Giving the 28 branch nets the rule as well
       made the route fail with 857 violations, routing them first left 18
       places, and a route with the rule in one pass used M6 and M7.
       Section 7 gives the count.
     - Open: 14 places in the change's layout log (table-bits-layout). The
       sign-off's timing and skew (table-bits-signoff) do not model the
       coupling.
   * - T2
     - 16 of the 24 beat bit nets are also scan links (the head flop's QN
       drives the next flop's SI), and each gained a branch of up to
       40 um. Section 5 gave functional timing only.
     - gap
     - Section 5 states that the hold slack through these nets in shift
       mode equals the functional one (at least +31.5 ps at FF) and that
       shift setup stays above 9 ns.
     - Passed: timing sessions in both modes on both layouts
       (table-bits-layout), the flat check's FF shift hold (+5.3 ps, the
       base's path) and the scan check.
   * - T3
     - The script cleared dont_touch on the 21 cells and set it again only
       on the tie nets, so a later repair on the changed database could
       resize or buffer them.
     - gap
     - The script sets dont_touch again on the used cells. In the changed
       database all 300 spare gates and tie cells and all 72 tie nets are
       dont_touch (section 8).
     - Passed: a layout session on the changed database
       (table-bits-layout).
   * - T4
     - The plan did not say what the three groups keep, and they are the
       only ones within 60 um of the input buffer's head register. The
       spare check's reach figure still counts them whole.
     - gap
     - Section 9 lists the cells left and the limit for a later change
       near the input buffer.
     - Passed: the spare check on the changed top (527 unused inputs
       still tied).
   * - T5
     - Sections 5 and 9 named a run record that did not exist, and no
       sign-off figure backed the plan.
     - gap
     - The run record gives the first layout, the change of plan and the
       sign-off with its figures.
     - Run record ``runs/2026-12-25-table-bits-eco.rst``, with the
       release run in its section 6 (table-bits-release).
   * - T6
     - In drop mode, a beat with a bad table word before and after a
       restart header is refused, but the drop state has already followed
       the beat, so STATUS.DROPPING reads 0 and the dropped slot is not
       counted. The interface said nothing of this, and condition (c)
       behaves alike.
     - gap
     - The WDEC Interface, section 2.7, states it for every refused beat.
       The testbench reads STATUS.DROPPING at 0 with the error in every
       error round, and at 1 before the stream in six rounds that hold
       ENABLE at 0 through the flush or reset, beside DROPPED_WORDS.
     - Passed: the framing run of the patched testbench
       (table-bits-bench). Each new check was seen to fail on a planted
       expectation and on a splitter whose drop state does not follow a
       refused beat.
   * - T7
     - A beat with the header of tensor N + 1 and a bad table word 0 is
       refused whole while tensor N still decodes, so tensor N delivers all
       its words and no table was being loaded. The plan's wording did
       not cover this case.
     - note
     - Section 2 and the WDEC Interface, section 2.6, now say that the
       tensor whose table holds the bad word delivers nothing and earlier
       tensors are unaffected when the header shares the beat.
       Two testbench rounds put tensor N + 1's header and a bad table
       word 0 in one beat while tensor N decodes (slots 0 and 1, slots 2
       and 3), and check all 20 words of N, none of N + 1 and STATUS.BUSY
       at 0.
     - Passed: the framing run of the patched testbench
       (table-bits-bench), seen to fail when tensor N is expected to
       lose a word.
   * - T8
     - Section 3 counted 630 gates in 30 groups, but a top change can use
       only the top's 12 groups, with 228 gates and 24 flops.
     - note
     - Section 3 says 21 of the top's 228 spare gates in 3 of its 12
       groups.
     - Passed: the spare check's inventory (12 groups of 27 cells).
   * - T9
     - Section 4 gave straight distances to the base's cells only. The
       slot results run 58.2 to 68.4 um between groups, and the slot
       errors' detour is about 93 um routed, not 51 um.
     - note
     - Section 4 gives the routed lengths, and section 5 the detour cost
       from them (1.9 ps/um).
     - Passed: wire lengths from the changed database
       (table-bits-layout).
   * - T10
     - The plan did not say what release 1.5 hands off, and the release
       notes had no 1.5 entry.
     - gap
     - Section 10 lists the hand-off and the masks changed. The README
       gives the state of release 1.5 until it is released.
     - Passed: the mask comparison (table-bits-signoff) and the clean
       release run of 068b49d, which built build/handoff/spare_eco
       (table-bits-release). The WDEC Release Notes, section 6, give
       release 1.5.


Top Repairs
===========

Rows D1 to D3 are the function defects of release 1.5 that release 1.6
repairs, found at the top's ports. Rows V1 to V12 were found by review of
the repaired plan (WDEC Specification 3.3, 4.3, 7.2 and 7.3, WDEC Interface
2.5, 4.7, 5 and 7), working cases through the plan alone. Sections are
those of the WDEC Interface unless the Specification is named. The bench
runs are those of the patched testbench on the repaired RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Header n + 3 in slot 1, 2 or 3 of the beat that holds the last data
       words of tensor n, with both staging macros full: the beat waits
       whole for a macro that frees only once tensor n ends, which needs
       those words. No output word comes, and only a flush recovers.
     - fault
     - A beat with a header behind data or table words is taken in two
       parts, the words ahead first (Specification 3.3, section 2.5). The
       decision register keeps the second part's counts beside the first.
     - Passed: ``test=framing`` (header 3 in slots 1, 2 and 3, every word
       compared), which fails on the release 1.5 RTL.
   * - D2
     - After a fabric reset, the status transfer that waited through it was
       taken, up to the reset's length old. After a core reset, the
       configuration transfer that waited through it was taken with
       CONTROL from before a write made during the reset, so beats were
       taken with ENABLE 0 written, or ahead of a flush written.
     - fault
     - A request that is high when the receiving side's refill ends is
       acknowledged and taken as stale. The status side drops it; the core
       side takes only its flush request and keeps ENABLE at 0
       (Specification 7.3).
     - Passed: ``test=fabric_reset`` (status age after resets of 200 and
       16 cycles, CONTROL written 0 or 3 during core resets, 3 written
       1.5 ns before them), which fails on the release 1.5 RTL.
   * - D3
     - One transfer brings ENABLE 1 and a flush while the core-side ENABLE
       is 0: ENABLE opened ``s_axis_tready`` for three cycles before the
       flush reached the input buffer, and the flush discarded the restart
       header taken then.
     - fault
     - ENABLE is applied three core edges after the capture, when the
       flush holds the input buffer in reset (Specification 7.3).
     - Passed: ``test=core_reset`` (CONTROL written 3 about 4 ns before
       minimum core resets, and 3 after 0), which fails on the release 1.5
       RTL.
   * - V1
     - Both resets, one pin rising well after the other: the bounds on
       ENABLE and LINK counted from one pin were false.
     - fault
     - Each bound counts from the later reset, with the terms for the other
       pin given (section 5).
     - Partly: ``test=reset_min`` (both resets at minimum length, seeds 5
       and 6) and ``test=fabric_reset`` (both resets at each offset). No run
       measures the bounds themselves.
   * - V2
     - Section 4.7 claimed its 25 ns bounds after a reset of either side. A
       write of ENABLE 1 made during a long core reset is applied only after
       the reset ends.
     - fault
     - A write during a core reset is applied by the later of the 4.7 bound
       and the bound after the reset. The status age holds for reads with
       LINK 1 outside the reset view.
     - Passed: ``test=fabric_reset`` (writes during core resets, status age
       after fabric resets, 25.0 ns allowed).
   * - V3
     - Every new bound was rounded down, by up to 53 ps.
     - error
     - The bounds are given to two decimals and rounded up.
     - Reasoning only: sections 4.7 and 5.
   * - V4
     - Section 4.7 added a fabric cycle for the next request after the
       round trip, while the new bounds did not, so one set was wrong.
     - error
     - A pass is defined once, ending on the edge on which the receiving
       register reacts. The write latency is 19.75 ns (22.58 ns with ENABLE
       and a flush) and the status age 22.55 ns.
     - Reasoning only: section 4.7. The 25 ns limits are unchanged.
   * - V5
     - A fabric reset during a configuration transfer drops the request and
       changes the data on one edge, while the core's synchronizer still
       shows the request. The core can take the two bits from different
       values, and its data register can capture during the change. This
       stands since release 1.1 (row B1).
     - gap
     - The documents state that each bit is taken as it was or at its reset
       value, so a transfer still gives at most one flush. The capture
       while the data changes is not repaired, because the repair is
       limited to the three defects.
     - Open: a hold of the data for three core cycles after the request
       falls is not made. ``test=reset_sweep`` resets the fabric in each
       cycle of a transfer and passes, which a two-state simulation cannot
       show wrong.
   * - V6
     - ENABLE 1 and the input idle: software writes CONTROL 3 and restarts
       the DMA at once. The port takes the restart header before the flush
       reaches the input buffer, and the flush discards it.
     - gap
     - Section 4.3 states that the stream after a flush is offered only
       once FLUSH reads 0, when the flush holds the input buffer in reset.
     - Passed: every flush of the bench waits for FLUSH to read 0 before
       its stream (``test=framing``, ``test=reset_sweep``).
   * - V7
     - Drop mode said a beat is taken in one cycle, while the split rule
       split any beat with a header behind other words.
     - error
     - Words that drop mode discards do not start a split (section 2.5).
     - Passed: ``test=framing`` and ``test=core_reset``, in which restart
       headers stand in slots 1 to 3 behind dropped words (counted by a
       probe in a scratch copy, not kept).
   * - V8
     - The row of section 7 for ENABLE with a flush also matched a stale
       transfer, which applies no ENABLE.
     - note
     - The row names a transfer that is not stale.
     - Passed: ``test=fabric_reset`` (CONTROL 3 written during core resets).
   * - V9
     - The stale rule was worded as a request raised before the other
       side's refill, which is not what the side can see.
     - note
     - The rule is stated on the request that the synchronizer shows high
       when the refill ends (Specification 7.2 and 7.3, section 5).
     - Reasoning only.
   * - V10
     - The ENABLE bounds cannot be seen at the ports.
     - note
     - Section 5 gives when ``s_axis_tready`` rises after ENABLE.
     - Passed: ``test=fabric_reset`` and ``test=core_reset`` record the
       first edge of ``s_axis_tready`` after each reset.
   * - V11
     - Whether an empty slot ahead of a header starts a split.
     - note
     - Only data and table words do (Specification 3.3, section 2.5).
     - Passed: ``test=random +case=random_short +seed=3`` and
       ``test=framing``, in which headers stand in slots 1 to 3 behind
       empty slots only (counted by the same probe).
   * - V12
     - The chain from the capture to the input buffer's reset was not
       written down, and the three-cycle delay has no cycle to spare.
     - note
     - Specification 7.3 gives the chain, edge by edge.
     - Passed: ``test=core_reset`` (no beat taken ahead of the flush).


Partition Edge Spacing
======================

Rows P1 to P7 were found on a clean checkout of commit ca43dca, whose
layouts passed sign-off. Rows P1 and P4 were reported against it; the others
came up while they were repaired. The runs named are those of the run record
runs/2026-12-27-partition-edge-spacing.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - M3 line ends of the top 14 nm from the M3 pads of the via stacks on
       the partitions' edge rails, below the kit's 18 nm: one place in
       each of the 1.0, ECO'd, grade and spare tops, five in the repaired
       top. The partition abstract clipped its obstructions to the
       outline, while the partition's metal reaches 17 nm past it.
     - fault
     - The abstract keeps its obstructions past the outline, and its pin
       windows start at their outer edge (Specification 8.5). Every top is
       laid out again.
     - Passed: ``make check-spacing`` on every level in ``make signoff``
       (edge-spacing-release); it fails on the layouts of ca43dca at the
       places reported (edge-spacing-before).
   * - P2
     - The sign-off deck judges the 18 nm of M1 to M3 only where no edge of
       the pair is under 36 nm, and reads a sample of windows, so it passed
       those gaps.
     - gap
     - ``tests/spacing/check_spacing.py`` measures every gap below 18 nm on
       M1 to M3, between edges of any length, on the whole GDS of each
       level.
     - Passed: its self-test in CI (``make spacing-selftest``), which
       finds a 14 nm line-end gap and a 16 nm side gap and refuses a GDS
       without M1.
   * - P3
     - The status reset ECO took the core reset from a port buffer by the
       name that the layout gave it. In the top laid out again that name
       buffers ``s_axis_tdata[103]``, which then fed the core reset
       synchronizer (setup -105.6 ps on that path).
     - fault
     - The ECO takes the one input buffer of the ``core_rst_n`` port, as it
       already did for the address bits.
     - Passed: the ECO'd top's sign-off (rtl, equiv, slack) in
       edge-spacing-release; on the layout of ca43dca the ECO's DEF is
       byte-equal to before.
   * - P4
     - Without the RTL's tie of ``scan_out[18:16]``, every CI test passed:
       the bench is two-state and the proofs leave ``scan_out`` out.
     - gap
     - The four-state run checks ``scan_out`` for unknown bits on every
       core clock, and CI runs it on the release and repaired RTL.
     - Passed: CI steps xsim and repair_xsim; the change fails the run
       (1,586 unknown outputs), and ``wdec_top.toml`` plants it as a fault
       of that run.
   * - P5
     - Laid out again, the grade top's routed database missed setup at SS
       by 9.9 ps on extracted wires (sign-off -6.8 ps), on a port path
       padded by six hold buffers, while the repair before detailed routing
       had met it on global routes.
     - fault
     - The top flow's ``route_repair`` stage times the routed database on
       extracted wires and repairs it where an end misses.
     - Passed: the grade top's sign-off slack in edge-spacing-release.
   * - P6
     - The top's own metal reaches up to 23 nm past its south and north die
       edges (M5), while its handed-off abstract stops at the die edge, so a
       parent's router can come as close as the partition's did to the top.
     - gap
     - Repaired in release 1.8 (row A1).
     - Row A1.
   * - P7
     - The kit asks more than 18 nm where an edge is short (25, 27 and 31 nm
       in M1 to M3 rules S.2 to S.5), which the check does not measure. The
       router is not given these spacings. A probe of a literal reading,
       run once in a scratch folder and not kept, marked thousands of
       places in the repaired top of ca43dca (3,377 on M3 and 20,828 on M1
       for the 25 nm rule alone).
     - gap
     - None.
     - Open.


Abstract Metal
==============

Row A1 was reported against commit 7aee08d; rows A2 to A5 came up while it
was repaired. The runs named are those of the run record
runs/2026-12-27-abstract-metal.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 31 9 28 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - Every top's handed-off abstract stops at the die edge, while the
       top's metal reaches past its south and north edges (M1 and M2 9 nm,
       M3 17 nm, M4 12 nm, M5 up to 23 nm), so a parent's router can place
       a wire closer to that metal than the kit's spacing.
     - fault
     - ``top_lef.py`` keeps the obstructions' full extent, 23 nm past those
       edges, and starts each pin window at their outer edge
       (Specification 8.5).
     - ``make check-abstract`` on every level and hand-off copy in ``make
       signoff`` (abstract-metal-release); it fails on the build of
       release 1.7 (abstract-metal-before).
   * - A2
     - The pin windows of both abstracts leave the level's own metal inside
       them uncovered: in the release partition 108 pieces on M5 (the pin
       nets' wires past the pins' inner ends, pads that touch no pin, parts
       of the edge rails' via stacks), in the repaired top 282 pieces on M4
       and more on M5 in its windows. A probe found no M4 or M5 gap below 24 nm in
       the 1.0 and repaired tops of release 1.7.
     - fault
     - Both abstracts read the level's final GDS and draw the metal inside
       every opening as more of the pin it touches, or else as an
       obstruction. The partition abstract changes, so every top is laid
       out again.
     - As row A1; the self-test's window case.
   * - A3
     - The status reset ECO required ``write_pending`` ahead of ``rst_n`` in
       chain 18. The chains are stitched by location, and in the 1.0 top
       laid out again ``write_word[2]`` stands there, so the ECO stage
       stopped.
     - fault
     - The new registers follow whichever scan flip-flop drives the scan
       input of ``rst_n``; the stage stops if none does.
     - The ECO'd top's sign-off and ``make check-scan`` on it in
       abstract-metal-release.
   * - A4
     - With the partition's views stage after its GDS stage, a clean
       parallel build wrote the partition's shift constraints before the
       views folder existed (compact and spare partitions).
     - fault
     - The shift constraints stage follows the views stage.
     - The clean build of abstract-metal-release.
   * - A5
     - No sign-off check judges a block's hand-off abstract against its
       layout: the sign-off's ``lef`` check, whose items include all metal
       covered, is one of the drawn kinds' checks (cells, analog).
     - gap
     - ``tests/abstract/check_abstract.py`` compares each abstract's
       obstructions and pins with the GDS metal, layer by layer.
     - Its self-test in CI (``make abstract-selftest``): a clean case
       passes; metal 9 nm (M1) and 17 nm (M3) past a clipped edge and a
       wire in a pin window are found at their places; a ``POLYGON`` and
       a missing GDS are refused.
   * - A6
     - In the compact top laid out again, the memory clock hookup took
       ``u_partition_1``'s clock feed as the leaf nearest realign FIFO 2,
       since every register clock pin, a partition's included, gave a
       leaf. That feed stands near the root, so the FIFO's clocks came
       172.8 ps ahead of the register mean at SS.
     - fault
     - Partition clock pins give no leaf. FIFO 2 lands at +34.4 ps; the
       other tops' layouts are byte-equal.
     - The compact top's sign-off (clocks, slack) in abstract-metal-release
       and the memory arrivals that its clock tree stage prints.
