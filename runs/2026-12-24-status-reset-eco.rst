=======================================
Status Reset ECO on the Release 1.0 Top
=======================================

The ECO of the WDEC Status Reset ECO document was made on the routed and
filled top of release 1.0 (commit d9597b1, ``build/wdec_top/final.odb``) by
``make eco``. The 1.0 databases of both levels were not rebuilt, since
``make`` found every 1.0 stage's inputs unchanged. The plan was reviewed
before the RTL patch was written, and the ten findings are rows E1 to E10
of the WDEC Design Review.

What changed
============

The patch ``eco/status_reset.patch`` changes ``wdec_registers`` and
``wdec_top`` (the register file takes ``core_rst_n``), the testbench and the
four-state testbench. The layout script ``flow/wdec_top_eco/eco.tcl`` adds
the logic by hand, gate by gate, and equiv proves it equal to the synthesis
of the patched RTL. The stage took 16 s at 4 threads, and the router ended
with 0 violations after three passes over the touched nets only.

The layout figures of the stage and of the ECO's sign-off are listed below.

==================================  =========  ===========================================
Figure                              Value      Note
==================================  =========  ===========================================
cells added                         62         4 flip-flops, 1 clock leaf buffer, 1 input
                                               buffer, 56 gates
cells moved, removed, resized       0, 0, 0    sign-off frozen and goals
fill cells displaced                76         of 1,480 taken out of the window, the rest
                                               restored under their names
new fill cells                      71         ``ECO_FILLER_*``
nets whose pins changed             114        wires deleted and routed again
nets rerouted (sign-off)            120        the 114 and 6 neighbours the router touched
==================================  =========  ===========================================

The goals were set before the sign-off ran: cells moved 0, cells added at
most 64 (the 62 planned and two spare), nets rerouted at most 120 (the 114
and a few neighbours). Every start cell stays in place, the frozen table's
pins, pin order, outline and placement items report 0 changes.

Timing and drop before and after
================================

The 1.0 figures are those of the closing sign-off of release 1.0. The ECO
figures come from the ECO's sign-off run without the function and deck
groups (``--only logic,layout,timing,project``, commit b8465db layout) and
from ``make check-flat`` on the ECO's netlist and parasitics.

============================================  ==================  ==================
Figure                                        Release 1.0 top     ECO'd top
============================================  ==================  ==================
setup slack, worst mode and corner            +46.6 ps            +46.9 ps
hold slack at FF                              +9.4 ps             +9.4 ps
static drop at virus power, worst rail        1.04%               1.04%
power at the virus load                       137.52 mW           137.52 mW
flat setup SS, functional                     +23.6 ps            +23.6 ps
flat hold FF, functional                      +10.3 ps            +10.3 ps
flat hold FF, scan shift                      +7.2 ps             +6.4 ps
registers timed flat                          26,345              26,349
core clock skew, SS and FF                    29.8, 31.3 ps       29.8, 31.3 ps
scan shift, 19 chains                         26,303 flops        26,307 flops
============================================  ==================  ==================

The four new registers sit on a leaf buffer of their own. A first trial put
them on the leaf of ``write_pending``, which then carried seven loads; that
leaf's later arrival cut the hold slack from ``ahb_hwrite`` to
``write_pending`` from +10.3 to +9.0 ps at FF in the flow's own report. The
own leaf kept it at +10.3 ps. Its input is the parent net of
``write_pending``'s leaf, and in flat timing the scan-shift hold at FF on the
same port path (``ahb_hwrite`` to ``write_pending``) fell from +7.2 to
+6.4 ps. It stays positive, and is the smallest hold margin of the ECO'd top.

Whole sign-off
==============

``signoff run signoff/wdec_top_eco.toml --record`` on the layout of commit
4bc48ba gave SIGNOFF PASS with 30 checks passed (antenna, rebuilt and faults
not applicable, record written to ``runs/signoff.csv``). From its report:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed   (29 of 30, control 19 of 20)
   PASS  goals        5 of 5 items passed   (cells_added 62, cells_moved 0, nets_rerouted 120)
   SIGNOFF PASS wdec_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make ir-instances`` on this run and the partition's 1.0 run passes, worst
``u_partition_0`` VDD at 1.546% of 3.0%, the same as in release 1.0. The
DRC deck ran on sampled windows, as for release 1.0.

Tests
=====

