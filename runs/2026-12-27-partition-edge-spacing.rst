===================================================
Run Record: Partition Edge Spacing (Release 1.7)
===================================================

Every top of releases 1.0 to 1.6, as built at commit ca43dca, holds M3
gaps below the kit's 18 nm beside the partitions. The sign-off's DRC passed
them. Release 1.7 lays every top out again with a partition abstract that
covers the partition's metal past its outline, repairs the grade top's
routed timing, and adds a check that measures these gaps over the whole die.
The RTL, the partitions' layouts, the pins, the outlines and the bumps do
not change. Runs were made with four threads.

1 The Gaps
==========

A first ``make`` of ca43dca in an empty build folder built all ten levels.
A scratch KLayout script that reports every pair of M1, M2 or M3 edges
closer than 18 nm, of any length, over each final GDS, found M3 gaps of
14 nm in five tops and none in the compact top or any partition. The
check of section 3 later found the same places on a second clean build of
ca43dca (edge-spacing-before):

==================  =================================================================
Top                 M3 places, um (gap 14.0 nm each)
==================  =================================================================
wdec_top            (222.165, 138.216)
wdec_top_eco        (222.165, 138.216)
wdec_top_1200       (196.785, 88.584)
wdec_top_spare      (187.821, 79.944)
wdec_top_repair     (113.913, 131.736), (182.313, 79.944), (182.385, 79.944),
                    (184.981, 79.944), (185.049, 79.944)
==================  =================================================================

Each place is on a partition's port edge. The partition's supply rails
straddle its outline, and at each crossing with an M5 strap a via stack
stands on the rail; its M3 pad reaches 17 nm past the outline. A top wire
on M3 ends in a VIA23 pad 14 nm beyond that, a line end against the pad's
long edge.

**Cause.** The router's abstract of the partition, written with
``-bloat_occupied_layers``, covers the bounding box of the partition's
metal, 17 nm past the outline on the port edge and the opposite edge. The
project's ``abstract.py`` clipped every obstruction to the outline before
opening windows over the pins, so the top's router saw free space in that
strip and kept 18 nm from the outline, not from the metal. Measured on the
partitions' GDS, the metal past the outline is 9 nm on M1 and M2, 17 nm on
M3 and 12 nm on M4 and M5, on both edges, and none on the side edges.

**Why the sign-off passed them.** Its deck judges M3.S.1 (18 nm) only
where no edge of the pair is shorter than 36 nm, and M3.S.2 (25 nm, one
edge over 36 nm) only where no edge over 36 nm takes part; a gap between a
line end and a long edge falls under neither. M1 and M2 have the same form.
The deck also reads a sample of windows on a large die.

2 Repairs
=========

**Abstract.** ``flow/wdec_partition/abstract.py`` keeps each obstruction
with its full extent and starts each M5 pin window at the obstructions'
outer edge (-0.017 um). The partitions' layouts are unchanged; their
abstracts differ only in those rectangles. Every top reads the abstract
from the floorplan on, so global placement changed in every top, and every
top came out a different layout.

**ECO script.** In the 1.0 top laid out again, the ECO'd top failed setup
by 105.6 ps from ``s_axis_tdata[103]`` into the core reset synchronizer
(a timing-only sign-off, not kept). ``flow/wdec_top_eco/eco.tcl`` took the
core reset from the output of ``input21750``, a name that the layout gives
its port buffers in the order that it inserts them; in the new layout that
cell buffers ``s_axis_tdata[103]``. The script now takes the one input
buffer of the ``core_rst_n`` port, as it did for the address bits. Run on
the layout of ca43dca, the changed script gives a byte-equal DEF.

**Routed timing.** Timing-only sign-offs of the six new tops (not kept)
passed slack on all but the ECO'd top (above) and the grade top, which
missed setup at SS by 6.8 ps on ``s_axis_tdata[33]`` into the input buffer,
a port path with six hold buffers in series. The layout's own timing on
extracted wires gave -9.9 ps for the same database; the repair before
detailed routing had met it on global routes. The new ``route_repair``
stage between route and finish extracts the routed database and times it
at SS and FF. Where setup keeps 5 ps and hold is met, the routed stage goes
on unchanged; otherwise the layout tool's repair of a routed database runs
from ``tools/hooks/route_repair.tcl``. Only the grade top needed it: 59
cells resized (35 to another threshold flavour), pins swapped on 7, 7 hold
buffers added and 161 nets routed again, for setup +5.4 ps at SS and hold
+10.3 ps at FF on the layout's extraction. The 5 ps aim rests on the gap
between the layout's extraction and the sign-off's on these tops, which
was between 3 ps worse and 14 ps better.

=================  ===================  ===================  ====================
Top                Routed setup SS, ps  Routed hold FF, ps   Stage
=================  ===================  ===================  ====================
wdec_top           +7.92                +10.13               unchanged
wdec_top_1200      -9.91                +10.31               repaired: +5.45
wdec_top_compact   +44.68               +5.53                unchanged
wdec_top_spare     +22.70               +9.71                unchanged
wdec_top_repair    +23.87               +9.86                unchanged
=================  ===================  ===================  ====================

The ECO'd top is made from the 1.0 top's final database and does not pass
through the stage.

3 Checks
========

