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
# is crossed by both nets. The first strap is VSS.
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with GROUND
add_pdn_stripe  -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch_m9 -offset $mesh_offset_m9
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

set block    [ord::get_db_block]
set tech     [[ord::get_db] getTech]
set m8       [$tech findLayer M8]
set spacing  [dbu 0.04]
set half     [expr {[dbu $mesh_width_m8] / 2}]
set core     [$block getCoreArea]
set row_step [dbu 0.27]
set first_vss [$core yMin]

# Macro outlines.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Over the macro blocks there are no rails, so the M8 straps there are wide
# and join every M9 strap of their net by a via array. Without them the M9
# straps over a macro column carry its whole current to their ends, since a
# bump feeds only the straps under its pad. Each strap runs on the rows' grid
# across the macros, the channels between them and their halo, which holds a
# fed M9 strap of each net. It stops there, because under it the other net's
# rails would lose their stacks. Stacks in its way are taken out: every one
# of the other net, and those of its own net that reach within the clearance
# without lying inside it. The stacks of its own net that it covers keep
# their M7 to M8 vias, which land on it, unless a via has a single cut, and
# give up their M8 to M9 vias to the array.

set wide_half [expr {[dbu $macro_strap_width] / 2}]
set clearance [dbu $macro_strap_clearance]
set margin    [dbu $macro_row_halo]

# Cuts of a via shape. A stack clipped by a macro pin's end may be a single
# cut wide, which a wide M8 strap cannot take (two cuts from below).
proc cut_count {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL" || ![$via hasParams]} {
    return 1
  }
  set params [$via getViaParams]
  return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
}

# Layers that a supply shape touches.
proc shape_layers {sbox} {
  if {![$sbox isVia]} {
    return [list [[$sbox getTechLayer] getName]]
  }
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Stack shapes of a net between M3 and M8, as {sbox layers centre y0 y1 x0 x1}.
proc stack_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layers [shape_layers $sbox]
      if {[lindex $layers 0] in {M1 M2 M9} && [lindex $layers end] in {M1 M2 M9}} continue
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      lappend shapes [list $sbox $layers $centre [$sbox yMin] [$sbox yMax] [$sbox xMin] [$sbox xMax]]
    }
  }
  return $shapes
}

# M9 straps of a net, as {x0 x1}.
proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [list [$sbox xMin] [$sbox xMax]]
      }
    }
  }
  return $straps
}

# Spans of a strap at height y: the macros that hold it with their halo,
# merged.
proc macro_spans {y} {
  set spans {}
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$y - $::wide_half - $::clearance >= $y0 - $::margin && $y + $::wide_half + $::clearance <= $y1 + $::margin} {
      lappend spans [list [expr {$x0 - $::margin}] [expr {$x1 + $::margin}]]
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $span 0] <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  return [lmap span $merged {
    list [expr {max([$::core xMin], [lindex $span 0])}] [expr {min([$::core xMax], [lindex $span 1])}]
  }]
}

# One via array for each size of crossing, cut like the stacks' own M8 to M9 vias.
set stack_via ""
foreach via [$block getVias] {
  if {[string match via8_9_* [$via getName]]} {
    set stack_via $via
    break
  }
}
if {$stack_via eq ""} {
  error "no M8 to M9 via in the stacks"
}
proc crossing_via {width height} {
  set name array8_9_${width}_$height
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set params [$::stack_via getViaParams]
  set cut    [$params getXCutSize]
  set pitch  [expr {$cut + [$params getXCutSpacing]}]
  set edge   [dbu 0.04]
  set cols   [expr {($width - 2 * $edge - $cut) / $pitch + 1}]
  set rows   [expr {($height - 2 * $edge - $cut) / $pitch + 1}]
  set x_enclosure [expr {($width - ($cols - 1) * $pitch - $cut) / 2}]
  set y_enclosure [expr {($height - ($rows - 1) * $pitch - $cut) / 2}]
  $params setNumCutCols $cols
  $params setNumCutRows $rows
  $params setXTopEnclosure $x_enclosure
  $params setYTopEnclosure $y_enclosure
  $params setXBottomEnclosure $x_enclosure
  $params setYBottomEnclosure $y_enclosure
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  $via setViaGenerateRule [$::stack_via getViaGenerateRule]
  return $via
}