All twelve bench runs pass on the patched RTL with the patched testbench
(``signoff run signoff/wdec_top_eco.toml --only lock,design,bench``). The
status reset checks run at the start of ``test=fabric_reset``, since the
bench may have twelve runs at most. Scan shift through all 19 chains, the
four-state run with the patched testbench and the SLVT share pass on the
ECO'd top.

The patched testbench on the 1.0 RTL
------------------------------------

To see the new checks fail once, the patched testbench was run on the
release 1.0 RTL: ``make eco-source`` in a scratch checkout of commit
d2566af, then the two 1.0 files ``rtl/wdec_registers.sv`` and
``rtl/wdec_top.sv`` copied over the patched ones, then
``signoff run signoff/wdec_top_eco.toml --only lock,design,bench``. The
bench failed five of its twelve runs, each on a status reset check, and
passed the other seven:

.. code-block:: text

   FAIL  bench        11 of 16 items passed, 138 s
     run/test=core_reset: BENCH FAIL (5 errors)
     run/test=fabric_reset: BENCH FAIL (3656 errors)
     run/test=reset_min,seed=5: BENCH FAIL (6 errors)
     run/test=reset_min,seed=6: BENCH FAIL (6 errors)
     run/test=reset_sweep: BENCH FAIL (164 errors)

The first failure of ``test=fabric_reset`` is the read in the first cycle
the reset view is due: ``idle, core reset at offset 0, STATUS: STATUS taken
on fabric edge 5 after core_rst_n fell (0 after it rose) reads 0x00000102``
against the model's reset data with CORE_RESET 1. In ``test=core_reset``
the 1.0 design reads ``0x00000100`` in the first fabric cycle after a core
reset where ``0x00000300`` (LINK and CORE_RESET) is expected.

Release 1.1 from a clean checkout
=================================

Release 1.1 is commit d2566af. On a fresh clone of it, with ``build/`` a
link to an empty folder, ``make signoff`` built the partition, the 1.0 top
and the ECO from the committed files (every stage ran; the ECO's synthesis
26 s, layout 10 s, GDS 13 s, views 25 s), ran the three sign-offs and then
the own checks on both tops. It took 83 minutes at 4 threads and ended
``14 passed, 0 failed``:

.. code-block:: text

   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS wdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   PASS check-scan wdec_top: 19 chains, 26307 flops shifted in build/wdec_top_eco/final.v build/wdec_partition/final.v
   PASS check-xsim wdec_top: 1657 core and 834 fabric cycles checked, 14 reads, 144 of 144 words and 3 tensors taken
   PASS check-slvt all levels: 0.0% SLVT (0 of 133270 cells, limit 25%)
   PASS flat SS/func setup: worst slack 23.6 ps
   PASS flat FF/func hold: worst slack 10.3 ps
   PASS flat FF/shift hold: worst slack 6.4 ps
   PASS flat FF/func registers: 26349 of 26349 registers timed
   PASS flat SS/func skew: 29.8 ps over 26140 registers
   PASS ir-instances: 10 of 10 within 3.0% at 1.25 times the run's power, worst u_partition_0 VDD 1.546%

The lines above are from the ECO'd top; the same checks on the 1.0 top
passed with the figures of release 1.0. The ECO's sign-off now passes 31
checks where the run of commit 4bc48ba passed 30: that run wrote the
record (``--record``, record not applicable), and this one compared
against it (24 of 24 items). Its figures are those of the record row: setup +46.9 ps, hold
+9.4 ps at FF, drop 0.96% VDD and 1.04% VSS, mutants 29 of 30 (control 19
of 20), coverage 99.2% of lines and 99.3% of branches, frozen pins, pin
order, outline and placement 0 changes each, cells added 62, moved 0,
removed 0, resized 0, nets rerouted 120.

Then, in the same checkout and each with its own ``--out``:

.. code-block:: text

   signoff run signoff/wdec_partition.toml --release
   SIGNOFF PASS wdec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/wdec_top_eco.toml --release
   SIGNOFF PASS wdec_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff run signoff/wdec_top.toml --release
   SIGNOFF PASS wdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drop maps in ``doc/images/ir_*.png`` were drawn by this ``make
signoff`` and name commit d2566af. ``signoff/pending`` is empty at that
commit.

What was not checked
====================

- The DRC deck ran on sampled windows, as for release 1.0; the other
  windows were not checked.
- A bench read in the data phase of a STATUS write is not among the listed
  checks (review row E3).
- The mixed snapshot of review row E8 depends on analog capture timing,
  which the simulator does not model.
