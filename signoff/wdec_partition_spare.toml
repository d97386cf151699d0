# ============================================================================
# wdec_partition_spare.toml -- sign-off configuration of the spare base's
# partition: the compact partition with spare cell groups (doc/spares.rst)
# ============================================================================

# The targets and outline goals are the compact derivative's, and so are
# the function and the bench.
include = "signoff/wdec_partition_compact.limits.toml"
design  = "designs/wdec_partition_compact.json"

# ---------------------------------------------------------------- views
[files]
synth = "build/wdec_partition_spare/synth/synth.v"
def   = "build/wdec_partition_spare/final.def"
gds   = "build/wdec_partition_spare/final.gds"

# ---------------------------------------------------------------- outline
# The spare base keeps the routed derivative's outline, pin shapes and pin
# order, so that the top and the SoC see the same block; only the placement
# inside changes.
[frozen]
start  = "build/wdec_partition_compact/final.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the spare base keeps the footprint and pins of the routed release 1.3 partition"

# ---------------------------------------------------------------- ports
# Every port is registered at both ends, and the spine's side takes 60% of
# the period in each mode.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.566]
output_ns = [0.0, 0.566]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ---------------------------------------------------------------- macros
# The platform's macro Liberty carries clock-pin energy far above the stated
# macro power, so sign-off reads copies without internal power and adds the
# stated figures below.
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
lib   = { slow = "build/liberty/fakeram7_256x32.lib", typical = "build/liberty/fakeram7_256x32.lib", fast = "build/liberty/fakeram7_256x32.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib   = { slow = "build/liberty/fakeregfile_128x64.lib", typical = "build/liberty/fakeregfile_128x64.lib", fast = "build/liberty/fakeregfile_128x64.lib" }

# The bench is the top's, so the top's own macros need their models too.
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- power
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.fakeram7_256x32    = 1.5
macro_mw.fakeregfile_128x64 = 2.5

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wdec_partition_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_partition_shift.sdc"]
