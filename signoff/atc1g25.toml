# ============================================================================
# atc1g25.toml : Sign-off configuration of the speed grade at 1.25 GHz
# ============================================================================

# The speed grade has its own limits, layout and constraints, and atc's feed
# points (the same bumps), budgets of its own ports and macros.
include = ["signoff/atc1g25.limits.toml", "signoff/atc.sources.toml"]
name = "atc1g25"
design = "$atc1g25/design.json"
patience = 3

# The speed grade's build folder and atc's; a run elsewhere names them by
# -D atc1g25=FOLDER -D atc=FOLDER.
[vars]
atc1g25 = "build/atc1g25"
atc     = "build/atc"

[files]
synth = "$atc1g25/synth/atc.v"
def   = "$atc1g25/final/atc.def"
gds   = "$atc1g25/final/atc.gds"

# ----------------------------------------------------------------------------
# Drop-in
# ----------------------------------------------------------------------------

# Held against atc's routed layout: the ports, their pins and order, and the
# outline. The cells are placed anew.
[frozen]
start  = "$atc/final/atc.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the speed grade replaces atc and atc-eco1 in the same place of the chip, with the same pins for the neighbours"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/atc1g25_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atc1g25_shift.sdc"]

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

# atc's outline (die 294.84 x 211.68 um) is a goal of the locked limits.
