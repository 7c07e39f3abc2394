# ============================================================================
# atc.toml : Sign-off configuration of the ATC block
# ============================================================================

include = "signoff/atc.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/atc/synth/atc.v"
def   = "build/atc/final/atc.def"
gds   = "build/atc/final/atc.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