set wide    0
set arrays  0
set removed 0
set cleared {}
set shapes_of [dict create VDD [stack_shapes [$block findNet VDD]] VSS [stack_shapes [$block findNet VSS]]]
foreach {net_name other_name rail_offset} {VSS VDD 0 VDD VSS 1} {
  set net    [$block findNet $net_name]
  set straps [m9_straps $net]
  set swire  [odb::dbSWire_create $net ROUTED]
  set start  [expr {$first_vss + [dbu $macro_strap_offset] + $rail_offset * ([dbu [expr {$macro_strap_pitch / 2}]] + $row_step)}]
  for {set y $start} {$y + $wide_half <= [$core yMax]} {incr y [dbu $macro_strap_pitch]} {
    set y0 [expr {$y - $wide_half}]
    set y1 [expr {$y + $wide_half}]
    foreach span [macro_spans $y] {
      lassign $span x0 x1

      # stacks in the way, by their centre
      set doomed {}
      foreach {owner whole} [list $other_name 1 $net_name 0] {
        foreach shape [dict get $shapes_of $owner] {
          lassign $shape sbox layers centre shape_y0 shape_y1 shape_x0 shape_x1
          if {$shape_y1 + $clearance <= $y0 || $shape_y0 - $clearance >= $y1} continue
          if {$shape_x1 + $clearance <= $x0 || $shape_x0 - $clearance >= $x1} continue
          if {!$whole && ("M8" ni $layers || ($shape_y0 >= $y0 && $shape_y1 <= $y1
                                              && ($layers ne {M7 M8} || [cut_count $sbox] > 1)))} continue
          dict set doomed $owner,$centre 1
        }
      }
      foreach owner [list $other_name $net_name] {
        foreach shape [dict get $shapes_of $owner] {
          lassign $shape sbox layers centre
          if {[dict exists $doomed $owner,$centre] && ![dict exists $cleared $sbox]} {
            odb::dbSBox_destroy $sbox
            dict set cleared $sbox 1
            incr removed
          }
        }
      }

      odb::dbSBox_create $swire $m8 $x0 $y0 $x1 $y1 STRIPE
      incr wide

      # one via array at each crossing with an M9 strap of its net
      foreach strap $straps {
        lassign $strap strap_x0 strap_x1
        if {$strap_x0 < $x0 || $strap_x1 > $x1} continue
        foreach shape [dict get $shapes_of $net_name] {
          lassign $shape sbox layers centre shape_y0 shape_y1 shape_x0 shape_x1
          if {$layers eq {M8 M9} && ![dict exists $cleared $sbox]
              && $shape_x0 < $strap_x1 && $shape_x1 > $strap_x0 && $shape_y0 < $y1 && $shape_y1 > $y0} {
            odb::dbSBox_destroy $sbox
            dict set cleared $sbox 1
          }
        }
        set via [crossing_via [expr {$strap_x1 - $strap_x0}] [expr {$y1 - $y0}]]
        odb::dbSBox_create $swire $via [expr {($strap_x0 + $strap_x1) / 2}] $y STRIPE
        incr arrays
      }
    }
  }
}
puts "pdn: $wide M8 straps over the macros, $arrays M8 to M9 via arrays, $removed stack shapes cleared"

# Between the rows, an M8 strap runs along the rails, so a wide one would cut
# the stacks of the other net's rails under it along their whole length. Each
# M8 strap there is narrow and centred on a rail of its own net, where it
# joins that net's stacks under every M9 strap it crosses. It stops short of
# any M8 shape of the other net, the wide straps included.

