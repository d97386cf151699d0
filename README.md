# WDEC weight-stream decoder

WDEC is the NPU's compressed weight-stream decoder. It takes tANS-coded
INT8 or FP8 weight tensors as 32 interleaved substreams on a 256-bit
AXI4-Stream input and delivers one decoded 256-bit weight word every two
cycles of a 1.06 GHz core clock (1.2 GHz in the speed grade) on a 256-bit
AXI4-Stream output. Control and status sit behind an AHB-Lite slave on the
533 MHz fabric clock. The design is four instances of one hardened
partition (`wdec_partition`, 16 decode lanes in all) plus the top logic
(`wdec_top`), with 42 SRAM macros, in ASAP7 at the slow corner (SS,
0.63 V, 100 C).

The current release, 1.8, makes the handed-off abstract of every level
show all of the level's metal on M1 to M9. As built at commit 7aee08d
(release 1.7 and its documents), each top's abstract stopped at the die
edge while the top's metal reaches up to 23 nm past its south and north
edges, and the pin windows of both the top's and the partition's abstract
left the level's own metal inside them open. Both abstracts now reach as
far as the metal and show the metal inside their openings, read from the
level's GDS, and a check compares every abstract with its GDS. The
partition abstract is the one that every top reads, so every top of
releases 1.0 to 1.6 is laid out again; the RTL, the partitions' layouts,
outlines, pins and bumps are unchanged.

Release 1.6 repaired three function defects of the top's own logic in
release 1.5: a legal stream with a tensor header behind the last
data words of an earlier tensor in one beat stopped the decoder, transfers
between the clock domains were taken stale after a reset of one domain,
and ENABLE was applied ahead of a flush that came with it. The repaired
behaviour is stated in the [specification](doc/specification.rst) (3.3,
4.3, 7.2, 7.3) and the [interface](doc/interface.rst) (2.5, 4.3, 4.7, 5,
7). The top is laid out again from the repaired RTL on the unchanged
partition of the spare base (release 1.4), with the same outline, pins and
bumps. It keeps 12 spare groups at the top and 18 in each partition
([spare base plan](doc/spares.rst)).

<img src="doc/images/repair/top_layout.png" width="400" alt="Repaired top layout: four partitions around the spine, the spine memories and the M9 straps of the supply mesh">

The picture shows the top of 265.194 x 211.68 um with the four partitions,
the spine between them with its two table staging memories (west) and four
realign FIFOs (east), the channel between the columns and the vertical M9
straps of the supply mesh. Standard cells and signal wires are left out.

## Status

Release 1.8 is commit 49971b0. `make signoff SIGNOFF_FLAGS=--record` from a
clean checkout of f480807 (`build/` empty, four threads, at most two
sign-off runs at a time) built all ten levels and passed all 59 of its
steps in 10,185 s. Every level gave SIGNOFF PASS, with its record written
to `runs/signoff.csv` in place of compared; 49971b0 commits those
records, and its sources and flow are those of f480807. Every own check
passed on the 1.0, ECO'd, grade, derivative, spare and repaired tops; the
spacing check found no gap below 18 nm on M1 to M3 in any of the ten
levels, and the abstract check found no metal outside the abstract of any
level or hand-off copy. In the same checkout, with those records in place,
`signoff run signoff/wdec_top_repair.toml --release` passed (31 checks,
its record check equal, 2,121 s, own `--out`), and `signoff/pending` is
empty (runs/2026-12-27-abstract-metal.rst). A plain `make signoff`, which
compares every level's records, was not run on 49971b0. A CI dry run of
44a7b95, the release's documents (fresh clone, empty HOME), passed 31 of 31
steps in 692 s.

The sign-off command has no check of a block's hand-off abstract against
its layout (its `lef` check serves the drawn kinds), so the project's
`make check-abstract` stands in for it.

Releases 1.0 to 1.7 are signed off as well, and the RTL of 1.0 is frozen
at commit e2b06c1. Their commits, figures and runs are given in the
[release notes](doc/release_notes.rst); as built at 7aee08d, their
abstracts leave out the metal named above. The metal change of release
1.5 is no longer built, because release 1.6 carries it in its RTL. Its scripts
(`flow/spare_eco.mk`, `flow/wdec_top_spare_eco/`,
`signoff/wdec_top_spare_eco.toml` and the mask comparison in
`tests/spares/`) stay in the tree and run at commit 068b49d.

The following items are open on release 1.8:

- A fabric reset during a configuration transfer changes the data on the
  edge on which the request falls, while the core can still capture it, so
  its two bits can come from different values (design review row V5,
  standing since release 1.1). No simulation shows it.
- The bounds after both resets in the interface, section 5, are derived and
  not measured by a bench run (row V1).
- The testbench's runs took 44.1 s together in the recording run of the
  repaired top, over the 40 s that the sign-off notes as slow; the
  gate-level and mutant checks still passed.
- The DRC deck runs on a sample of windows (119 of 594 at the top), so the
  other windows were not checked. The project's spacing check covers the
  18 nm of M1 to M3 over the whole die, and no other rule.
- The kit asks 25 to 31 nm on M1 to M3 where an edge is short (rules S.2 to
  S.5). Neither the deck, where a long edge takes part, nor the spacing
  check measures these, and the router is not given them (design review
  row P7).
