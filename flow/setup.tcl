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
# Timing views, slow corner
# ----------------------------------------------------------------------------

foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach sram $sram_masters {
  read_liberty $platform/lib/NLDM/$sram.lib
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
  source $::platform/setRC.tcl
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
