# ============================================================================
# views_timer.tcl : Libraries for the timer sessions of the views
# ============================================================================

source flow/config.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# Cells and SRAMs of one Liberty tag (SS, TT or FF), for the named corner of
# a session with several, else for the only one.
proc read_corner_libraries {tag {corner ""}} {
  set option [expr {$corner eq "" ? {} : [list -corner $corner]}]
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $::liberty_releases {
      read_liberty {*}$option $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach sram $::sram_masters {
    read_liberty {*}$option $::platform/lib/NLDM/$sram.lib
  }
}
