# ============================================================================
# atc_eco1.toml : Sign-off configuration of revision 2, the ECO layout
# ============================================================================

# Revision 2 is a netlist ECO on the routed layout of revision 1 (signoff/atc.toml),
# so it shares its limits, feed points, modes, budgets and macros. The cells
# that the ECO swept stand in a generated file (make eco-removed).
include = ["signoff/atc.limits.toml", "signoff/atc.sources.toml", "signoff/atc_eco1.removed.toml"]
name = "atc-eco1"
design = "$eco/design.json"
patience = 3

# The build folders of the revision 1 layout and of the ECO; a run elsewhere
# names them by -D atc=FOLDER -D eco=FOLDER.
[vars]
atc = "build/atc"
eco = "build/eco1"

[files]
synth = "$eco/synth/atc.v"
def   = "$eco/final/atc.def"
gds   = "$eco/final/atc.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The start is the routed revision 1 layout before fill. Ports, pins, their
# order, the outline and the place of every start cell are kept.
[frozen]
start  = "$atc/pnr/5_2_route.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "revision 2 is made as an ECO on the signed-off layout of revision 1"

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

# ----------------------------------------------------------------------------
# Goals of the ECO
# ----------------------------------------------------------------------------

# No start cell moves. The bounds on added and removed cells are derived from
# the patch in the specification, section 10.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 246

[[goal]]
figure = "cells_removed"
max = 79
