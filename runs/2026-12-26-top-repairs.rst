=====================================
Run Record: Top Repairs (Release 1.6)
=====================================

Release 1.6 repairs three function defects that release 1.5 shows at the
top's ports. The repairs are one patch, ``eco/top_repairs.patch``, applied
after the status reset and table bit count patches to a copy of the
sources, and the top is laid out again on the spare base partition
(``make repair``). The partition does not change. Runs were made with four
threads, the simulator for the first rounds and the sign-off's own bench
for the rest.

1 Defects and Repairs
=====================

**Header behind the last data words (D1).** In ``wdec_splitter`` a beat was
taken only when every slot fitted, and ``take`` included the header's need
for a free staging macro. With header n + 3 in the beat that ends tensor
n's data words and both macros full, the beat waited for a macro that frees
only when tensor n ends, which needs the words in that beat. The splitter
now keeps a second set of counts, ranks and credit needs in the decision
stage. A beat with a header behind data or table words loads the words
ahead of the header as its first part and takes them in one cycle when they
fit, then takes the header with the words after it. Framing is still
checked on the whole beat, so an offending beat is refused whole. Credits,
the partition queues and the table-word queue never depend on an earlier
word of the same beat (Specification 3.3), so the header is the only place
where the cause can occur.

**Stale transfers after a reset of one domain (D2).** ``wdec_handshake_receive``
acknowledged and captured a request that was already high when its refill
ended. The other side had raised it before or during the reset and fixed
its data then. The receiver now tracks whether it has seen the request low
since its reset. A request that is high when the refill ends is
acknowledged, so that the requester goes on, but flagged as a stale
capture. The register file drops a stale status transfer. The core side
takes only the flush request of a stale configuration transfer, because a
flush request stays pending until the core takes it, and leaves ENABLE at 0
until the next transfer. The requester's side is unchanged, so a stale
acknowledge still completes no new transfer (review row C5).

**ENABLE ahead of a flush (D3).** ``wdec_core_control`` set ``enable`` on the
capture edge, and the flush reached the input buffer four edges later, so
``s_axis_tready`` was 1 for three cycles in between. When a transfer that is
not stale brings ENABLE 1 and a flush while ENABLE is 0, ENABLE is now
applied three edges after the capture. The buffer is then in reset, and
``s_axis_tready`` stays low until the flush ends.

2 Testbench Rounds
==================

The rounds were written from the defect descriptions and the specification
by someone other than the RTL's author, in the patched copy of the
testbench. The sign-off allows twelve bench runs, and release 1.5 has
twelve, so the first layout's sign-off failed its design check with
``fail bench/runs: 15 runs (at most 12)``. The rounds now follow the
framing, core_reset and fabric_reset runs, as the table bit count rounds
did, and also run alone as ``+test=header_after_data``, ``flush_enable``
and ``stale_transfer``.

On the release 1.5 RTL each of the three runs fails. Lines from the
simulator:

.. code-block:: text

   FAIL: header 3 in slot 1 behind the last data words of tensor 0: 0 of 8
     words out and none for 2000 cycles, 204 of 290 beats taken,
     s_axis_tready 0, STATUS 0x124
   FAIL: CONTROL written 3 at 4.3 ns before a core reset of 16 cycles: 3 beats
     taken before a flush, which holds s_axis_tready low from core edge 12
   FAIL: fabric reset of 200 cycles: OUTPUT_WORDS reads 415 on read 11, the
     count of at least 396.6 ns before, 25.0 ns allowed
   FAIL: fabric reset of 16 cycles: OUTPUT_WORDS reads 765 on read 11, the
     count of at least 56.6 ns before, 25.0 ns allowed
   FAIL: CONTROL written 0 at 29.3 ns into a core reset of 58 cycles:
     s_axis_tready 1 for 8 cycles from core edge 9 after the reset, 8 beats
     taken

Run alone, the three rounds failed on the release 1.5 RTL and passed on
the repaired RTL for every seed from 1 to 12 in the simulator. The
sign-off's bench simulator, run once on each, gave the same failure lines. The streams of the header rounds are built
inside the testbench from four tensors of random_short, which the
testbench splits by running the decode step on each substream, so no new
case file was needed. A first version of the rounds in the testbench's main
process took the bench's C++ build past 40 minutes. The rounds now run in a
process of their own through one task body, and the build takes about the
same time as release 1.5's.

On the repaired RTL all twelve runs pass, in the simulator and in the
sign-off's bench. The bench's runs took 45.5 s together in the recording
run, 20.2 s of it the edge run, against 44 s for release 1.5.

3 Review
========

A reviewer who worked only from the requirements and the changed plan
found twelve faults, rows V1 to V12 of the design review. Nine were fixed in
the documents: the bounds after both resets, the bounds after one reset,
rounding, one definition of a pass through a synchronizer, the host rule
after a flush, drop mode against the split rule, and four wording points.
V5, a core capture while a fabric reset changes the configuration data,
stands since release 1.1 and stays open. A probe in a scratch copy of the
splitter, not kept, counted restart headers behind dropped words in the
framing and core_reset runs and headers behind empty slots only in the
random_short and framing runs.

