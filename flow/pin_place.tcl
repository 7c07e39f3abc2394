# ============================================================================
# pin_place.tcl : Ports in a fixed order on the routing tracks
# ============================================================================

# ----------------------------------------------------------------------------
# Free stretches of each edge
# ----------------------------------------------------------------------------

# The edges are cut by the bank blocks: engine pins lie between the two south
# blocks, pass-through pins in the band between the west (east) blocks, and
# the north pins between the two north blocks, over the root-pointer macros.
set south_x0 $core_x0
set south_x1 $core_x1
set north_x0 $core_x0
set north_x1 $core_x1
set west_y0  $core_y0
set west_y1  $core_y1
set east_y0  $core_y0
set east_y1  $core_y1
set core_ym  [expr {($core_y0 + $core_y1) / 2}]
foreach inst [concat {*}[dict values $bank_macros]] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set west  [expr {$x0 <= $core_x0 + 0.01}]
  set east  [expr {$x1 >= $core_x1 - 0.01}]
  set south [expr {$y0 <= $core_y0 + 0.01}]
  set north [expr {$y1 >= $core_y1 - 0.01}]
  if {$south && $x1 < $core_xm} { set south_x0 [expr {max($south_x0, $x1)}] }
  if {$south && $x0 > $core_xm} { set south_x1 [expr {min($south_x1, $x0)}] }
  if {$north && $west}          { set north_x0 [expr {max($north_x0, $x1)}] }
  if {$north && $east}          { set north_x1 [expr {min($north_x1, $x0)}] }
  if {$west && $y1 < $core_ym}  { set west_y0  [expr {max($west_y0, $y1)}] }
  if {$west && $y0 > $core_ym}  { set west_y1  [expr {min($west_y1, $y0)}] }
  if {$east && $y1 < $core_ym}  { set east_y0  [expr {max($east_y0, $y1)}] }
  if {$east && $y0 > $core_ym}  { set east_y1  [expr {min($east_y1, $y0)}] }
}

# Both ends of a stretch stay clear of the macro halo. The west and east
# stretches are made one, so that each pt_out pin faces its pt_in pin.
set band_y0 [expr {max($west_y0, $east_y0)}]
set band_y1 [expr {min($west_y1, $east_y1)}]
set stretches [dict create \
  left   [list $band_y0  $band_y1] \
  right  [list $band_y0  $band_y1] \
  bottom [list $south_x0 $south_x1] \
  top    [list $north_x0 $north_x1]]
dict for {edge ends} $stretches {
  lassign $ends low high
  dict set stretches $edge [list [dbu [expr {$low + $macro_row_halo}]] [dbu [expr {$high - $macro_row_halo}]]]
}

# ----------------------------------------------------------------------------
# Ports of each group in order
# ----------------------------------------------------------------------------

