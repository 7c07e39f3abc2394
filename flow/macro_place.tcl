# ============================================================================
# macro_place.tcl : SRAM blocks around the crossbar, channel blockages
# ============================================================================

set core   [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_xm [expr {($core_x0 + $core_x1) / 2}]

# ----------------------------------------------------------------------------
# Find the macros
# ----------------------------------------------------------------------------

# Bank macros by bank number and master, root-pointer macros by master.
set bank_macros {}
set root_macros {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-3])\\?\]} $name -> bank]} {
    dict lappend bank_macros $bank,[$master getName] $inst
  } elseif {[$master getName] eq "fakeram_256x64"} {
    lappend root_macros $inst
  } else {
    error "macro $name ([$master getName]) belongs to no bank and holds no root pointers"
  }
}

foreach bank {0 1 2 3} {
  foreach {master count} {fakeram_256x128 2 fakeram7_128x64 2} {
    if {![dict exists $bank_macros $bank,$master] || [llength [dict get $bank_macros $bank,$master]] != $count} {
      error "bank $bank needs $count $master macros"
    }
  }
}
if {[llength $root_macros] != 2} {
  error "two fakeram_256x64 root-pointer macros expected, found [llength $root_macros]"
}

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Bank blocks
# ----------------------------------------------------------------------------

# Bank 0 south-west, 1 north-west, 2 north-east, 3 south-east. Each block has
# the two descriptor macros in the outer and middle columns and the two tag
# macros stacked in the inner column against the south or north edge. The
# macros' pins are on their left edge, so the west blocks are mirrored to face
# the core. The space above (or below) the tags stays open to the core.
foreach {bank west north} {0 1 0  1 1 1  2 0 1  3 0 0} {
  lassign [dict get $bank_macros $bank,fakeram_256x128] desc_outer desc_middle
  lassign [dict get $bank_macros $bank,fakeram7_128x64] tag_edge tag_inner

  set width       [um [[$desc_outer getMaster] getWidth]]
  set desc_height [um [[$desc_outer getMaster] getHeight]]
  set tag_height  [um [[$tag_edge getMaster] getHeight]]
  set step        [expr {$width + $macro_channel}]

  if {$west} {
    set orient   MY
    set x_outer  $core_x0
    set x_middle [expr {$core_x0 + $step}]
    set x_inner  [expr {$core_x0 + 2 * $step}]
  } else {
    set orient   R0
    set x_outer  [expr {$core_x1 - $width}]
    set x_middle [expr {$core_x1 - $width - $step}]
    set x_inner  [expr {$core_x1 - $width - 2 * $step}]
  }

  if {$north} {
    set y_desc      [expr {$core_y1 - $desc_height}]
    set y_tag_edge  [expr {$core_y1 - $tag_height}]
    set y_tag_inner [expr {$core_y1 - 2 * $tag_height - $macro_channel}]
  } else {
    set y_desc      $core_y0
    set y_tag_edge  $core_y0
    set y_tag_inner [expr {$core_y0 + $tag_height + $macro_channel}]
  }

  place $desc_outer  $x_outer  $y_desc      $orient
  place $desc_middle $x_middle $y_desc      $orient
  place $tag_edge    $x_inner  $y_tag_edge  $orient
  place $tag_inner   $x_inner  $y_tag_inner $orient
}

# ----------------------------------------------------------------------------
# Root-pointer macros
# ----------------------------------------------------------------------------

# Back to back at the middle of the north edge, beside the walker and the
# memory-read pins, with their pins facing west and east.
lassign $root_macros root_west root_east
set root_width  [um [[$root_west getMaster] getWidth]]
set root_height [um [[$root_west getMaster] getHeight]]
set root_y      [expr {$core_y1 - $root_height}]

place $root_west [expr {$core_xm - $macro_channel / 2 - $root_width}] $root_y R0
place $root_east [expr {$core_xm + $macro_channel / 2}]               $root_y MY

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# A soft blockage fills each gap of at most two channels between two macros
# that face each other, so that the placer leaves the channels to the wires.
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set channel_limit [dbu [expr {2 * $macro_channel}]]
set channels 0
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set overlap_x0 [expr {max([$a xMin], [$b xMin])}]
    set overlap_x1 [expr {min([$a xMax], [$b xMax])}]
    set overlap_y0 [expr {max([$a yMin], [$b yMin])}]
    set overlap_y1 [expr {min([$a yMax], [$b yMax])}]
    set box {}
    if {$overlap_y1 > $overlap_y0 && $overlap_x0 > $overlap_x1 && $overlap_x0 - $overlap_x1 <= $channel_limit} {
      set box [list $overlap_x1 $overlap_y0 $overlap_x0 $overlap_y1]
    } elseif {$overlap_x1 > $overlap_x0 && $overlap_y0 > $overlap_y1 && $overlap_y0 - $overlap_y1 <= $channel_limit} {
      set box [list $overlap_x0 $overlap_y1 $overlap_x1 $overlap_y0]
    }
    if {$box ne ""} {
      set blockage [odb::dbBlockage_create $block {*}$box]
      $blockage setSoft
      incr channels
    }
  }
}
puts "floorplan: [llength $macros] macros, $channels channel blockages"
