# WDEC weight-stream decoder

WDEC is the NPU's compressed weight-stream decoder. It takes tANS-coded
INT8 or FP8 weight tensors as 32 interleaved substreams on a 256-bit
AXI4-Stream input and delivers one decoded 256-bit weight word every two
cycles of a 1.06 GHz core clock (1.2 GHz in the speed grade) on a 256-bit
AXI4-Stream output. Control and
status sit behind an AHB-Lite slave on the 533 MHz fabric clock. The design
is four instances of one hardened partition (`wdec_partition`, 16 decode
lanes in all) plus the top logic (`wdec_top`), with 42 SRAM macros, in
ASAP7 at the slow corner (SS, 0.63 V, 100 C).

<img src="doc/images/top_layout.png" width="480" alt="Top layout: four partitions around the spine, the spine memories and the M9 straps of the supply mesh">

The picture shows the die of 283.338 x 226.8 um with the four partitions,
the spine between them with its two table staging memories (west) and four
realign FIFOs (east), the channel between the columns, and the vertical M9
straps of the supply mesh. The standard cells and signal wires are left out.

## Release

Release 1.4 is a spare base: the compact derivative of release 1.3 with
planned spare cells in its base layers at both levels, in the same
outlines and with the same pins, so that a later functional change can be
made in metal alone ([spare base plan](doc/spares.rst)). Each partition
carries 18 spare groups and the top 12. A group holds 21 spare cells, two
scan flops on their domain's clock tree and 19 gates, and six tie-low
cells: 2,268 cells and 239 um² in the whole design, 0.43% of the die. The
groups stand at the centres of the clusters' registers, clear of the
macros' halos, the pin strips and the bus bands. Every register lies within
21.5 um of a group in the partition and within 52.8 um at the top. The
function, RTL, bench, scan (19 chains over every functional flop), clock
gating and targets are release 1.3's. `make spare` builds both levels
beside the other builds, which stay byte-equal to release 1.3's, and `make
handoff` hands off the spare base's views in build/handoff/spare. The
integration notes, section 13, list the groups with their places and cell
types. The cells of one group are listed below.

| Cell | Count | Use |
|---|---|---|
| SDFHx1 | 2 | flops, D, SE and SI tied low, CLK on the tree (core; in the register file's groups one fabric, one core) |
| AND2x2 | 4 | gating and enables |
| NAND2x1, NOR2x1 | 2 each | logic and comparator trees |
| XOR2x1 | 2 | comparators, parity, counters |
| AO22x1 | 2 | 2:1 mux with an inverter on the select |
| AO21x1, OAI21x1 | 1 each | enables and holds |
| OR2x2, AND3x1, BUFx2 | 1 each | |
| INVx1 | 2 | |
| TIELOx1 | 6 | ties, eight inputs each |

<img src="doc/images/spare/partition_layout.png" width="480" alt="Spare base partition: the 18 spare groups in green beside the lanes, the word buffer and the port logic, clear of the bus bands">

The picture shows the spare base's partition with its 18 spare groups
highlighted in green, beside the bus bands' edges and between the tables.

Release 1.4 is commit a4e9bf8. A `make signoff` from a clean checkout of
it (`build/` empty, four threads, at most two sign-off runs at a time)
built all nine levels. The seven final DEFs of releases 1.0 to 1.3 came out
byte-equal to the release 1.3 builds, and both spare levels byte-equal to
the layouts signed off during the work. All 39 of its steps passed: SIGNOFF
PASS for `wdec_partition`, `wdec_top`, `wdec_top_eco`,
`wdec_partition_1200`, `wdec_top_1200`, `wdec_partition_compact`,
`wdec_top_compact`, `wdec_partition_spare` (30 checks) and
`wdec_top_spare` (31), with the record check equal on each. Every own
check also passed on the 1.0, ECO'd, grade, derivative and spare tops,
including the spare check on both spare levels. Its tally reported 39 of 39
and exited 0 after 13,178 s. It was the first clean run with `patience =
2` in the top configurations. The tops' timing audits took 20.5 to 39.3
minutes of their 120, and no priority was changed by hand.
`signoff run signoff/NAME.toml --release` passed on both spare
configurations, each with its own `--out`. `signoff/pending` is empty. The
commits after a4e9bf8 change only documents, run records and the table of
steps in tools/ (runs/2026-12-25-spare-base.rst).

Release 1.3 adds a compact derivative of release 1.1: the same function,
memories, clocks and targets at 1.06 GHz in a partition of 126.576 x
79.92 um (10,116 um², 1.x 12,013 um²) and a top of 265.194 x 211.68 um
(56,136 um², 1.x 64,261 um²), 12.6% less silicon ([derivative
plan](doc/compact.rst)). The top keeps the pin edges and pin order of the
routed 1.1 top at new places, and the partition's pins are placed anew on
its port edge. The partition is one 2.16 um grid step lower than at 60% of
its synthesized area, so that the spine between the rows is 51.84 um high:
the first layout, with a spine of 47.52 um, did not route past the staging
memories. The bump array has 10 VDD and 10 VSS bumps, centred between its
two middle rows, because a bump on the die centre leaves only 15 bumps on
this die. There is no RTL change. `make compact` builds both levels beside
the 1.x and grade builds, which stay as released, and `make handoff` hands
off the derivative's views in build/handoff/compact.

<img src="doc/images/compact/top_layout.png" width="320" alt="Compact top layout: four partitions around a 51.84 um spine">

Release 1.3 is commit 38f487f, whose layouts are those of 7683c48. A
`make signoff` from a clean checkout of 38f487f (`build/` empty, four
threads) built every level; all seven final DEFs came out byte-equal to the
layouts signed off during the work and to the release 1.2 builds. All 30 of
its steps passed: SIGNOFF PASS for `wdec_partition` (29 checks), the 1.0
`wdec_top` (30), `wdec_top_eco` (31), `wdec_partition_1200` (29),
`wdec_top_1200` (31), `wdec_partition_compact` (29) and `wdec_top_compact`
(31), the record check equal on each, and every own check on the 1.0,
ECO'd, grade and derivative tops. Its tally reported 30 of 30 and exited 0
after 11,761 s. `signoff run signoff/NAME.toml --release` then passed on
both derivative configurations, each with its own `--out`.
`signoff/pending` is empty. In that run, 37 minutes into the 1.0 top's
timing audit (two top sign-offs side by side, load about 30), the audit's
sessions were raised in scheduling priority by hand; it ended after 44.5 of
its 60 minutes. The derivative's figures below come from that clean run
and equal those of the recording runs on the layouts of 7683c48
(runs/2026-12-25-compact-derivative.rst).

Release 1.2 adds the speed grade 1200 MHz: both levels implemented again at
a core clock of 833.3 ps at the slow corner, with release 1.1's function,
memories, outlines and targets ([grade plan](doc/grade_1200.rst)). The
grade's top keeps the pins, pin order and outline of the routed 1.1 top, so
it drops into the same place in the SoC, and its partition keeps the
released partition's pins. The grade adds no RTL change and no floorplan
change. SLVT cells come only from setup repair, on combinational cells
(1.8% of the partition's cells, 6.9% of the top's). `make grade` builds
both grade levels beside the 1.x builds, which stay as released, and `make
handoff` hands off the grade's views in build/handoff/grade_1200.

Release 1.2 is commit fc534a7. A `make signoff` from a clean checkout of
commit b14035b (`build/` empty) built the 1.x levels, the ECO and both
grade levels, and all 22 of its steps passed: SIGNOFF PASS for
`wdec_partition`, the 1.0 `wdec_top`, the ECO'd top, `wdec_partition_1200`
(29 checks) and `wdec_top_1200` (31), and every own check on both 1.x tops
and on the grade's top. It then exited 2 on a fault of its own tally, which
expected 21 steps. Commit fc534a7 fixes only that tally, so its layouts are
those of b14035b. `signoff run signoff/NAME.toml --release` passed on both
grade configurations on those layouts. `signoff/pending` is empty. A clean
`make signoff` of fc534a7 itself was started: its build and both
partitions' sign-offs passed (SIGNOFF PASS for `wdec_partition` and
`wdec_partition_1200`, the record check equal), and it was stopped with the
tops' sign-offs still running. The same tally passed at the end of the
clean run of 38f487f (release 1.3).

Release 1.1 adds the status reset ECO to the top: the register file sees the
core reset through a synchronizer of its own, shows the reset view from the
fifth fabric edge after `core_rst_n` falls until the first status transfer
after the reset, and keeps a sticky CORE_RESET bit in STATUS bit 9
([ECO document](doc/eco.rst)). It is a scripted stage on the routed 1.0
top (`make eco`): 62 cells added beside the register file, no cell moved,
114 nets whose pins changed deleted and routed again, and 120 nets changed
in all by the router (those 114 and 6 neighbours that it touched), with the
RTL and testbench changes as a patch in
`eco/` on a copy of the 1.0 sources. The partition is unchanged, and
`make handoff` hands off the ECO'd top.

Release 1.1 is commit d2566af and is signed off. From a clean checkout of
it (`build/` empty), one `make signoff` built both 1.0 levels and the ECO
and gave SIGNOFF PASS for `wdec_partition` (29 checks), the 1.0 `wdec_top`
(30) and the ECO'd top (`signoff/wdec_top_eco.toml`, 31), with every own
check passing on both tops (14 of 14 steps, 83 minutes).
`signoff run signoff/NAME.toml --release` then passed on the ECO's
configuration, the partition's and the 1.0 top's. `signoff/pending` is empty at that
commit (runs/2026-12-24-status-reset-eco.rst). The commits after it change
only documents and run records.

Release 1.0 is commit d9597b1. From a clean checkout of it, `make signoff`
gives SIGNOFF PASS at `wdec_partition` and `wdec_top` with every own check
passing, and `signoff run signoff/NAME.toml --release` passes at both levels
(runs/2026-12-24-closing-signoff.rst). The commits after it change only
documents and run records. `make handoff` gathers the views of both levels
for integration in build/handoff, and the
[integration notes](doc/integration.rst) describe them.

## Targets and results

The table gives each target of the specification against the measured
figure of the whole sign-off of both levels, run by `make signoff` from a
clean checkout of commit d9597b1 (runs/2026-12-24-closing-signoff.rst).
Paths through the SRAMs, power and IR rest on typical-only SRAM views and the
stated macro power, and are estimates.

Rows marked 1.1 give the ECO'd top, from `make signoff` on a clean
checkout of commit d2566af: its sign-off and the own checks on its netlist
(runs/2026-12-24-status-reset-eco.rst). The partition's rows are the same
in that run as in release 1.0.

Rows marked 1.4 give the spare base, from the sign-off of both levels and
the own checks on its top in the clean `make signoff` of commit a4e9bf8
(release 1.4). They equal those of the recording runs on the layouts of
8e22642 (runs/2026-12-25-spare-base.rst).

Rows marked 1.3 give the compact derivative at 1.06 GHz, from the sign-off
of both derivative levels and the own checks on its top in the clean
`make signoff` of commit 38f487f (release 1.3), whose layouts are
byte-equal to those of compact-signoff (runs/2026-12-25-compact-derivative.rst).

Rows marked 1.2 give the speed grade at 833.3 ps, from the whole sign-off
of both grade levels and the own checks on the grade's top, from `make
signoff` on a clean checkout of commit b14035b (grade-signoff-clean), which
gave the same figures as the recording run. Its other targets (rate,
coverage, cell counts, outline) are listed with the run record
(runs/2026-12-24-speed-grade-1200.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| 1.4 outlines, pins and pin order of the routed 1.3 levels | no change | kept at both levels | spare sign-off frozen |
| 1.4 spare cells | plan | 18 groups a partition, 12 at the top: 2,268 cells, 168 flops, 239 um² | spare check |
| 1.4 utilization after layout | | partition 70.3%, top 86.3% (1.3: 69.9%, 86.1%) | spare sign-off size |
| 1.4 setup at SS with OCV, functional | not negative | partition +27.9 ps, top +45.2 ps, flat +26.8 ps | spare sign-off slack, `make check-flat` |
| 1.4 hold at FF, functional | not negative | partition +8.1 ps, top +10.3 ps, flat +10.2 ps | spare sign-off slack, `make check-flat` |
| 1.4 flat scan shift hold at FF | not negative | +5.3 ps | `make check-flat` on the spare base |
| 1.4 registers timed flat, both modes | every register | 26,517 of 26,517 | `make check-flat` on the spare base |
| 1.4 core clock skew across the hierarchy | 100 ps | 30.0 ps (SS), 31.2 ps (FF) | `make check-flat` on the spare base |
| 1.4 static drop at virus power | 0.4% partition, 2.0% top | 0.31%; 1.09% worst rail | spare sign-off ir |
| 1.4 drop at 1.25 times, every instance and the top | 3% | worst 1.70% (`u_partition_1`, VDD) | `make ir-instances` on the spare base |
| 1.4 SLVT share | at most 25% of cells | 0.0% | `make check-slvt` on the spare base |
| 1.4 scan shift, every chain | no mismatch | 19 chains, 26,307 flops; 168 unused spare flops off the chains | `make check-scan` on the spare base |
| 1.4 mutants, partition and top draws | 26 of 30 | 26 of 30, 29 of 30 | spare sign-off mutants |
| 1.4 power at the virus load | estimate | 26.9 mW a partition, 136.5 mW in all | spare sign-off power |
| 1.3 partition outline | at most 10,400 um² | 126.576 x 79.92 um, 10,116 um² (1.1: 12,013 um²) | derivative sign-off goals |
| 1.3 partition utilization | 60% or more of the synthesized area | 62.4% synthesized, 69.2% cells and macros after layout (1.1: 52.5%, 58%) | floorplan check, sign-off size |
| 1.3 top die | at most 56,300 um² | 265.194 x 211.68 um, 56,136 um², aspect 1.253 (1.1: 64,261 um²) | derivative sign-off goals |
| 1.3 setup at SS with OCV, functional | not negative | partition +41.9 ps, top +17.8 ps, flat +24.0 ps | derivative sign-off slack, `make check-flat` |
| 1.3 hold at FF, functional | not negative | partition +13.8 ps, top +10.7 ps, flat +11.1 ps | derivative sign-off slack, `make check-flat` |
| 1.3 flat scan shift hold at FF | not negative | +4.8 ps | `make check-flat` on the derivative |
| 1.3 registers timed flat, both modes | every register | 26,349 of 26,349 | `make check-flat` on the derivative |
| 1.3 core clock skew across the hierarchy | 100 ps | 34.8 ps (SS), 24.3 ps (FF) | `make check-flat` on the derivative |
| 1.3 static drop at virus power | 0.4% partition, 2.0% top | 0.32%; 1.05% VDD, 1.09% VSS | derivative sign-off ir |
| 1.3 drop at 1.25 times, every instance and the top | 3% | worst 1.71% (`u_partition_1`, VDD) | `make ir-instances` on the derivative |
| 1.3 SLVT share | at most 25% of cells | 0.0% | `make check-slvt` on the derivative |
| 1.3 pin edges and order of the 1.1 top | no change | kept | derivative sign-off frozen |
| 1.3 scan shift, every chain | no mismatch | 19 chains, 26,307 flops | `make check-scan` on the derivative |
| 1.3 mutants, partition and top draws | 26 of 30 | 26 of 30, 29 of 30 | derivative sign-off mutants |
| 1.3 power at the virus load | estimate | 26.8 mW a partition, 135.8 mW in all | derivative sign-off power |
| 1.2 setup at SS with OCV, functional | not negative | partition +18.2 ps, top +12.4 ps, flat +11.0 ps | grade sign-off slack, `make check-flat` |
| 1.2 hold at FF, functional | not negative | partition +12.1 ps, top +8.5 ps, flat +9.0 ps | grade sign-off slack, `make check-flat` |
| 1.2 flat scan shift hold at FF | not negative | +6.8 ps | `make check-flat` on the grade |
| 1.2 registers timed flat, both modes | every register | 26,349 of 26,349 | `make check-flat` on the grade |
| 1.2 core clock skew across the hierarchy | 100 ps | 23.4 ps (SS), 24.6 ps (FF) | `make check-flat` on the grade |
| 1.2 static drop at virus power | 0.4% partition, 2.0% top | 0.31%; 1.09% VDD, 1.05% VSS | grade sign-off ir |
| 1.2 drop at 1.25 times, every instance and the top | 3% | worst 1.75% (`u_partition_0`, VDD) | `make ir-instances` on the grade |
| 1.2 SLVT share | at most 25% of cells | partition 1.8%, top 6.9%, whole 3.2% | `make check-slvt` on the grade |
| 1.2 sustained rate, power virus, at 833.3 ps | at most 2.0 cycles a word | 2.000 | grade bench `test=workload` |
| 1.2 pins, pin order and outline of the 1.1 top | no change | 0 changes | grade sign-off frozen |
| 1.2 scan shift, every chain | no mismatch | 19 chains, 26,307 flops | `make check-scan` on the grade |
| 1.2 mutants, partition and top draws | 26 of 30 | 26 of 30, 29 of 30 | grade sign-off mutants |
| 1.2 power at the virus load | estimate | 30.7 mW a partition, 155.9 mW in all | grade sign-off power |
| 1.1 setup at SS and hold at FF, ECO'd top | not negative | +46.9 ps, +9.4 ps | ECO sign-off slack |
| 1.1 flat setup SS and hold FF, functional | not negative | +23.6 ps, +10.3 ps, 26,349 registers | `make check-flat` on the ECO |
| 1.1 flat scan shift hold at FF | not negative | +6.4 ps | `make check-flat` on the ECO |
| 1.1 static drop at virus power, ECO'd top | 2.0% | 1.04% | ECO sign-off ir |
| 1.1 ECO cells added, moved, nets the router changed | 64, 0, 120 | 62, 0, 120 (114 with changed pins, 6 neighbours) | ECO sign-off frozen and goals |
| 1.1 scan shift, every chain | no mismatch | 19 chains, 26,307 flops | `make check-scan` on the ECO |
| 1.1 mutants, top draw of the patched design | 26 of 30 | 29 of 30 | ECO sign-off mutants |
| 1.1 line and branch coverage, patched design | 90% | 99.2% and 99.3% | ECO sign-off coverage |
| Sustained rate, power virus | at most 2.0 cycles a word | 2.000 | bench `test=workload` |
| Rate with partition skew, nine-bit stream | at most 2.0 cycles a word | 2.000, 2.000 | bench `test=skew` |
| Setup at SS with OCV, functional mode | not negative | partition +28.0 ps, top +46.6 ps, flat +23.6 ps | sign-off slack, `make check-flat` |
| Hold at FF, functional mode | not negative | partition +9.9 ps, top +9.4 ps, flat +10.3 ps | sign-off slack, `make check-flat` |
| Setup and hold in scan shift, flat | not negative | +5,669 ps (SS), +7.2 ps (FF) | `make check-flat` |
| Registers timed flat, both modes | every register | 26,345 of 26,345 | `make check-flat` |
| Core clock skew across the hierarchy | 100 ps | 29.8 ps (SS), 31.3 ps (FF) over 26,140 registers | `make check-flat` |
| Static drop at virus power, partition | 0.4% | 0.27% VDD, 0.25% VSS | sign-off ir |
| Static drop at virus power, top | 2.0% | 0.96% VDD, 1.04% VSS | sign-off ir |
| Static drop at 1.25 times virus power, every instance and the top | 3% | worst 1.55% (`u_partition_0`, VDD) | `make ir-instances` |
| DRC and LVS, both levels | no marker, no fault | pass (sampled DRC windows, see status) | sign-off drc, lvs |
| Mutants, partition draw | 26 of 30 | 26 of 30 | sign-off mutants |
| Mutants, top draw | 26 of 30 | 27 of 30 | sign-off mutants |
| Line and branch coverage | 90% | top 99.2% and 99.3%, partition 96.8% and 97.8% | sign-off coverage |
| SLVT share | at most 25% of cells | 0.0% | `make check-slvt` |
| Scan shift, every chain | no mismatch | 19 chains, 26,303 flops | `make check-scan` |
| Power at the virus load | estimate | 27.2 mW a partition, 137.5 mW in all | sign-off power |
| Partition cells (estimate 23,000) | ceiling 46,000 | 20,676 at `SYMBOL_QUEUE_DEPTH` = 48 | sign-off size |
| Top own cells (estimate 14,000) | ceiling 28,000 | 22,363 | sign-off size |
| All levels | about 106,000 cells | 105,038 | sign-off levels |

## Status

Releases 1.0 to 1.4 are signed off. The speed grade 1200 MHz of
release 1.2 passes the whole sign-off at both levels (SIGNOFF PASS for
`wdec_partition_1200` and `wdec_top_1200`) and every own check on its top,
from a clean checkout of commit b14035b, and the release runs pass on both
grade configurations.

For 1.1, the partition, the 1.0 top
and the ECO'd top pass the whole sign-off from a clean checkout of commit
d2566af, the release run passes on the ECO's configuration, and
`signoff/pending` is empty. The project's own checks pass: scan shift
through all 19 chains, the four-state run, the SLVT share, flat timing and
skew over every register of both levels in both modes, the drop maps and
the drop of every partition instance at 1.25 times the virus power, on
the 1.0 top and on the ECO'd top.

The compact derivative passes the sign-off of both levels and every own
check on its top, in the clean run of 38f487f and in its recording runs,
and `signoff run --release` passes on both derivative configurations
(runs/2026-12-25-compact-derivative.rst).
Its thinnest margin is the flat hold of scan shift at FF, +4.8 ps on
`ahb_hwrite` into the register file, the same path as the smallest margin
of release 1.1. Its bump array stands between two rows, with no bump on the
die centre, which the specification's bump rule for 1.x asks for (design
review row K2).

The spare base of release 1.4 passes the sign-off of both levels and every
own check on its top in the clean run of a4e9bf8, and `signoff run
--release` passes on both spare configurations
(runs/2026-12-25-spare-base.rst). Its review (design review rows
S1 to S15) leaves these open: no metal-only change has yet been made on
it, so renaming a used spare flop, setting dont_touch again and the frozen
sign-off of a change are untried (S12 to S14). Its four fabric flops are
the only ones, all in the register file's groups (S3). No group stands at
the west end of the spine, where 257 top registers have none within 28 um,
while `spare_staging_0` stands 3.2 um from `spare_splitter_0` (S2). The
reach bounds of the spare check are placement bounds, and a detour costs
about 4 ps for each um at SS (S1).

The following stay open as known weaknesses, listed in the run record:

- The DRC deck runs on a sample of windows (36 of 126 in the partition, 134
  of 667 in the top), so the other windows were not checked.
- Four mutants of the partition's draw survive (26 of 30 are caught, the bar
  is 26). Each changes only behaviour inside the partition that the
  specification states (word-buffer arbitration and reads, lane table
  writes), and the sign-off's bench may not look inside the design. Three
  mutants of the top's draw survive as well (27 of 30).
- Paths, power and drop through the 42 SRAM macros rest on typical-only
  views and the stated macro power, so they are estimates.
- Timed on the partition models, the top reads paths across the partition
  boundary up to 5.1 ps optimistic against flat timing (setup into a
  partition at SS, and 4.9 ps for hold out of one), because the model gives
  its clock pin as a lumped load. The scan port paths differ by up to
  15.2 ps at FF, where the port budgets also count from another mean clock
  arrival. Flat timing leaves these paths at least +62.0 ps of setup and
  +40.7 ps of hold, and the integration notes, section 9, give the margins.
- In release 1.0, STATUS may show the snapshot from before a core reset for
  up to 27.8 ns after it, with no mark that tells it from new status. The
  ECO of release 1.1 removes this.
- The timing audit of a top is one single-threaded session with a
  60-minute time-out. In the clean run of bd818e8, with three top
  sign-offs side by side, it ran past that on two tops. In the clean run of
  38f487f, with at most two at a time, the 1.0 top's audit ended after
  44.5 minutes, and its sessions had been raised in priority by hand 37
  minutes in. Commit 6f6435c therefore sets `patience = 2` in the four top
  configurations, which doubles every time-out of their runs and changes no
  check. The clean run of release 1.4 (a4e9bf8) had it in all five top
  configurations, and their audits took 20.5 to 39.3 minutes. Release 1.3
  (38f487f) does not have it.
- Review row E3 of the status reset ECO (a read in the data phase of a
  STATUS write) is covered only in part, because the testbench is locked.
  Row E8 (a capture mixed from old bits and reset data) cannot be shown in
  simulation.
- The four-state run does not see an X on a reset or on `ahb_hsel` that an
  if statement of the RTL absorbs.
- The speed grade's bench runs at 834 ps, not 833.3 ps: the locked
  testbench keeps a time precision of 1 ps, so half periods round to
  417 ps (design review row G11). Its function does not depend on the exact
  period.
- The grade's partition models differ from its flat timing by up to 1.8 ps
  on register paths and 8.5 ps on the scan ports at FF (integration notes,
  section 11).
- Top mutant 17 (event counter carry above 0x0FFFF000) needs about 268
  million output words to reach and stays a survivor. Tests at the ports now
  kill top survivors 19 and 21 (29 of 30 caught in the mutant check of the
  new bench). The four partition survivors change nothing the
  specification states at the ports.

The RTL is frozen at commit e2b06c1, with the partition outline
135.648 x 88.56 um and the die 283.338 x 226.8 um (specification section 12).
The partition is 20,676 cells against its estimate of 23,000 with the queue
depth at its upper bound of 48, and the top's own logic is 22,363 cells
against 14,000, most of it the splitter's eight-entry queue per partition.
Nothing was padded or cut.

## Power virus

The test case `tests/cases/virus.*` is the project's power virus, an
incompressible, uniformly distributed stream that keeps every lane at full
rate while the next tensor's header and table stage. The workload run
prints the figures listed below over the power window (1322.1 to 1773.3 ns,
inside one tensor), from which the sign-off takes the activity for power
and IR.

| Figure | Value |
|---|---|
| `cycles_per_word`, output rate | 2.000 (at most 2.0) |
| `table_reads_per_lane_cycle` | 1.000, every lane reads its table every cycle |
| `staging_cycles`, cycles that take a table word of the next tensor | 233 |

## IR drop at 1.25 times the virus power

The specification limits static drop to 3% of the 0.7 V supply on each rail
at 1.25 times the virus power, in every partition instance and in the top.
Each level's sign-off analyses its own grid at the virus power against its
share (0.4% in the partition, 2.0% in the top). `make ir-instances` adds the
top's drop at each instance's supply node to the partition's own worst drop,
scales the sum by 1.25, since static drop is linear in the load current, and
fails above 3%. The top's own worst drop is scaled and judged the same way.
The top's analysis joins the supply pins of a partition instance in one node
that carries the instance's whole current, so it gives one voltage for each
instance and rail.

The following table gives the result of the runs named above, in mV, the
first figure from the top at the instance's node and the second from the
partition's own run.

| Instance | VDD, top + own | VDD at 1.25 times | VSS, top + own | VSS at 1.25 times |
|---|---|---|---|---|
| `u_partition_0` (north-west) | 6.75 + 1.91 | 10.82 mV (1.55%) | 6.41 + 1.72 | 10.17 mV (1.45%) |
| `u_partition_1` (north-east) | 4.26 + 1.91 | 7.71 mV (1.10%) | 6.11 + 1.72 | 9.79 mV (1.40%) |
| `u_partition_2` (south-west) | 6.63 + 1.91 | 10.67 mV (1.53%) | 6.47 + 1.72 | 10.25 mV (1.46%) |
| `u_partition_3` (south-east) | 4.74 + 1.91 | 8.31 mV (1.19%) | 6.20 + 1.72 | 9.91 mV (1.42%) |
| Top, own worst | 6.75 | 8.43 mV (1.21%) | 7.30 | 9.12 mV (1.30%) |

The maps are generated by tests/ir/draw_ir.py (`make ir-maps`) at the same
load, with the top of each scale at the level's share (17.5 mV in the top,
3.5 mV in the partition) and the worst pin ringed:
[top VDD](doc/images/ir_top_vdd.png), [top VSS](doc/images/ir_top_vss.png),
[partition VDD](doc/images/ir_partition_vdd.png),
[partition VSS](doc/images/ir_partition_vss.png).

At the speed grade, with the macro figures scaled by 1.2/1.06, the same
check gives the figures below (grade sign-off runs, `make ir-instances` on
them).

| Instance | VDD, top + own | VDD at 1.25 times | VSS, top + own | VSS at 1.25 times |
|---|---|---|---|---|
| `u_partition_0` (north-west) | 7.62 + 2.15 | 12.21 mV (1.75%) | 7.24 + 1.97 | 11.51 mV (1.65%) |
| `u_partition_1` (north-east) | 4.81 + 2.15 | 8.70 mV (1.24%) | 6.90 + 1.97 | 11.08 mV (1.58%) |
| `u_partition_2` (south-west) | 7.50 + 2.15 | 12.07 mV (1.72%) | 7.33 + 1.97 | 11.62 mV (1.66%) |
| `u_partition_3` (south-east) | 5.36 + 2.15 | 9.39 mV (1.34%) | 7.02 + 1.97 | 11.23 mV (1.60%) |
| Top, own worst | 7.62 | 9.53 mV (1.36%) | 7.33 | 9.16 mV (1.31%) |

The grade's maps: [top VDD](doc/images/grade_1200/ir_top_vdd.png),
[top VSS](doc/images/grade_1200/ir_top_vss.png),
[partition VDD](doc/images/grade_1200/ir_partition_vdd.png),
[partition VSS](doc/images/grade_1200/ir_partition_vss.png), and its
[partition layout](doc/images/grade_1200/partition_layout.png).

For the compact derivative, at the specification's macro figures, the same
check gives the figures below (`make ir-instances` in the clean run of
38f487f).

| Instance | VDD, top + own | VDD at 1.25 times | VSS, top + own | VSS at 1.25 times |
|---|---|---|---|---|
| `u_partition_0` | 5.64 + 2.24 | 9.85 mV (1.41%) | 6.86 + 1.61 | 10.58 mV (1.51%) |
| `u_partition_1` | 7.34 + 2.24 | 11.98 mV (1.71%) | 4.97 + 1.61 | 8.22 mV (1.18%) |
| `u_partition_2` | 4.44 + 2.24 | 8.35 mV (1.19%) | 7.62 + 1.61 | 11.53 mV (1.65%) |
| `u_partition_3` | 6.94 + 2.24 | 11.48 mV (1.64%) | 6.27 + 1.61 | 9.84 mV (1.41%) |
| Top, own worst | 7.34 | 9.18 mV (1.31%) | 7.62 | 9.52 mV (1.36%) |

The derivative's maps, drawn by that run:
[top VDD](doc/images/compact/ir_top_vdd.png),
[top VSS](doc/images/compact/ir_top_vss.png),
[partition VDD](doc/images/compact/ir_partition_vdd.png),
[partition VSS](doc/images/compact/ir_partition_vss.png).

## Power at the virus load

`make power-levels` splits each level's power into standard cells, the
macros' own Liberty power (leakage and output pins) and the macros at the
stated figures (1.5 mW a `fakeram7_256x32`, 2.5 mW a `fakeregfile_128x64`
or `fakeram_256x64`, 2.0 mW a `fakeregfile_64x64`). The top counts each
partition instance at the partition run's own total. The figures are taken
at the typical corner over the virus window, without glitch power.

The following table gives the power in mW from the same runs.

| Level | Cells, internal | Cells, switching | Cells, leakage | Macros, Liberty | Macros, stated | Total |
|---|---|---|---|---|---|---|
| Partition, each | 6.19 | 5.17 | 0.006 | 1.33 | 14.50 | 27.19 |
| Top, own logic | 8.49 | 6.34 | 0.012 | 0.90 | 13.00 | 28.75 |
| Whole block (top and four partitions) | 33.25 | 27.03 | 0.037 | 6.20 | 71.00 | 137.52 |

At the speed grade (macros at 1.70, 2.83, 2.83 and 2.26 mW) the same split
gives the figures below.

| Level | Cells, internal | Cells, switching | Cells, leakage | Macros, Liberty | Macros, stated | Total |
|---|---|---|---|---|---|---|
| Partition, each | 7.02 | 5.87 | 0.011 | 1.34 | 16.43 | 30.68 |
| Top, own logic | 10.23 | 7.27 | 0.044 | 0.91 | 14.70 | 33.15 |
| Whole block (top and four partitions) | 38.32 | 30.74 | 0.088 | 6.29 | 80.42 | 155.86 |

The macros have typical-only Liberty views and their power is the stated
estimate, so every power figure above, and the drop that rests on it, is an
estimate.

## Use

The project needs the installed `signoff` command (the sign-off of both
levels), the open tools OpenROAD, Yosys, Verilator and KLayout, and the
synthesis, layout, simulation and equivalence tools listed with their
versions in [tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make model` | regenerates the test cases from the reference model |
| `make bench` | every testbench run on the RTL |
| `make` (`make handoff`) | every level of the release, the grade and the derivative to GDS, and the hand-off views in build/handoff |
| `make grade` | both levels of the 1200 MHz grade in build/wdec_partition_1200 and build/wdec_top_1200 |
| `make grade-model-against-flat` | the grade's partition models against flat timing |
| `make compact` | both levels of the compact derivative in build/wdec_partition_compact and build/wdec_top_compact |
| `make compact-model-against-flat` | the derivative's partition models against flat timing |
| `make signoff` | the whole sign-off of every level of the release, the grade and the derivative, and the project's own checks |
| `make check-scan check-xsim check-slvt check-flat` | the project's own checks |
| `make ir-instances ir-maps power-levels` | drop of every instance, drop maps and power by level |
| `make worst-paths model-against-flat` | worst paths of the sign-off runs, partition models against flat timing |

Documents: [specification](doc/specification.rst),
[grade plan](doc/grade_1200.rst), [derivative plan](doc/compact.rst),
[interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst), [reference model](model/README.rst),
[testbench](tb/README.rst), and the run records in [runs/](runs/).