# Bus bits by port name, from bit 0 up
set port_bits {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc ports_in_order {names} {
  set ports {}
  foreach name $names {
    if {![dict exists $::port_bits $name]} {
      error "pin order names $name, which is no port of the block"
    }
    foreach bit [lsort -integer -index 0 [dict get $::port_bits $name]] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

# ----------------------------------------------------------------------------
# Pin slots on the tracks
# ----------------------------------------------------------------------------

# Neighbouring pins take the edge's two pin layers in turn. The step between
# them is a multiple of half the common pitch of both layers' tracks, so that
# every pin of a layer lies the same whole number of tracks from the next.
set die [$block getDieArea]
set tech [$db getTech]

proc track_offsets {layer axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  set lines [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]
}

proc on_track {layer axis position} {
  lassign [track_offsets $layer $axis] origin pitch
  expr {$origin + round(double($position - $origin) / $pitch) * $pitch}
}

proc gcd {a b} {
  expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]}
}

# Pin shape of the layer's least width and least area, length even in DBU.
proc pin_shape {layer} {
  set layer [$::tech findLayer $layer]
  set width [$layer getWidth]
  set length [expr {max(2 * $width, int(ceil(double([$layer getArea]) / $width)))}]
  list $width [expr {$length + $length % 2}]
}

proc place_on_edge {name layer edge along} {
  lassign [pin_shape $layer] width length
  set inset [expr {$length / 2}]
  switch $edge {
    left   { set x [expr {[$::die xMin] + $inset}]; set y $along; set size [list $length $width] }
    right  { set x [expr {[$::die xMax] - $inset}]; set y $along; set size [list $length $width] }
    bottom { set x $along; set y [expr {[$::die yMin] + $inset}]; set size [list $width $length] }
    top    { set x $along; set y [expr {[$::die yMax] - $inset}]; set size [list $width $length] }
  }
  place_pin -pin_name $name -layer $layer \
    -location [list [um $x] [um $y]] -pin_size [lmap value $size {um $value}]
}

# ----------------------------------------------------------------------------
# Positions along each edge
# ----------------------------------------------------------------------------

# Each group of an edge gets a share of the free stretch in proportion to its
# pins and is centred in it. The step is the widest that fits every group.
set positions {}
foreach edge {left bottom top} {
  set layers [expr {$edge in {left right} ? $pin_layers_horizontal : $pin_layers_vertical}]
  set axis   [expr {$edge in {left right} ? "y" : "x"}]
  lassign [dict get $stretches $edge] low high

  set pitches [lmap layer $layers {lindex [track_offsets $layer $axis] 1}]
  set common [lindex $pitches 0]
  foreach pitch $pitches { set common [expr {$common * $pitch / [gcd $common $pitch]}] }
  set unit [expr {[llength $layers] > 1 ? $common / 2 : $common}]

  set groups {}
  set total 0
  foreach {group names} [dict get $pin_order $edge] {
    set ports [ports_in_order $names]
    lappend groups $group $ports
    incr total [llength $ports]
  }

  set step 0
  foreach {group ports} $groups {
    set share [expr {double($high - $low) * [llength $ports] / $total}]
    if {[llength $ports] > 1} {
      set widest [expr {int($share / (([llength $ports] - 1) * $unit)) * $unit}]
      set step [expr {$step ? min($step, $widest) : $widest}]
    }
  }
  if {$step < $unit} {
    error "$total pins do not fit the $edge edge at $unit DBU"
  }

  set start $low
  foreach {group ports} $groups {
    set share [expr {double($high - $low) * [llength $ports] / $total}]
    set first [expr {round($start + ($share - ([llength $ports] - 1) * $step) / 2)}]
    set first [on_track [lindex $layers 0] $axis $first]
    set index 0
    foreach name $ports {
      set layer [lindex $layers [expr {$index % [llength $layers]}]]
      dict lappend positions $edge [list $name $layer [on_track $layer $axis [expr {$first + $index * $step}]]]
      incr index
    }
    set start [expr {$start + $share}]
  }
  puts [format "floorplan: %s edge, %d pins, step %.3f um" $edge $total [um $step]]
}

# Each pt_out pin takes the height and layer of its pt_in pin.
set inputs [dict get $positions left]
set outputs [ports_in_order [concat {*}[dict values [dict get $pin_order right]]]]
if {[llength $outputs] != [llength $inputs]} {
  error "[llength $inputs] west pins against [llength $outputs] east pins"
}
foreach name $outputs input $inputs {
  set twin [string map {pt_out_ pt_in_} $name]
  if {[lindex $input 0] ne $twin} {
    error "$name faces [lindex $input 0], not $twin"
  }
  dict lappend positions right [list $name {*}[lrange $input 1 2]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set placed {}
dict for {edge pins} $positions {
  foreach pin $pins {
    lassign $pin name layer along
    if {[dict exists $placed $name]} {
      error "$name stands twice in the pin order"
    }
    place_on_edge $name $layer $edge $along
    dict set placed $name $edge
  }
}

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![dict exists $placed [$term getName]]} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  error "ports without a place in the pin order: [lrange $unplaced 0 9]"
}
