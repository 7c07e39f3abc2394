# ============================================================================
# views_sdc.tcl : Self-contained SDC of one mode, for hand-off
# ============================================================================

source flow/views_timer.tcl

# Both corners of the flow, each with its parasitics, so that the register
# that stands for the mean clock arrival is chosen at both.
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  read_corner_libraries $tag $corner
}
read_verilog $::env(NETLIST)
link_design $design_top
dict for {corner tag} $corners {
  read_spef -corner $corner $::env(VIEWS_DIR)/atc_$tag.spef
}

# The port budgets are written as plain numbers against that register's
# clock pin, and the helper that chose it is left out. This timer, like
# sign-off's, stops the clock at a gate whose scan enable is held at 1, so
# the register is chosen here. The router's timer picked one behind such a
# gate in shift mode, and every port delay on it was lost.
set ::clock_tree_built 1
read_sdc $::env(SDC)
write_sdc -map_hpins -no_timestamp $::env(VIEW_SDC)

# ----------------------------------------------------------------------------
# The model's copy
# ----------------------------------------------------------------------------

# A driving cell on a clock port can be counted into every arc of a timing
# model, which makes hold look better at the top than it is, so the model's
# copy leaves out the clock ports' drivers.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] { get_full_name $source }]
}

set source [open $::env(VIEW_SDC)]
set target [open $::env(MODEL_SDC) w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
    incr dropped
    continue
  }
  puts $target $line
}
close $source
close $target
puts "views: $dropped clock port drivers left out of [file tail $::env(MODEL_SDC)]"
