# ============================================================================
# wdec_top.toml -- sign-off configuration of the decoder top level
# ============================================================================

include = ["signoff/wdec_top.limits.toml", "signoff/wdec_top_bumps.toml"]
design  = "designs/wdec_top.json"

# The timing audit of a top is one single-threaded session. With two top
# sign-offs side by side on this machine it took up to 44.5 of its 60
# minutes, so every time-out of this run is doubled. No check changes.
patience = 2

# ---------------------------------------------------------------- views
[files]
synth = "build/wdec_top/synth/synth.v"
def   = "build/wdec_top/final.def"
gds   = "build/wdec_top/final.gds"

# ---------------------------------------------------------------- macros
# The hardened partition, by the views of its own routed layout
[[macro]]
name  = "wdec_partition"
lef   = "build/wdec_partition/views/wdec_partition.lef"
gds   = "build/wdec_partition/final.gds"
lib   = { slow = "build/wdec_partition/views/wdec_partition_SS.lib", typical = "build/wdec_partition/views/wdec_partition_TT.lib", fast = "build/wdec_partition/views/wdec_partition_FF.lib" }

# The platform's macro Liberty carries clock-pin energy far above the stated
# macro power, so sign-off reads copies without internal power and adds the
# stated figures under [power].
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]
lib   = { slow = "build/liberty/fakeram7_256x32.lib", typical = "build/liberty/fakeram7_256x32.lib", fast = "build/liberty/fakeram7_256x32.lib" }

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]
lib   = { slow = "build/liberty/fakeregfile_128x64.lib", typical = "build/liberty/fakeregfile_128x64.lib", fast = "build/liberty/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
lib   = { slow = "build/liberty/fakeram_256x64.lib", typical = "build/liberty/fakeram_256x64.lib", fast = "build/liberty/fakeram_256x64.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
lib   = { slow = "build/liberty/fakeregfile_64x64.lib", typical = "build/liberty/fakeregfile_64x64.lib", fast = "build/liberty/fakeregfile_64x64.lib" }

# ---------------------------------------------------------------- power
# The partitions' own power comes with their own run. The feed points of the
# bumps are in the included wdec_top_bumps.toml.
[power]
workload = "test=workload"
from_ns  = "virus_start_ns"
to_ns    = "virus_end_ns"
macro_mw.fakeram_256x64    = 2.5
macro_mw.fakeregfile_64x64 = 2.0

# ---------------------------------------------------------------- scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# The RTL ties the top's own chain outputs to 0 until the chains are
# stitched. Without that tie the bench, which is two-state, and the proofs,
# which leave scan_out out, still pass, so the four-state run must find it.
[[fault]]
name    = "scan_out_undriven"
patch   = "tests/faults/scan_out_undriven.patch"
command = "make check-xsim CHECK_BUILD=build/fault_checks"
says    = "the first scan_out"

# ---------------------------------------------------------------- crossings
# Configuration (fabric to core) and status (core to fabric) each cross by a
# four-phase request and acknowledge handshake.
[[crossing]]
scheme = "synchroniser"
from   = ["u_registers.u_config.request", "u_core_control.u_config.acknowledge",
          "u_core_control.u_status.request", "u_registers.u_status.acknowledge"]
reason = "request and acknowledge of the two handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_registers.u_config.data", "u_core_control.u_status.data"]
reason = "held stable from the request's rise to the acknowledge's rise, and taken only on the synchronized request"

# Both resets are asynchronous at the pins and enter a two-flop synchronizer
# of their own domain. Scan shift only shifts the chains, so the reset entry
# holds in functional mode alone.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset enters a two-flop synchronizer without reset of its own"

# ---------------------------------------------------------------- structure
# The register file decodes only the bits that its registers hold, HTRANS[0]
# tells SEQ from NONSEQ, which the slave treats alike, and tag bit 5 is
# reserved in every slot.
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]",
          "ahb_hwdata[2]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]",
          "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]",
          "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "s_axis_tuser[5]", "s_axis_tuser[13]", "s_axis_tuser[21]", "s_axis_tuser[29]"]
reason = "write data above CONTROL's two bits, HTRANS[0] and the reserved tag bits are ignored by the specification"

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_top_shift.sdc"]
