# ============================================================================
# atc4p.toml : Sign-off configuration of the four-pipeline derivative
# ============================================================================

# The derivative has its own limits, layout and feed points (make
# atc4p-power-sources), and the modes, budgets and macros of atc.
include = ["signoff/atc4p.limits.toml", "signoff/atc4p.sources.toml"]
name = "atc4p"
design = "$atc4p/design.json"
patience = 3

# The derivative's build folder; a run elsewhere names it by -D atc4p=FOLDER.
[vars]
atc4p = "build/atc4p"

[files]
synth = "$atc4p/synth/atc.v"
def   = "$atc4p/final/atc.def"
gds   = "$atc4p/final/atc.gds"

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
# Ports the logic does not read
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["csr_awaddr[0]", "csr_awaddr[1]", "csr_araddr[0]", "csr_araddr[1]"]
reason = "the CSR registers are 32-bit words, and address bits 1:0 are ignored, as the interface specification states"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from clk_csr to clk_core flops, so that shift holds across the two trees' skew"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# The outline frozen at the first full pass (die 313.20 x 224.64 um) is a
# goal of the locked limits.