4 Layout
========

``make repair`` builds the spare base partition and the compact top's pins
as for release 1.4, then lays out the top from the repaired RTL with the
spare base's settings. The top synthesizes to 23,314 cells, 6,396 of them
registers, against 22,413 and 6,255 for the release 1.5 RTL (+901 and
+141), and 5,963.8 um² against 5,868.1 um². The spare groups are placed
again, every register within 44.2 um of one.

The table gives the flow's own figures of the routed top, against the
compact top built in the same session.

==========================  ==============  ==============
Figure                      Compact top     Repaired top
==========================  ==============  ==============
Setup, flow timing at SS    +14.32 ps       +27.64 ps
Hold, flow timing at FF     +11.15 ps       +9.35 ps
Router violations           0               0
==========================  ==============  ==============

5 Sign-off
==========

The first sign-off of the layout failed its design check on the number of
bench runs, with every other check passing. After the rounds were folded
into the existing runs, a recording run (``signoff run
signoff/wdec_top_repair.toml --record``) on the same layout, at commit
d0dcbd8, gave SIGNOFF PASS with 30 checks passed and the record written in
``runs/signoff.csv``, in about 22 minutes. The
configuration includes the compact derivative's limits and bumps, and its
frozen table holds the pins, pin order and outline of the release 1.4 top.

=====================================  ==================================
Figure                                 Repaired top
=====================================  ==================================
Setup at SS, functional                +39.5 ps
Hold at FF                             +9.5 ps
Static drop at virus power             1.09% worst rail
Power at the virus load                137.0 mW in all
Mutants                                29 of 30, control 19 of 20
Cells at the top (sign-off count)      23,304
=====================================  ==================================

The own checks on the repaired top passed: scan shift through 19 chains
and 26,448 flops, the four-state run of the patched RTL, SLVT 0.0%, flat
timing over 26,658 registers (SS +26.8 ps, FF hold +9.4 ps, FF shift hold
+7.8 ps, skew 32.8 ps at SS and 33.1 ps at FF), the spare check on both
routed levels, and drop by instance at 1.25 times the virus power (worst
1.702%, ``u_partition_1``, VDD).

The mutant survivors are 18, a carry of the 32-bit output counter that
needs about 268 million words, and 91 in the control draw, the flush
counter's reset value, as in release 1.5 under other numbers.

6 Release Run
=============

``make signoff`` ran from a clean clone of 1264f68, with ``build/`` an empty
folder under /var/cache, four threads and at most two sign-off runs at a
time. A CI dry run in another fresh clone ran beside its build (27 of 27 in
703 s).

- It built all ten levels in about 23 minutes. The repaired top's final DEF
  is byte-equal to the layout of the recording run, and so are the seven
  other final DEFs that the working build of this session held (releases
  1.0, 1.1, 1.3 and 1.4). The grade's two were not compared.
- All 47 steps passed and the tally exited 0. The whole make took
  9,602 s. Every configuration gave SIGNOFF PASS with its record check
  equal, ``wdec_top_repair`` with 31 checks (record 24 of 24).
- Every own check passed on all six tops. The repaired top's own checks
  gave the figures of the recording run. The drop maps of the repaired top
  were drawn again from this run in a clean checkout of 1264f68 and
  committed.

``signoff run signoff/wdec_top_repair.toml --release`` ran in the same
checkout with its own ``--out``, started beside the make's two slots after
the make's own run of the repaired top had begun. Its processes had the
highest out-of-memory score, so that they and not a step of the make would
be stopped if memory ran out; up to 35 GB of 47 were in use. It passed with
31 checks in 2,672 s.

7 Not Run or Open
=================

- Row V5 is open: no run shows a capture while the data changes, since the
  simulation is two-state at that point.
- The bounds of Interface 5 after both resets are derived and not measured
  by any run.
- The bench takes 45.5 s, over the 40 s that the sign-off notes as slow.
- Whether the release 1.5 RTL fails a reset round depends on the phase of
  the configuration transfer, which the ports cannot show, so the seed is
  the only lever. Rounds with FLUSH written 1.5 ns before a 19-cycle reset
  always took the path of D3 (three beats ahead of the flush) on the 1.5
  RTL, never the stale ENABLE path. Every seed still fails through cases B
  and C and the rounds without a reset.
- The flush-before-beat check looks 150 cycles after each reset or write,
  and a flush that never runs is seen only through CONTROL and the lost
  stream. The status age is a lower bound taken from the times of words at
  the port, on OUTPUT_WORDS alone, with about 5 ns of margin on the
  repaired RTL (oldest reads 19.9 and 20.2 ns).
- The stall limit of the header rounds is 2,000 cycles without progress,
  against the 30,000 of the defect's description. The longest pause in a
  passing stream is about 300 cycles.
- Two random draws of the stale transfer rounds stand in one argument list,
  whose order of evaluation the language leaves open, so the simulators can
  draw different reset lengths for one seed. Both pass. The file of the
  release keeps it.
