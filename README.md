# WDEC weight-stream decoder

WDEC is the NPU's compressed weight-stream decoder. It takes tANS-coded
INT8 or FP8 weight tensors as 32 interleaved substreams on a 256-bit
AXI4-Stream input and delivers one decoded 256-bit weight word every two
cycles of a 1.06 GHz core clock on a 256-bit AXI4-Stream output. Control and
status sit behind an AHB-Lite slave on the 533 MHz fabric clock. The design
is four instances of one hardened partition (`wdec_partition`, 16 decode
lanes in all) plus the top logic (`wdec_top`), with 42 SRAM macros, in
ASAP7 at the slow corner (SS, 0.63 V, 100 C).

![Partition layout](doc/images/partition_layout.png)

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and the commit that produced it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained rate (power virus) | at most 2.0 cycles a word | 2.000 | bench `test=workload` | e2b06c1 |
| Rate with partition skew | at most 2.0 cycles a word | 2.000 | bench `test=skew` | e2b06c1 |
| Partition cells (estimate 23,000) | ceiling 46,000 | 20,573 at `SYMBOL_QUEUE_DEPTH` = 48 | partition synthesis | 0968ec5 |
| Top own cells (estimate 14,000) | ceiling 28,000 | 22,384 | top synthesis | ce0c5b5 |
| Partition setup / hold, SS and FF | not negative | pending | | |
| Top setup / hold, both modes | not negative | pending | | |
| Static IR drop, partition | 0.4% | pending | | |
| Static IR drop, top | 2.0% | pending | | |
| Core clock skew across the hierarchy | 100 ps | pending | | |
| SLVT share | at most 25% of cells | 0.0% | `make check-slvt` | ce0c5b5 |

## Status

Not signed off. The RTL, reference model, testbench and both levels through
placement are in place; the partition and the top are being taken through
routing and sign-off. Open items stand in `signoff/pending`.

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
| `make partition-place`, `make top-place` | a level through placement |
| `make check-scan check-xsim check-slvt` | the project's own checks |

Documents: [specification](doc/specification.rst),
[interface](doc/interface.rst), [design review](doc/design_review.rst),
[reference model](model/README.rst), [testbench](tb/README.rst), and the
run records in [runs/](runs/).
