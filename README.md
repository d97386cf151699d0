# WDEC weight-stream decoder

WDEC is the NPU's compressed weight-stream decoder. It takes tANS-coded
INT8 or FP8 weight tensors as 32 interleaved substreams on a 256-bit
AXI4-Stream input and delivers one decoded 256-bit weight word every two
cycles of a 1.06 GHz core clock on a 256-bit AXI4-Stream output. Control and
status sit behind an AHB-Lite slave on the 533 MHz fabric clock. The design
is four instances of one hardened partition (`wdec_partition`, 16 decode
lanes in all) plus the top logic (`wdec_top`), with 42 SRAM macros, in
ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![Top layout: four partitions around the spine](doc/images/top_layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure. Sign-off figures come from the whole runs of both levels on
the layouts of commit c22ade3 (runs/2026-12-24-signoff-both-levels.rst);
paths through the SRAMs, power and IR rest on typical-only SRAM views and are
estimates.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate, power virus | at most 2.0 cycles a word | 2.000 | bench `test=workload` | c22ade3 |
| Rate with partition skew, nine-bit stream | at most 2.0 cycles a word | 2.000, 2.000 | bench `test=skew` | c22ade3 |
| Setup, both modes at SS with OCV | not negative | partition +26.2 ps, top +21.9 ps, flat +15.7 ps | sign-off, `make check-flat` | c22ade3 |
| Hold, both modes at SS and FF | not negative | partition +12.5 ps, top +9.5 ps, flat +9.8 ps | sign-off, `make check-flat` | c22ade3 |
| Core clock skew across the hierarchy | 100 ps | 32.7 ps (SS), 26.9 ps (FF) over 26,140 registers | `make check-flat` | c22ade3 |
| Static IR drop, partition | 0.4% | 0.27% | sign-off | c22ade3 |
| Static IR drop, top | 2.0% | **2.15% VDD (open)**, 1.11% VSS | sign-off | c22ade3 |
| DRC, top | no marker | **1,571 M4 markers (open)** | sign-off | c22ade3 |
| Mutants, partition draw | 26 of 30 | **25 of 30 (open)** | sign-off | c22ade3 |
| SLVT share | at most 25% of cells | 0.0% | `make check-slvt` | c22ade3 |
| Scan shift, every chain | no mismatch | 19 chains pass | `make check-scan` | c22ade3 |
| Partition cells (estimate 23,000) | ceiling 46,000 | 20,676 at `SYMBOL_QUEUE_DEPTH` = 48 | sign-off size | c22ade3 |
| Top own cells (estimate 14,000) | ceiling 28,000 | 22,363 | sign-off size | c22ade3 |
| All levels | about 106,000 cells | 105,038 | sign-off levels | c22ade3 |

## Status

Not signed off. The partition's sign-off is OPEN: every check passes except
the mutant bar of its own draw, where five survivors have no effect visible
at the ports in a short run. The top's sign-off FAILS on two items: the VDD
drop beside the second staging bank, whose M6 straps were cut so that the
router could cross the spine, and M4 width markers where the top's wires
enter the windows opened in the partition abstract. Each open item, with its
figure and cause, stands in `signoff/pending`, and the run record gives the
next steps. Timing is closed at both levels and flat across the hierarchy.

The RTL is frozen at commit e2b06c1, with the partition outline
135.648 x 88.56 um and the die 283.338 x 226.8 um (specification section 12).
The partition is 20,676 cells against its estimate of 23,000 with the queue
depth at its upper bound of 48; the top's own logic is 22,363 cells against
14,000. Nothing was padded or cut.

IR maps at the virus load: [top VDD](doc/images/ir_top_vdd.png),
[top VSS](doc/images/ir_top_vss.png),
[partition VDD](doc/images/ir_partition_vdd.png),
[partition VSS](doc/images/ir_partition_vss.png). Partition layout:
[picture](doc/images/partition_layout.png).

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
| `make` (`make handoff`) | both levels to GDS and the hand-off views in build/handoff |
| `make signoff` | the whole sign-off of both levels and the project's own checks |
| `make check-scan check-xsim check-slvt check-flat` | the project's own checks |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[reference model](model/README.rst), [testbench](tb/README.rst), and the
run records in [runs/](runs/).
