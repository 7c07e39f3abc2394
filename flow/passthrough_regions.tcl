# ============================================================================
# passthrough_regions.tcl : Pass-through stages held beside their pins
# ============================================================================

# The first stage of the 288-bit bus sits in the band between the west banks,
# at the input pins, and the second in the band between the east banks, at
# the output pins. The bus then has a whole cycle to cross the core. The
# regions are inclusive: other cells may share them.
proc hold_in_region {name box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    error "no cell matches $patterns for region $name"
  }
  puts "floorplan: $members cells held in $name"
}

set band_margin $macro_row_halo
hold_in_region passthrough_in \
  [list $core_x0 [expr {$west_y0 + $band_margin}] $south_x0 [expr {$west_y1 - $band_margin}]] \
  {u_passthrough.stage_* u_passthrough.u_gate_stage*}
hold_in_region passthrough_out \
  [list $south_x1 [expr {$east_y0 + $band_margin}] $core_x1 [expr {$east_y1 - $band_margin}]] \
  {u_passthrough.pt_out_* u_passthrough.u_gate_out*}
