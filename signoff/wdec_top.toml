# ============================================================================
# wdec_top.toml -- sign-off configuration of the decoder top level
# ============================================================================

include = "signoff/wdec_top.limits.toml"
design  = "designs/wdec_top.json"

# ---------------------------------------------------------------- views
[files]
synth = "build/wdec_top/synth/synth.v"
def   = "build/wdec_top/final.def"
gds   = "build/wdec_top/final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/wdec_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wdec_top_shift.sdc"]
