# ============================================================================
# pdn.tcl : Rails, M8 and M9 mesh, SRAM supply stacks
# ============================================================================

source flow/setup.tcl
load_design

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2 along the rows. The M9 straps cross the rails and carry
# via stacks down to M2. The M9 pitch is under the SRAM width, so each macro
# is crossed by both nets.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset [expr {$mesh_pitch_m9 / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $mesh_cut_pitch -max_columns $stack_columns

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The macros' supply pins are M4 bars across their width; the M9 straps above
# reach them by via stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo $macro_row_halo
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $mesh_cut_pitch -max_columns $stack_columns

pdngen

# ----------------------------------------------------------------------------
# M8 straps
# ----------------------------------------------------------------------------

# An M8 strap runs along the rails, so a wide one would cut the stacks of the
# other net's rails under it along their whole length. Each M8 strap is
# therefore drawn after the grid, narrow and centred on a rail of its own net,
# where it joins that net's stacks under every M9 strap it crosses. It stops
# short of any M8 shape of the other net.
set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set m8       [$tech findLayer M8]
set spacing  [dbu 0.04]
set half     [expr {[dbu $mesh_width_m8] / 2}]
set core     [$block getCoreArea]
set row_step [dbu 0.27]
set first_vss [$core yMin]

# M8 shapes and vias of a net, which a strap of the other net must clear.
proc m8_keepouts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] eq "M8"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# The rows start with a VSS rail at the bottom of the core.
set first_rail_net ""
foreach swire [[$block findNet VSS] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M2" && [$sbox yMin] < $first_vss && [$sbox yMax] > $first_vss} {
      set first_rail_net VSS
    }
  }
}
if {$first_rail_net ne "VSS"} {
  error "no VSS rail at the bottom of the core"
}

# Via stacks of a net by the height of their centre, as x ranges.
proc stacks_by_height {net} {
  set stacks {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        dict lappend stacks [expr {([$sbox yMin] + [$sbox yMax]) / 2}] [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $stacks
}

# A piece is kept only where it lands on a stack of its own net.
proc draw_piece {swire layer stacks x0 x1 y half} {
  if {![dict exists $stacks $y]} { return 0 }
  foreach range [dict get $stacks $y] {
    lassign $range via_x0 via_x1
    if {$via_x1 > $x0 && $via_x0 < $x1} {
      odb::dbSBox_create $swire $layer $x0 [expr {$y - $half}] $x1 [expr {$y + $half}] STRIPE
      return 1
    }
  }
  return 0
}

# The SRAMs' supply stacks stand off the rails, so an M8 strap crossing a
# macro would meet their M8 pads a few nanometres off its edge (spacing and
# minimum step). The straps stop short of every macro; the M9 straps feed the
# macros through their own stacks.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set drawn 0
foreach {net_name other_name rail_offset} {VSS VDD 0 VDD VSS 1} {
  set net      [$block findNet $net_name]
  set other    [$block findNet $other_name]
  set keepouts [concat [m8_keepouts $other] $macro_boxes]
  set stacks   [stacks_by_height $net]
  set swire    [odb::dbSWire_create $net ROUTED]
  set start [expr {$first_vss + [dbu $mesh_offset_m8] + $rail_offset * ([dbu [expr {$mesh_pitch_m8 / 2}]] + $row_step)}]
  for {set y $start} {$y + $half <= [$core yMax]} {incr y [dbu $mesh_pitch_m8]} {
    set cuts {}
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$y1 + $spacing > $y - $half && $y0 - $spacing < $y + $half} {
        lappend cuts [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}]]
      }
    }
    lappend cuts [list [$core xMax] [$core xMax]]
    set x [$core xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_x0 cut_x1
      if {$cut_x0 > $x} {
        incr drawn [draw_piece $swire $m8 $stacks $x $cut_x0 $y $half]
      }
      set x [expr {max($x, $cut_x1)}]
    }
  }
}
puts "pdn: $drawn M8 strap pieces"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
