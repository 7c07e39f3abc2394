# ============================================================================
# setup.tcl : Libraries, parasitics and layers for every stage
# ============================================================================

source flow/config.tcl

# A run may override settings, as a test case does.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}

# ----------------------------------------------------------------------------
# Timing views, slow and fast corners
# ----------------------------------------------------------------------------

# The SRAMs have one typical view, read at both corners and derated in the SDC.
# Each group's file is named by its release, since a later SIMPLE release
# stands beside the first at FF.
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
  foreach vt {LVT RVT SLVT} {
    foreach {group release} $liberty_releases {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$release
    }
  }
  foreach sram $sram_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
  }
}

# ----------------------------------------------------------------------------
# Loading a stage
# ----------------------------------------------------------------------------

# Read the database of the previous stage, or the netlist at the start.
proc load_design {} {
  if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
    read_db $::env(STAGE_IN)
  } else {
    read_verilog $::env(NETLIST)
    link_design $::design_top
  }
  read_sdc $::env(SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  if {[[ord::get_db_block] getRows] ne ""} {
    set_layers
  }
}

# Routing layers need the tracks, which the floorplan makes.
proc set_layers {} {
  set_routing_layers -signal $::signal_layer_bottom-$::signal_layer_top \
                     -clock  $::clock_layer_bottom-$::signal_layer_top
}

# Slack of the design and of each corner, and the design rules, into the
# stage's log.
proc report_stage_timing {} {
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  dict for {corner tag} $::corners {
    puts "timing: corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 1
    report_checks -path_delay min -scenes $corner -format slack_only -digits 1
  }
  report_check_types -max_slew -max_capacitance -max_fanout
  report_vt_share
}

# Share of each threshold voltage among the standard cells, taps and fill
# left out.
proc report_vt_share {} {
  set counts {}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  dict for {vt count} $counts {
    puts [format "cells: %-2s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
}

# Repair leaves the nets of a port under case analysis unbuffered, so the
# scan enable, held at 0 in functional mode, is freed for the repair and held
# again after it. Its tree then keeps its slew as hold buffers move cells.
# A share of each slew and load limit is kept in hand for the wires that
# routing adds.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  set_case_analysis 0 [get_ports scan_en]
}

proc save_stage {} {
  write_db  $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# Scan twin of a flop master (DFFHQNx2 -> SDFHx2), or "" for none.
proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    return SDF${edge}x${size}_ASAP7_75t_$vt
  }
  return ""
}

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

proc um {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
