# ============================================================================
# global_place.tcl : Timing-driven global placement
# ============================================================================

source flow/setup.tcl
load_design

# Every endpoint must be timed before the design is placed. The timing graph
# is built first, so that the libraries' own warnings stay in the log.
report_worst_slack -max
set unconstrained $::env(STAGE_OUT)_check_setup.txt
check_setup -verbose > $unconstrained
if {[file size $unconstrained]} {
  error "constraints leave paths untimed, see $unconstrained"
}

global_placement -timing_driven -routability_driven -density $place_density

save_stage
