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

The current release, 1.5, is the spare base of release 1.4 with one
functional change made in the top's metal: a table word with an entry's
bit count above 9 is a framing error, condition (d) of the
[interface](doc/interface.rst), section 2.6. 21 spare cells of three groups
are joined and 63 nets are routed again on M2 to M5, with no cell added,
moved, removed or resized ([change plan](doc/table_bits_eco.rst)). The
top's masks V1, M2, V2, M3, V3, M4, V4 and M5 change; every other mask of
the top and every mask of the partition is that of release 1.4. The spare
base keeps 18 spare groups in each partition and 12 at the top
([spare base plan](doc/spares.rst)).

<img src="doc/images/spare/top_layout.png" width="400" alt="Spare base top layout: four partitions around the spine, the spine memories and the M9 straps of the supply mesh">

The picture shows the top of 265.194 x 211.68 um with the four partitions,
the spine between them with its two table staging memories (west) and four
realign FIFOs (east), the channel between the columns and the vertical M9
straps of the supply mesh. Standard cells and signal wires are left out.
The change itself is drawn in [change.png](doc/images/spare_eco/change.png).

## Status

Release 1.5 is commit 068b49d. A `make signoff` from a clean checkout of it
(`build/` empty, four threads, at most two sign-off runs at a time) built
all ten levels in about 26 minutes, and all 50 of its steps passed; the
whole make took 14,418 s. Every level gave SIGNOFF PASS with its record
check equal, the changed top with 31 checks (`wdec_top_spare_eco`). The nine final DEFs of releases 1.0 to 1.4
came out byte-equal to the release 1.4 build, and the changed top's DEF
byte-equal to the layout signed off during the work. Every own check passed
on the 1.0, ECO'd, grade, derivative, spare and changed tops, including the
spare check with its list of used cells and the layer-by-layer mask
comparison. `signoff run signoff/wdec_top_spare_eco.toml --release` passed
(31 checks, 1,692 s, own `--out`), and `signoff/pending` is empty
(runs/2026-12-25-table-bits-eco.rst).

Releases 1.0 to 1.4 are signed off as well, and the RTL of 1.0 is frozen
at commit e2b06c1. Their commits, figures and runs are given in the
[release notes](doc/release_notes.rst).

The following items are open on release 1.5:

- At 14 places a changed net runs beside a clock wire at single spacing,
  which no timing check sees (design review row T1).
- The change uses no spare flop, so renaming a used flop is untried
  (design review row S12). It started from the routed database, so setting
  dont_touch again on a change that starts from the hand-off is untried too
  (S14).
- The four fabric spare flops all stand in the register file's groups (S3).
  No group stands at the west end of the spine (S2). The reach bounds of
  the spare check are placement bounds (S1).
- The testbench's runs took 44 to 48 s on a loaded machine (44 s in the
  release run), over the 40 s that the sign-off notes as slow; the
  gate-level and mutant checks still passed.
- The DRC deck runs on a sample of windows (119 of 594 at the top), so the
  other windows were not checked.
- Four mutants of the partition's draw survive (26 of 30 are caught, the
  bar is 26), and one of the top's (29 of 30), mutant 17, which needs about
  268 million output words to reach. No drawn mutant falls in the new
  check; 42 made by hand in a scratch copy were all caught, and they are
  not kept as a test.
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
- The timing audit of a top is one single-threaded session. With
  `patience = 2` its time-out is 120 minutes, and in the release run the
  audits took 21.9 to 48.5 minutes.

## Targets and results

