==========================================
Run Record: Abstract Metal (Release 1.8)
==========================================

Every handed-off abstract of release 1.7 leaves some of its level's metal
uncovered: the top's abstract stops at the die edge while the top's metal
reaches past it, and the pin windows of both the top's and the partition's
abstract leave the level's own metal inside them open. Release 1.8 makes
both abstracts show all of the level's metal on M1 to M9, adds a check that
compares each abstract with its GDS, and lays every top out again on the
new partition abstract. The RTL, the partitions' layouts, the outlines,
pins, pin order and bumps do not change. Runs were made with four threads.

1 The Fault
===========

The top's abstract (``wdec_top.lef``) was reported to stop at the die edge
while the top's metal reaches past its south and north edges. The check of
section 3 was run on the build folder of release 1.7's sign-off run (a
clean clone of aeb1004; its layouts are those of 7aee08d), on the ten
abstracts and GDS files of its hand-off folder and on the 1.0 top's views
(abstract-metal-before). It failed on every one of them. Pieces of metal
outside the abstract's obstructions and pins, by layer, with the largest
distance past the die edge:

==============================  ======  ======  ======  ======  ==========
Hand-off copy                   M1      M2      M3      M4      M5
==============================  ======  ======  ======  ======  ==========
wdec_partition (1.0, 1.1)       0       0       0       0       108, 12 nm
wdec_top (ECO'd top of 1.1)     18      18      96      331     168, 23 nm
grade_1200/wdec_partition       0       0       0       0       88, 12 nm
grade_1200/wdec_top             18      18      96      465     170, 23 nm
compact/wdec_partition          0       0       0       0       132, 12 nm
compact/wdec_top                18      18      90      421     164, 23 nm
spare/wdec_partition            0       0       0       0       135, 12 nm
spare/wdec_top                  18      18      90      311     164, 23 nm
repair/wdec_partition           0       0       0       0       135, 12 nm
repair/wdec_top                 18      18      90      372     160, 23 nm
==============================  ======  ======  ======  ======  ==========

M6 to M9 had none. In every top the metal past the die reaches 9 nm on M1
and M2, 17 nm on M3, 12 nm on M4 and 23 nm on M5, as reported; the 23 nm
pieces are M5 via pads on the south and north edges (repaired top, x =
127.9 to 136.6 um). The M9 straps reach 9 nm past the die as well, but the
supply pins' rectangles of the abstract already covered them, so M9 showed
nothing. The 1.0 top's own abstract gave the same counts as the ECO'd top,
but one M5 piece fewer.

The rest were inside the die, in the pin windows:

- **Top.** ``top_lef.py`` opens a window in front of each signal pin, from
  the die edge to 100 nm past the pin's inner end and 150 nm beside it, on
  M4 (west and east edges) and M5 (south and north). The top's wires
  inside those windows were left uncovered: the pin nets' wires running on
  past the pins, and wires that touch no pin on the tracks between the
  pins (in the repaired top 282 of the 372 M4 pieces).
- **Partition.** ``abstract.py`` opens the same windows on M5. The
  partition's metal inside them was left uncovered: the pin nets' wires
  past the pins' inner ends (84 nm), M5 pads that touch no pin, up to
  292 nm from the edge, and the parts of the edge rails' via stacks inside
  a window (12 nm past the outline).

The partition's windows were a fault of the same kind as the reported one,
one level down: the top's router kept its spacing to nothing inside them. A
probe, run once in a scratch folder and not kept, measured every M4 and M5
gap below 24 nm over the whole GDS of the 1.0 top and the repaired top of
the release 1.7 run, and found none, so the release 1.7 layouts hold no
such gap at the kit's plain M4 and M5 spacing. Line-end and corner rules
were not measured.

2 Repairs
=========

**Top abstract.** ``flow/wdec_top/top_lef.py`` keeps each obstruction of
the layout tool's blocked abstract with its full extent, 23 nm past the
south and north edges on every layer (the blocked abstract's extent is
the bounding box of the top's metal), and starts each pin window at the
obstructions' outer edge.

**Metal in the openings.** ``flow/common/abstract_metal.py`` reads the
level's final GDS, takes the metal inside every opening of the abstract
(pin windows, the top's M6 bands and M9 supply openings) outside the pin
shapes, and cuts it into rectangles rounded outwards to the 1 nm grid. A
piece that touches a pin on its layer is that pin's net and is drawn as
more of the pin's shape; any other piece becomes an obstruction; a piece
that touches two pins stops the stage. Both abstracts use it, so the
partition's and the top's views stages now follow their GDS stages.

======================  ==============================  ===================
Level                   Pieces drawn as pin shape       Other pieces
======================  ==============================  ===================
wdec_partition          M5 46                           M5 62
wdec_partition_1200     M5 40                           M5 48
wdec_partition_compact  M5 39                           M5 93
wdec_partition_spare    M5 53                           M5 82
wdec_top                M4 187, M5 67                   M4 61, M5 5
wdec_top_eco            M4 187, M5 68                   M4 61, M5 5
wdec_top_1200           M4 248, M5 74                   M4 97, M5 6
wdec_top_compact        M4 232, M5 67                   M4 41, M5 10
wdec_top_spare          M4 226, M5 69                   M4 0, M5 10
wdec_top_repair         M4 260, M5 69                   M4 57, M5 11
======================  ==============================  ===================

The top figures are those of the new layouts. No piece lay in the M6 bands
or beside the M9 supply pins.

**New layouts.** The partition abstract is the one that every top reads
from its floorplan on, so every top was placed and routed again. The
partitions' layouts are unchanged (their final DEFs equal release 1.7's).

**ECO script.** In the new 1.0 top the status reset ECO stopped: it
required ``write_pending`` to drive the scan input of ``rst_n``, and the
chains are stitched by location, so in the new layout
``write_word[2]`` stands there. ``flow/wdec_top_eco/eco.tcl`` now joins the
four new registers after whichever scan flip-flop drives the scan input of
``rst_n``, and stops if none does.

**Memory clocks of the compact top.** The clock tree stage hangs each
memory's clock buffer on the parent of the nearest leaf net of the
``core_clk`` register tree, and took the leaves from every register clock
pin, the partitions' included. In the compact top laid out on the new
abstract, realign FIFO 2 took ``u_partition_1``'s clock feed as its
nearest leaf; that feed is balanced against the partition model's
insertion delay and stands near the root, so the FIFO hung on
``clknet_0_core_clk`` and its clocks arrived 172.8 ps ahead of the
register mean at SS (the other memories +3.9 to +31.1 ps). The timing of
that layout still closed in the flow. ``flow/wdec_top/cts.tcl`` now leaves
the partitions' clock pins out of the leaves; FIFO 2 then lands at
+34.4 ps, and only the compact top changes (the other five tops' final
DEFs are byte-equal). The first clean release run had built the earlier
compact top; it was stopped in its first sign-off steps and started again
from an empty folder on the changed flow.

**Build order.** In the first clean release run the compact and spare
partitions' shift constraints stage failed: with the views stage now after
the GDS stage, it wrote into the views folder before that folder existed.
It now follows the views stage, and the run was started again from an
empty folder.

3 Check
=======

``tests/abstract/check_abstract.py`` (``make check-abstract``) reads a
level's abstract and its final GDS. On each of M1 to M9 it removes every
obstruction and pin rectangle of the layer from the GDS metal, and fails
on any metal left, giving each piece's place and how far past the die edge
it lies (markers in ``CHECK_BUILD/abstract/places.txt``). Its LEF reader
knows only the statements that the two abstracts use and fails on any
other line, so a shape it cannot read cannot pass. It also fails on a LEF
without a macro, size or obstructions, a non-zero origin, a GDS whose one
top cell is not the macro, a GDS without metal and a missing file.

``make signoff`` runs it in six steps (59 steps in all): the 1.0 partition
and top; the ECO'd top with the hand-off folder's release partition and
top; and for the grade, the derivative, the spare base and the repaired
top, their levels and the copies in their hand-off folders. Its self-test
(``make abstract-selftest``, in CI) writes two GDS files from
``tests/cases/abstract_*.txt`` and checks four LEF cases: the clean case
passes; the clipped case fails with M1 9.0 nm and M3 17.0 nm past the edge
at their places; the window case fails with the other net's M5 wire at
(1.096, 0.040) um; a ``POLYGON`` in a pin and a missing GDS are refused.

The sign-off's ``lef`` check, whose items include all metal covered, is a
check of the drawn kinds (cells, analog) and does not run on a block, so no
check of the sign-off compared these abstracts with their layouts (design
review row A5). The top's sign-off times and checks its routing against
the partition abstract, so an abstract that leaves metal out also hides it
from those checks.

4 Layouts
=========

A ``make`` of the changed flow built the new layouts in the working build,
and the clean build of section 5 gave byte-equal final DEFs for all ten
levels. Every top's DEF differs from release 1.7's; the four partitions'
DEFs equal release 1.7's. The routed timing stage found every top met on
extracted wires, so none was repaired:

=================  ===================  ===================  ==========
Top                Routed setup SS, ps  Routed hold FF, ps   Stage
=================  ===================  ===================  ==========
wdec_top           +32.32               +10.66               unchanged
wdec_top_1200      +10.72               +10.38               unchanged
wdec_top_compact   +49.53               +9.19                unchanged
wdec_top_spare     +43.13               +10.19               unchanged
wdec_top_repair    +30.45               +10.50               unchanged
=================  ===================  ===================  ==========

The ECO'd top, made from the 1.0 top's final database, reported +32.20 ps
setup and +10.67 ps hold (62 cells added, 114 nets routed again).

On the working build, ``make check-abstract`` passed on all ten levels'
views and on all ten copies in ``build/handoff``, and ``make
check-spacing`` found no gap below 18 nm on M1 to M3 in any of the ten
levels (765 s). The hand-off folder of the clean build equals the working
build's in every file but the GDS files, whose headers carry the time of
writing.

The layout pictures of the tops (``make top-picture`` and its forms) were
drawn again from the working build.

``make model-against-flat`` and its grade and derivative forms ran on the
working build, whose layouts equal the release run's
(abstract-metal-model-flat). The release top's models are up to 6.4 ps
apart from flat timing on register paths and 14.8 ps on the scan ports at
FF, where the two views' mean clock arrivals differ by 9.8 ps. The grade's
are 1.7 and 10.9 ps, the derivative's 0.9 and 14.2 ps (at SS). The
integration notes, sections 9, 11 and 12.5, give the tables and margins.

5 Release Run
=============

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of f480807,
with ``build/`` an empty folder under /var/cache, four threads and at most
two sign-off runs at a time (abstract-metal-release).

- It built all ten levels, and every final DEF is byte-equal to the working
  build of section 4. No top's ``route_repair`` stage changed its layout.
- All 59 steps passed and the tally exited 0 after 10,185 s. Every level
  gave SIGNOFF PASS, with its figures written to ``runs/signoff.csv`` in
  place of compared. Only the six tops' rows changed; commit 49971b0 holds
  them, and is release 1.8.
- Every own check passed on the six tops. The spacing check passed on all
  ten levels, and the abstract check on all ten levels' abstracts and on
  the ten copies in ``build/handoff``, in 148 to 443 s a configuration on
  the loaded machine.

``signoff run signoff/wdec_top_repair.toml --release`` ran in the same
checkout with its own ``--out``, once the make had written the repaired
top's records, beside the make's two slots and with the highest
out-of-memory score. It passed with 31 checks in 2,121 s, its record check
24 of 24 against the new records (abstract-metal-repair-release).

The drop maps were drawn again from this run's sign-off folders in a clean
checkout of 49971b0, labelled with that commit, and committed.

The figures of the six tops:

==================  ========  ========  =================  =================  =============  ========
Top                 Setup     Hold      Flat setup / hold  Flat skew SS / FF  Drop (1.25x)   Power
==================  ========  ========  =================  =================  =============  ========
1.0 top             +50.7 ps  +9.6 ps   +23.6 / +10.7 ps   25.7 / 27.7 ps     0.96% (1.55%)  137.6 mW
1.1 ECO'd top       +50.5 ps  +9.6 ps   +23.6 / +10.7 ps   25.7 / 27.7 ps     0.96% (1.55%)  137.6 mW
1.2 grade top       +7.7 ps   +10.2 ps  +10.8 / +10.4 ps   30.7 / 26.6 ps     1.09% (1.75%)  155.5 mW
1.3 derivative top  +52.2 ps  +10.4 ps  +40.3 / +10.6 ps   39.4 / 22.4 ps     1.09% (1.71%)  135.6 mW
1.4 spare base top  +44.8 ps  +9.3 ps   +26.8 / +10.2 ps   35.8 / 22.8 ps     1.09% (1.70%)  136.3 mW
1.6 repaired top    +45.8 ps  +10.2 ps  +26.8 / +10.3 ps   40.4 / 24.5 ps     1.09% (1.70%)  136.9 mW
==================  ========  ========  =================  =================  =============  ========

Setup is at SS and hold at FF from the sign-off on the partition models;
flat timing joins both levels. The drop is the worst rail at the virus
power, and in parentheses the worst instance at 1.25 times it. The flat
shift hold at FF is +7.6 ps on the 1.0 top, +6.9 ps on the ECO'd top,
+8.8 ps on the grade, +7.2 ps on the derivative, +2.8 ps on the spare base
and +10.3 ps on the repaired top. The repaired top's bench took 44.1 s.

A CI dry run of 1072bfe in a fresh clone with an empty HOME passed 31 of
31 steps in about 1,070 s, beside the first release run's build. A second
one, of 44a7b95 (the release's documents), passed 31 of 31 steps in 692 s
after the release run.

6 Not Run or Open
=================

- The abstract check compares M1 to M9. The cut layers are not compared,
  and the abstracts carry no obstructions on them.
- The probe of section 1 measured only the plain M4 and M5 spacing of
  24 nm on two tops of release 1.7, not their line-end and corner rules,
  nor the other four tops.
- A plain ``make signoff``, which compares the records in place of
  writing them, was not run on 49971b0. Its sources equal f480807's, and
  the repaired top's ``--release`` run compared its record and passed.
- The larger spacings at short edges (rules S.2 to S.5) stay unmeasured
  (design review row P7), and the DRC deck still reads a sample of windows.
- The other open items of release 1.7 stand
  (runs/2026-12-27-partition-edge-spacing.rst, section 6), but for the top
  abstract's extent (row P6), which this release repairs.
