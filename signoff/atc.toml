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
# Port budgets of the block's own
# ----------------------------------------------------------------------------

# each reset is registered at the pin by its own clock
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rst_csr_n"
modes = ["func"]
input_ns = [0.0, 0.800]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan chain ends are timed in functional mode too, on clk_core
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# the tester's budget in shift mode, on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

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