- No check of the sign-off compares a block's hand-off abstract with its
  layout: its `lef` check, whose items include all metal covered, belongs
  to the drawn kinds (cells, analog). The project's own `make
  check-abstract` stands in on M1 to M9; via layers are not compared
  (design review row A5).
- Four mutants of the partition's draw survive (26 of 30 are caught, the
  bar is 26), and one of the top's (29 of 30), a carry of the 32-bit output
  counter that needs about 268 million output words to reach.
- Paths, power and drop through the 42 SRAM macros rest on typical-only
  views and the stated macro power, so they are estimates.
- Timed on the partition models, the top reads boundary paths slightly
  optimistic against flat timing, because the model gives its clock pin as a
  lumped load (integration notes, section 9).
- Review row E3 of the status reset ECO is covered only in part, because the
  testbench is locked, and row E8 cannot be shown in simulation.
- The four-state run does not see an X on a reset or on `ahb_hsel` that an
  if statement of the RTL absorbs.
- The bump array stands between its two middle rows, with no bump on the die
  centre that the specification's bump rule for 1.x asks for (design review
  row K2).
- Renaming a used spare flop and a metal change started from the hand-off
  are untried (rows S12 and S14). The reach bounds of the spare check are
  placement bounds (S1), and the four fabric spare flops all stand in the
  register file's groups (S3).

## Targets and results

The table gives the targets of the repaired top of release 1.6 against the
figures of its release 1.8 layout: its sign-off and the own checks on it in
the clean `make signoff SIGNOFF_FLAGS=--record` of f480807
(abstract-metal-release, runs/2026-12-27-abstract-metal.rst). The
partition is release 1.4's, signed off in the same run. The release notes,
section 9, give the other five tops. Paths through the SRAMs, power and IR
rest on typical-only SRAM views and the stated macro power, and are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Repaired defects D1 to D3 | no failure | patched testbench passes, 2.000 cycles a word | sign-off bench |
| Pins, pin order, outline of releases 1.4 and 1.5 | no change | kept | sign-off frozen |
| Metal spacing on M1 to M3, whole die | 18 nm | no gap below it, every level | `make check-spacing` |
| Abstract against layout, M1 to M9 | all metal covered | no metal outside, every level and hand-off copy | `make check-abstract` |
| Setup at SS with OCV, functional | not negative | partition +27.9 ps, top +45.8 ps, flat +26.8 ps | sign-off slack, `make check-flat` |
| Hold at FF, functional | not negative | partition +8.1 ps, top +10.2 ps, flat +10.3 ps | sign-off slack, `make check-flat` |
| Flat scan shift hold at FF | not negative | +10.3 ps | `make check-flat` on the repaired top |
| Registers timed flat, both modes | every register | 26,658 of 26,658 | `make check-flat` on the repaired top |
| Core clock skew across the hierarchy | 100 ps | 40.4 ps (SS), 24.5 ps (FF) | `make check-flat` on the repaired top |
| Static drop at virus power | 0.4% partition, 2.0% top | 0.31%; 1.09% worst rail | sign-off ir |
| Drop at 1.25 times, every instance and the top | 3% | worst 1.70% (`u_partition_1`, VDD) | `make ir-instances` on the repaired top |
| SLVT share | at most 25% of cells | 0.0% | `make check-slvt` on the repaired top |
| Scan shift, every chain | no mismatch | 19 chains, 26,448 flops | `make check-scan` on the repaired top |
| Spare groups | plan of the spare base | 12 groups, every register within 40.9 um | `make repair-spare-check` |
| Mutants, partition and top draws | 26 of 30 | 26 of 30, 29 of 30 | sign-off mutants |
| Power at the virus load | estimate | 26.9 mW a partition, 136.9 mW in all | sign-off power |

The top synthesizes to 23,314 cells against its estimate of 14,000, 901
more than the RTL of release 1.5 for the repairs, 141 of them registers.

## Build and test

The project needs the `signoff` command (the sign-off of both levels), which
must be installed, the open tools OpenROAD, Yosys, Verilator and KLayout,
and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make model` | regenerates the test cases from the reference model |
| `make bench` | every testbench run on the RTL |
| `make` (`make handoff`) | every level of releases 1.0 to 1.4 and 1.6, laid out as in release 1.8, to GDS, and the hand-off views in build/handoff |
| `make spare` | both levels of the spare base, beside the other builds |
| `make repair` | the repaired top of release 1.6 on the spare base partition, in build/wdec_top_repair |
| `make repair-spare-check` | the spare check on both routed levels of release 1.6 |
| `make grade` | both levels of the 1200 MHz grade in build/wdec_partition_1200 and build/wdec_top_1200 |
| `make grade-model-against-flat` | the grade's partition models against flat timing |
| `make compact` | both levels of the compact derivative in build/wdec_partition_compact and build/wdec_top_compact |
| `make compact-model-against-flat` | the derivative's partition models against flat timing |
| `make signoff` | the whole sign-off of every built level of releases 1.0 to 1.8, and the project's own checks; `SIGNOFF_FLAGS=--record` records the figures |
| `make check-scan check-xsim check-slvt check-flat check-spacing check-abstract` | the project's own checks |
| `make spacing-selftest abstract-selftest` | the spacing and abstract checks on cases with known faults |
| `make ir-instances ir-maps power-levels` | drop of every instance, drop maps and power by level |
| `make worst-paths model-against-flat` | worst paths of the sign-off runs, partition models against flat timing |

The release run of one configuration is
`signoff run signoff/NAME.toml --release`, each with its own `--out`.
`make handoff` hands off the spare base's views in build/handoff/spare and
those of release 1.6 in build/handoff/repair.

## Documents

The [release notes](doc/release_notes.rst) give every release from 1.0 to
1.8 with its commit, targets, results and runs. The flow's tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).
Further documents: [specification](doc/specification.rst),
[spare base plan](doc/spares.rst), [table bit count change](doc/table_bits_eco.rst),
[derivative plan](doc/compact.rst),
[grade plan](doc/grade_1200.rst), [ECO document](doc/eco.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [reference model](model/README.rst),
[testbench](tb/README.rst), and the run records in [runs/](runs/).