The table gives the targets of release 1.5 against the figures of the
sign-off of the changed top and the own checks on it, in the clean
`make signoff` of commit 068b49d. They equal those of the recording run on
the layout of 8b99799 (runs/2026-12-25-table-bits-eco.rst). The partition
is release 1.4's, signed off in the same run. Paths through the SRAMs,
power and IR rest on typical-only SRAM views and the stated macro power,
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Condition (d), every slot and entry, bit counts 10 and 15 | framing error | patched testbench passes, 2.000 cycles a word | sign-off bench |
| Cells added, moved, removed, resized | 0 | 0, 0, 0, 0 | sign-off goals |
| Nets rerouted | at most 63 | 63 | sign-off goals |
| Base layers, pins, pin order, outline, V5 to V9 of the spare base | no change | kept | sign-off frozen, `make spare-eco-masks` |
| Masks changed | metal only | V1, M2, V2, M3, V3, M4, V4, M5 | `make spare-eco-masks` |
| Setup at SS with OCV, functional | not negative | partition +27.9 ps, top +45.6 ps, flat +26.8 ps | sign-off slack, `make check-flat` |
| Hold at FF, functional | not negative | partition +8.1 ps, top +10.3 ps, flat +10.2 ps | sign-off slack, `make check-flat` |
| Flat scan shift hold at FF | not negative | +5.3 ps | `make check-flat` on the changed top |
| Registers timed flat, both modes | every register | 26,517 of 26,517 | `make check-flat` on the changed top |
| Core clock skew across the hierarchy | 100 ps | 30.2 ps (SS), 31.0 ps (FF) | `make check-flat` on the changed top |
| Static drop at virus power | 0.4% partition, 2.0% top | 0.31%; 1.09% worst rail | sign-off ir |
| Drop at 1.25 times, every instance and the top | 3% | worst 1.70% (`u_partition_1`, VDD) | `make ir-instances` on the changed top |
| SLVT share | at most 25% of cells | 0.0% | `make check-slvt` on the changed top |
| Scan shift, every chain | no mismatch | 19 chains, 26,307 flops | `make check-scan` on the changed top |
| Spare cells used | committed list | 21 cells, 49 inputs; every other spare as in the base | `make spare-eco-check` |
| Mutants, partition and top draws | 26 of 30 | 26 of 30, 29 of 30 | sign-off mutants |
| Power at the virus load | estimate | 26.9 mW a partition, 136.6 mW in all | sign-off power |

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
| `make` (`make handoff`) | every level of releases 1.0 to 1.5 to GDS, and the hand-off views in build/handoff |
| `make spare` | both levels of the spare base, beside the other builds |
| `make spare-eco` | the table bit count change on the routed spare base top, in build/wdec_top_spare_eco |
| `make spare-eco-check spare-eco-masks` | the spare check with the used cells, and the layer-by-layer mask comparison |
| `make grade` | both levels of the 1200 MHz grade in build/wdec_partition_1200 and build/wdec_top_1200 |
| `make grade-model-against-flat` | the grade's partition models against flat timing |
| `make compact` | both levels of the compact derivative in build/wdec_partition_compact and build/wdec_top_compact |
| `make compact-model-against-flat` | the derivative's partition models against flat timing |
| `make signoff` | the whole sign-off of every level of releases 1.0 to 1.5, and the project's own checks |
| `make check-scan check-xsim check-slvt check-flat` | the project's own checks |
| `make ir-instances ir-maps power-levels` | drop of every instance, drop maps and power by level |
| `make worst-paths model-against-flat` | worst paths of the sign-off runs, partition models against flat timing |

The release run of one configuration is
`signoff run signoff/NAME.toml --release`, each with its own `--out`.
`make handoff` hands off the spare base's views in build/handoff/spare and
those of release 1.5 in build/handoff/spare_eco.

## Documents

The [release notes](doc/release_notes.rst) give every release from 1.0 to
1.5 with its commit, targets, results and runs. The flow's tools and the
step each one runs are listed in [tools/README.rst](tools/README.rst).
Further documents: [specification](doc/specification.rst),
[spare base plan](doc/spares.rst), [table bit count change](doc/table_bits_eco.rst),
[derivative plan](doc/compact.rst),
[grade plan](doc/grade_1200.rst), [ECO document](doc/eco.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [reference model](model/README.rst),
[testbench](tb/README.rst), and the run records in [runs/](runs/).