# M8 shapes and vias of a net, which a strap of the other net must clear.
# A wide strap keeps the wide spacing of the layer's table from a parallel
# narrow one.
proc m8_keepouts {net} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] eq "M8"} {
        set margin 0
        if {![$sbox isVia] && [$sbox yMax] - [$sbox yMin] >= [dbu $::macro_strap_width]} {
          set margin [expr {[dbu $::macro_strap_spacing] - $::spacing}]
        }
        lappend boxes [list [expr {[$sbox xMin] - $margin}] [expr {[$sbox yMin] - $margin}] \
                            [expr {[$sbox xMax] + $margin}] [expr {[$sbox yMax] + $margin}]]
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


# ----------------------------------------------------------------------------
# M9 straps between the stacks
# ----------------------------------------------------------------------------

# Midway between two M9 straps of the grid lies one more strap, of the net of
# its nearer neighbour, so that the nets alternate in pairs. It has no stacks,
# so it takes no routing, and joins every M8 strap of its net that it crosses
# by a via array. It halves the north-south resistance of the mesh, and puts
# four straps of each net under a bump's pad.
set m9      [$tech findLayer M9]
set m9_half [expr {[dbu $mesh_width] / 2}]
set split   0
set joints  0
foreach {net_name offset} [list VDD [expr {$mesh_offset_m9 + $mesh_pitch_m9 / 4}] VSS [expr {$mesh_offset_m9 + 3 * $mesh_pitch_m9 / 4}]] {
  set net   [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set m8_shapes {}
  foreach other_swire [$net getSWires] {
    foreach sbox [$other_swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        lappend m8_shapes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  for {set x [expr {[$core xMin] + [dbu $offset]}]} {$x + $m9_half <= [$core xMax]} {incr x [dbu $mesh_pitch_m9]} {
    set x0 [expr {$x - $m9_half}]
    set x1 [expr {$x + $m9_half}]
    odb::dbSBox_create $swire $m9 $x0 [$core yMin] $x1 [$core yMax] STRIPE
    incr split
    # A narrow strap may run inside a wide one, which has the array already.
    set joined {}
    foreach box [lsort -integer -decreasing -index 4 [lmap box $m8_shapes {
      lassign $box box_x0 box_y0 box_x1 box_y1
      list {*}$box [expr {$box_y1 - $box_y0}]
    }]] {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$box_x0 > $x0 || $box_x1 < $x1} continue
      set inside 0
      foreach range $joined {
        if {$box_y0 < [lindex $range 1] && $box_y1 > [lindex $range 0]} {
          set inside 1
        }
      }
      if {$inside} continue
      lappend joined [list $box_y0 $box_y1]
      set via [crossing_via [expr {$x1 - $x0}] [expr {$box_y1 - $box_y0}]]
      odb::dbSBox_create $swire $via $x [expr {($box_y0 + $box_y1) / 2}] STRIPE
      incr joints
    }
  }
}
puts "pdn: $split M9 straps between the stacks, $joints M8 to M9 via arrays"

# ----------------------------------------------------------------------------
# Stacks under the M9 straps between the stacks, over the macros
# ----------------------------------------------------------------------------

# Where a design sets macro_split_stacks, each M9 strap between the stacks
# that crosses a macro gets the stacks of its net as well, down to the
# macro's M4 bars, copied from the nearest stacked strap of its net over the
# same macro. A macro draws its current through the bars near its centre,
# and a stack has a single V5 cut, so the stacks there carry most of the
# macro's drop; the copies halve the way from the bars' centre to the grid.
# Over a macro no signal runs on M4, and the copies take no track of the
# rows. Only stacks that the wide M8 straps left are copied, and only onto
# bars that hold the whole stack.
if {[info exists macro_split_stacks] && $macro_split_stacks} {
  set bar_margin [dbu 0.048]
  set copied 0
  foreach {net_name offset} [list VDD [expr {$mesh_offset_m9 + $mesh_pitch_m9 / 4}] VSS [expr {$mesh_offset_m9 + 3 * $mesh_pitch_m9 / 4}]] {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    # stack shapes of the net between M4 and M8 (wires only where narrow),
    # by their x centre
    set column_shapes [dict create]
    foreach other_swire [$net getSWires] {
      foreach sbox [$other_swire getWires] {
        set layers [shape_layers $sbox]
        if {[lindex $layers 0] ni {M4 M5 M6 M7 M8}} continue
        if {![$sbox isVia] && ([$sbox xMax] - [$sbox xMin] > [dbu 1.0] && [$sbox yMax] - [$sbox yMin] > [dbu 1.0])} continue
        if {![$sbox isVia] && [lindex $layers 0] eq "M8" && [$sbox xMax] - [$sbox xMin] > [dbu $mesh_width]} continue
        # the wide straps' arrays: each M9 strap has its own
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL" && [string match array8_9_* [[$sbox getBlockVia] getName]]} continue
        dict lappend column_shapes [expr {([$sbox xMin] + [$sbox xMax]) / 2}] $sbox
      }
    }
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      set mx0 [expr {[$box xMin] + $bar_margin}]
      set mx1 [expr {[$box xMax] - $bar_margin}]
      # the stacked columns of the net over this macro: x centres of its
      # M4 to M5 vias inside the macro, with their shapes there
      set columns {}
      set half_stack 0
      dict for {centre sboxes} $column_shapes {
        set inside {}
        set full 1
        foreach sbox $sboxes {
          if {[$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
          if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
          lappend inside $sbox
          if {[$sbox isVia] && [lindex [shape_layers $sbox] 0] eq "M4"} {
            if {[$sbox xMin] < $mx0 || [$sbox xMax] > $mx1} { set full 0 }
          }
        }
        set has_bar_via 0
        foreach sbox $inside {
          if {[$sbox isVia] && [lindex [shape_layers $sbox] 0] eq "M4"} { set has_bar_via 1 }
        }
        if {$full && $has_bar_via} {
          lappend columns [list $centre $inside]
          foreach sbox $inside {
            set half_stack [expr {max($half_stack, ([$sbox xMax] - [$sbox xMin]) / 2)}]
          }
        }
      }
      if {![llength $columns]} continue
      # the net's M9 straps between the stacks over the macro
      for {set x [expr {[$core xMin] + [dbu $offset]}]} {$x + $m9_half <= [$core xMax]} {incr x [dbu $mesh_pitch_m9]} {
        if {$x - $half_stack < $mx0 || $x + $half_stack > $mx1} continue
        set nearest [lindex [lsort -integer -index 0 [lmap column $columns {
          list [expr {abs([lindex $column 0] - $x)}] {*}$column
        }]] 0]
        lassign $nearest distance centre sboxes
        set dx [expr {$x - $centre}]
        foreach sbox $sboxes {
          if {[$sbox isVia]} {
            set via [$sbox getBlockVia]
            if {$via eq "NULL"} { set via [$sbox getTechVia] }
            set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2 + $dx}]
            set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set copy [odb::dbSBox_create $swire $via $cx $cy STRIPE]
            if {[$copy xMin] != [$sbox xMin] + $dx || [$copy yMin] != [$sbox yMin]} {
              error "a stack via copied to ($cx, $cy) does not keep its shape"
            }
          } else {
            odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
                [expr {[$sbox xMax] + $dx}] [$sbox yMax] [$sbox getWireShapeType]
          }
          incr copied
        }
      }
    }
  }
  puts "pdn: $copied stack shapes copied under the M9 straps between the stacks over the macros"
}

# ----------------------------------------------------------------------------
# Side stacks over the small macros
# ----------------------------------------------------------------------------

# The tag macros draw the highest current density of the block, and at SS
# the drop inside them, through the stacks over their bars, still reached
# the limit with a stack under every M9 strap. Where a design lists masters
# in macro_side_stacks, each stack over such a macro gets a copy on either
# side under the same M9 strap, from the M4 bar up to M8. A copy lands on
# the wide M8 strap where its stack does, and otherwise on the stack's own
# M8 piece, which is widened to the strap's width. Copies stay clear of the
# macro's edges, where its signal pins are reached.
if {[info exists macro_side_stacks] && [llength $macro_side_stacks]} {
  set side      [dbu $macro_side_offset]
  set edge_keep [dbu $macro_side_edge]
  set sided 0
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes {}
    foreach other_swire [$net getSWires] {
      foreach sbox [$other_swire getWires] {
        set layers [shape_layers $sbox]
        if {[lindex $layers 0] ni {M4 M5 M6 M7 M8}} continue
        if {[$sbox isVia] && [lindex $layers end] eq "M9"} continue
        if {![$sbox isVia] && ([$sbox xMax] - [$sbox xMin] > [dbu 0.5] || [$sbox yMax] - [$sbox yMin] > [dbu 0.5])} continue
        lappend shapes $sbox
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $macro_side_stacks} continue
      set box [$inst getBBox]
      set mx0 [expr {[$box xMin] + $edge_keep}]
      set mx1 [expr {[$box xMax] - $edge_keep}]
      # the stacks over this macro, by their centre
      set columns [dict create]
      foreach sbox $shapes {
        if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
        if {[$sbox yMin] < [$box yMin] || [$sbox yMax] > [$box yMax]} continue
        dict lappend columns [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]] $sbox
      }
      dict for {centre sboxes} $columns {
        set bar_via 0
        set pad ""
        foreach sbox $sboxes {
          set layers [shape_layers $sbox]
          if {[$sbox isVia] && [lindex $layers 0] eq "M4"} { set bar_via 1 }
          if {![$sbox isVia] && [lindex $layers 0] eq "M8"} { set pad $sbox }
        }
        if {!$bar_via} continue
        set made {}
        foreach dx [list [expr {-$side}] $side] {
          set x0 [expr {min(0, $dx) + [tcl::mathfunc::min {*}[lmap sbox $sboxes {$sbox xMin}]]}]
          set x1 [expr {max(0, $dx) + [tcl::mathfunc::max {*}[lmap sbox $sboxes {$sbox xMax}]]}]
          if {$x0 < $mx0 || $x1 > $mx1} continue
          foreach sbox $sboxes {
            if {$sbox eq $pad} continue
            if {[$sbox isVia]} {
              set via [$sbox getBlockVia]
              if {$via eq "NULL"} { set via [$sbox getTechVia] }
              set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2 + $dx}]
              set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
              odb::dbSBox_create $swire $via $cx $cy STRIPE
            } else {
              odb::dbSBox_create $swire [$sbox getTechLayer] [expr {[$sbox xMin] + $dx}] [$sbox yMin] \
                  [expr {[$sbox xMax] + $dx}] [$sbox yMax] [$sbox getWireShapeType]
            }
          }
          lappend made $dx
          incr sided
        }
        # the M8 piece reaches every copy
        if {$pad ne "" && [llength $made]} {
          set px0 [expr {[$pad xMin] + min(0, [tcl::mathfunc::min {*}$made])}]
          set px1 [expr {[$pad xMax] + max(0, [tcl::mathfunc::max {*}$made])}]
          odb::dbSBox_create $swire [$pad getTechLayer] $px0 [$pad yMin] $px1 [$pad yMax] [$pad getWireShapeType]
        }
      }
    }
  }
  puts "pdn: $sided side stacks over the macros of $macro_side_stacks"
}