**Metal spacing.** ``tests/spacing/check_spacing.py`` (``make
check-spacing``) measures every gap below 18 nm on M1, M2 and M3, between
edges of any length and in every cell, over the whole GDS of each level.
Overlapping markers of one gap count as one place. It fails on any gap, on
a missing file or layer, on a layer with no shapes and on a GDS with more
than one top cell. ``make signoff`` runs it on both levels of each
configuration, and on the repaired top alone, whose partition is the spare
base's. Its self-test (``make spacing-selftest``, in CI) writes three GDS
files from ``tests/cases/spacing_*.txt``: it passes the clean case, finds
the 14 nm line-end gap and a 16 nm side gap of the second case at their
places, and refuses the third, which has no M1.

The larger spacings that the kit asks at short edges (25, 27 and 31 nm in
rules S.2 to S.5) are not measured. The router is not given them, and a
literal reading, probed once in a scratch folder on the repaired top of
ca43dca and not kept, marked 3,377 places on M3 and 20,828 on M1 for the
25 nm rule alone (design review row P7).

**Four-state run.** With ``assign scan_out[18:16] = 3'b000;`` taken out of
``rtl/wdec_top.sv``, every CI test passed: the bench is two-state, and the
proofs leave ``scan_out`` out. The four-state run now checks ``scan_out``
for unknown bits on every core clock after both resets. On that change it
fails with 1,586 unknown outputs, the first ``scan_out`` at 32.096 ns; on
the RTL as it is it passes. CI runs it on the release RTL and on the
repaired RTL, and ``signoff/wdec_top.toml`` plants the change as a fault
whose test is that run (the fault check passed in a run of its own). The
run's closing message still speaks of "control outputs", because those
lines are context of the locked status reset patch.

4 Layouts
=========

A ``make`` of aeb1004 in an empty build folder built all ten levels; each
final DEF is byte-equal to the session's working build. The four
partitions' final DEFs equal those of ca43dca. Every top's DEF differs from
ca43dca's.

The top's own metal also reaches past the die on its south and north edges
(9 nm on M1, M2 and M9, 17 nm on M3, 12 nm on M4, 23 nm on M5), and the
top's handed-off abstract stops at the die edge, as the partition's did.
This does not touch the decoder's own layouts, and the abstract is not
changed. The integration notes, section 3.1, give the extent (design review
row P6).

5 Release Run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of aeb1004,
with ``build/`` an empty folder under /var/cache, four threads and at most
two sign-off runs at a time (edge-spacing-release).

- It built all ten levels, and every final DEF is byte-equal to the working
  build of section 4. The grade top's ``route_repair`` stage repaired it
  as in section 2, and the other tops passed through it unchanged.
- All 53 steps passed and the tally exited 0 after 10,325 s. Every level
  gave SIGNOFF PASS, with its figures written to ``runs/signoff.csv`` in
  place of compared. Only the six tops' rows changed; commit cb3775f holds
  them, and is release 1.7.
- The fault check of ``wdec_top.toml`` passed: the four-state run failed on
  the planted change and printed ``the first scan_out``.
- Every own check passed on the six tops, and the spacing check on all ten
  levels. Its run times were 138 to 316 s a configuration on the loaded
  machine.

``signoff run signoff/wdec_top_repair.toml --release`` ran in the same
checkout with its own ``--out``, once the make had written the repaired
top's records, beside the make's two slots and with the highest
out-of-memory score. It passed with 31 checks in 2,195 s, its record check
24 of 24 against the new records (edge-spacing-repair-release).

The drop maps were drawn again from this run's sign-off folders in a clean
checkout of cb3775f, one configuration at a time, and committed.

The figures of the six tops:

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

Setup is at SS and hold at FF from the sign-off on the partition models;
flat timing joins both levels. The drop is the worst rail at the virus
power, and in parentheses the worst instance at 1.25 times it. The
repaired top's shift hold at FF is +9.7 ps flat.

``make model-against-flat`` and its grade and derivative forms ran on the
working build of section 4 (edge-spacing-model-flat). The release top's
models are up to 5.0 ps optimistic on register paths and 4.3 ps on the scan
ports at FF (15.2 ps before). The grade's are 1.7 and 9.0 ps. The
derivative's port classes now differ by up to 20.0 ps at SS, against
11.1 ps before, because the two views' mean clock arrivals differ by
19.9 ps there. The integration notes, sections 9, 11 and 12.5, give the
tables and margins.

A CI dry run of aeb1004 in a fresh clone with an empty HOME passed 30 of 30
steps in 1,313 s, beside the release run's first steps.

6 Not Run or Open
=================

- The top's own metal past its south and north die edges is not covered by
  its handed-off abstract (design review row P6). The abstract is not
  changed.
- The larger spacings at short edges (rules S.2 to S.5) are not measured
  (row P7).
- The DRC deck still reads a sample of windows; the spacing check covers
  only the 18 nm of M1 to M3 over the whole die.
- A plain ``make signoff``, which compares the records in place of writing
  them, was not run on cb3775f. Its sources equal aeb1004's, and the
  repaired top's ``--release`` run compared its record and passed.
- The other open items of release 1.6 stand (runs/2026-12-26-top-repairs.rst,
  section 7).