# ----------------------------------------------------------------------------
# V5 cuts of the stacks
# ----------------------------------------------------------------------------

# pdngen gives every stack a single V5 cut, which holds more than half of
# the stack's resistance (11.8 of about 20 ohm) and most of the drop inside
# the tag macros. Its M5 and M6 pieces are as long as the stack's other
# cuts, so where a design sets stack_v5_cuts each single V5 becomes a row of
# that many cuts of the same size and rule, at the stacks' cut pitch.
if {[info exists stack_v5_cuts] && $stack_v5_cuts > 1} {
  set rows_of [dict create]
  foreach via [$block getVias] {
    if {![string match via5_6_* [$via getName]] || ![$via hasParams]} continue
    set params [$via getViaParams]
    if {[$params getNumCutRows] * [$params getNumCutCols] != 1} continue
    set name [$via getName]_x$stack_v5_cuts
    set row [$block findVia $name]
    if {$row eq "NULL"} {
      $params setNumCutCols $stack_v5_cuts
      set row [odb::dbVia_create $block $name]
      $row setViaParams $params
      $row setViaGenerateRule [$via getViaGenerateRule]
    }
    dict set rows_of $via $row
  }
  set widened 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL" || ![dict exists $rows_of [$sbox getBlockVia]]} continue
        set cx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set cy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set type [$sbox getWireShapeType]
        set row [dict get $rows_of [$sbox getBlockVia]]
        odb::dbSBox_destroy $sbox
        set wide [odb::dbSBox_create $swire $row $cx $cy $type]
        if {([$wide xMin] + [$wide xMax]) / 2 != $cx || ([$wide yMin] + [$wide yMax]) / 2 != $cy} {
          error "a V5 row at ($cx, $cy) is not centred on its stack"
        }
        incr widened
      }
    }
  }
  puts "pdn: $widened stack V5 vias made rows of $stack_v5_cuts cuts"
}

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
