# ============================================================================
# check_floorplan.tcl : Placed design and settings against floorplan targets
# ============================================================================

source flow/config.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name passed detail} {
  puts [format "%-6s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} { incr ::failures }
}

proc um {value} {
  expr {$value / $::scale}
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
verdict settings:utilization [expr {$core_utilization == 0.50}] "starting utilization $core_utilization, target 0.50"
verdict settings:aspect      [expr {$core_aspect == 1.4}] "width over height $core_aspect, target 1.4"
verdict settings:signal_top  [expr {[lsearch $layer_order $signal_layer_top] >= 0 && [lsearch $layer_order $signal_layer_top] <= [lsearch $layer_order M7]}] \
  "signals up to $signal_layer_top, limit M7"
verdict settings:supply      [expr {[lsort $supply_layers] eq [lsort {M1 M2 M8 M9}]}] "supply on $supply_layers, target M1 M2 M8 M9"
set pin_layers [concat $pin_layers_horizontal $pin_layers_vertical]
set pin_layers_ok 1
foreach layer $pin_layers {
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $signal_layer_top]} { set pin_layers_ok 0 }
}
verdict settings:pin_layers  $pin_layers_ok "pins on $pin_layers"
verdict settings:channels    [expr {2 * $macro_row_halo >= $macro_channel}] \
  "row halo $macro_row_halo um clears channels of $macro_channel um"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_w  [expr {$core_x1 - $core_x0}]
set core_h  [expr {$core_y1 - $core_y0}]
set aspect  [expr {$core_w / $core_h}]
verdict outline:aspect [expr {abs($aspect - 1.4) <= 0.02}] [format "core %.2f x %.2f um, %.3f to 1" $core_w $core_h $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_w * $core_h)}]
verdict outline:utilization [expr {$utilization >= 0.45 && $utilization <= 0.60}] \
  [format "%.3f placed (cells %.0f um2, macros %.0f um2), 0.45 to 0.60 after repair" $utilization $cell_area $macro_area]

# A level that takes atc's outline as given reports its starting utilization
# against the 50% from which that outline was derived.
if {[info exists outline_held_reason]} {
  lassign $core_size held_width held_height
  verdict outline:held [expr {abs($core_w - $held_width) < 0.001 && abs($core_h - $held_height) < 0.001}] \
    [format "core %.2f x %.2f um, held at %.2f x %.2f um; starting utilization %.3f against 0.50, %s" \
      $core_w $core_h $held_width $held_height $utilization $outline_held_reason]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

verdict macros:count [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 planned"

# West banks (0, 1) are mirrored so that their left-edge pins face the core;
# the root-pointer macros stand back to back at the north edge.
set core_xm [expr {($core_x0 + $core_x1) / 2}]
set core_ym [expr {($core_y0 + $core_y1) / 2}]
set wrong {}
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [$inst getBBox]
  set x      [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  set y      [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
  set west   [expr {$x < $core_xm}]
  set north  [expr {$y > $core_ym}]
  if {[regexp {g_bank\\?\[([0-3])\\?\]} $name -> bank]} {
    set want_west  [expr {$bank == 0 || $bank == 1}]
    set want_north [expr {$bank == 1 || $bank == 2}]
    set want       [expr {$want_west ? "MY" : "R0"}]
    if {$west != $want_west || $north != $want_north || $orient ne $want} {
      lappend wrong "$name $orient"
    }
  } else {
    set want [expr {$west ? "R0" : "MY"}]
    if {!$north || [um [$box yMax]] < $core_y1 - 0.01 || $orient ne $want} {
      lappend wrong "$name $orient"
    }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend wrong "$name [$inst getPlacementStatus]"
  }
}
verdict macros:placement [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join $wrong ", "] : "banks in their corners, pins facing the core"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set halo [expr {round($macro_row_halo * $scale) - 1}]
set intruders 0
foreach inst $cells {
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
    }
  }
}
verdict keepout:halo [expr {$intruders == 0}] "$intruders cells within $macro_row_halo um of a macro"

set channels 0
set covered 0
set limit [expr {2 * $macro_channel * $scale}]
foreach first $macros {
  foreach second $macros {
    if {[string compare [$first getName] [$second getName]] >= 0} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set x0 [expr {max([$a xMin], [$b xMin])}]
    set x1 [expr {min([$a xMax], [$b xMax])}]
    set y0 [expr {max([$a yMin], [$b yMin])}]
    set y1 [expr {min([$a yMax], [$b yMax])}]
    set gap {}
    if {$y1 > $y0 && $x0 > $x1 && $x0 - $x1 <= $limit} { set gap [list $x1 $y0 $x0 $y1] }
    if {$x1 > $x0 && $y0 > $y1 && $y0 - $y1 <= $limit} { set gap [list $x0 $y1 $x1 $y0] }
    if {$gap eq ""} continue
    incr channels
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [lindex $gap 0] && [$box yMin] <= [lindex $gap 1] &&
          [$box xMax] >= [lindex $gap 2] && [$box yMax] >= [lindex $gap 3]} {
        incr covered
        break
      }
    }
  }
}
verdict keepout:channels [expr {$channels > 0 && $covered == $channels}] "$covered of $channels macro channels under a soft blockage"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die [$block getDieArea]
proc side_of {box die} {
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}

set misplaced {}
set bad_layers {}
set spans {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {VDD VSS}} continue
  set box [$term getBBox]
  set side [side_of $box $die]
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $pin_layers} { lappend bad_layers "$name $layer" }
    }
  }
  set group [lindex [split $name _] 0]
  if {[regexp {^pt_(in|out)_} $name -> way]} { set group pt_$way }
  if {[regexp {^eng[0-3]_} $name]} { set group eng }
  if {![dict exists $pin_sides $group]} {
    lappend misplaced "$name has no planned side"
  } elseif {[dict get $pin_sides $group] ne $side} {
    lappend misplaced "$name $side"
  }
  if {[regexp {^(eng[0-3]_(req|rsp))_} $name -> part]} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {![dict exists $spans $part]} {
      dict set spans $part [list $x $x]
    } else {
      lassign [dict get $spans $part] low high
      dict set spans $part [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
    }
  }
}
verdict pins:sides [expr {![llength $misplaced]}] [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every port group on its edge"}]
verdict pins:layers [expr {![llength $bad_layers]}] [expr {[llength $bad_layers] ? [join [lrange $bad_layers 0 9] ", "] : "on $pin_layers"}]

# Request then response of eng0, then eng1 and so on, west to east, with no
# overlap between the stretches.
set order {}
foreach engine {0 1 2 3} {
  foreach part {req rsp} {
    if {[dict exists $spans eng${engine}_$part]} { lappend order eng${engine}_$part }
  }
}
set in_order [expr {[llength $order] == 8}]
set previous -1
foreach part $order {
  lassign [dict get $spans $part] low high
  if {$low <= $previous} { set in_order 0 }
  set previous $high
}
verdict pins:engine_order $in_order "south edge, west to east: $order"

# ----------------------------------------------------------------------------
# Pin order and tracks
# ----------------------------------------------------------------------------

# Bus bits by port name, from bit 0 up
set port_bits {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {VDD VSS}} continue
  if {[regexp {^(.+)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict lappend port_bits $name [list 0 $name]
  }
}

proc along_edge {term side} {
  set box [$term getBBox]
  if {$side in {left right}} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_layer {term} {
  [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName
}

# Every pin of an edge in the order of the pin order setting, each one
# further west to east (south to north) than the one before.
foreach edge {left right bottom top} {
  set expected {}
  set faults {}
  foreach name [concat {*}[dict values [dict get $pin_order $edge]]] {
    if {![dict exists $port_bits $name]} {
      lappend faults "$name is no port"
      continue
    }
    foreach bit [lsort -integer -index 0 [dict get $port_bits $name]] {
      dict set expected [lindex $bit 1] 1
    }
  }
  set previous ""
  foreach name [dict keys $expected] {
    set term [$block findBTerm $name]
    set side [side_of [$term getBBox] $die]
    if {$side ne $edge} {
      lappend faults "$name on the $side edge"
      continue
    }
    set position [along_edge $term $edge]
    if {$previous ne "" && $position <= $last} {
      lappend faults [format "%s at %.3f, not past %s at %.3f" $name [um $position] $previous [um $last]]
    }
    set previous $name
    set last $position
  }
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {$name ni {VDD VSS} && [side_of [$term getBBox] $die] eq $edge && ![dict exists $expected $name]} {
      lappend faults "$name is not in the order"
    }
  }
  verdict pins:order_$edge [expr {[dict size $expected] && ![llength $faults]}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 4] ", "] : "[dict size $expected] pins in order"}]
}

# Each pt_out pin on the layer and at the height of its pt_in pin
set pairs 0
set unmatched {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {![string match pt_in_* $name]} continue
  set twin [$block findBTerm [string map {pt_in_ pt_out_} $name]]
  if {$twin eq "NULL"} {
    lappend unmatched "$name has no pt_out pin"
    continue
  }
  incr pairs
  set y_in  [along_edge $term left]
  set y_out [along_edge $twin right]
  if {$y_in != $y_out || [pin_layer $term] ne [pin_layer $twin]} {
    lappend unmatched [format "%s %s at %.3f, %s %s at %.3f" $name [pin_layer $term] [um $y_in] \
      [$twin getName] [pin_layer $twin] [um $y_out]]
  }
}
verdict pins:pass_through [expr {$pairs > 0 && ![llength $unmatched]}] \
  [expr {[llength $unmatched] ? [join [lrange $unmatched 0 4] ", "] : "$pairs pt_in pins each facing its pt_out pin"}]

# Centre of each pin on a track of its layer
set off_track {}
set grids {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name in {VDD VSS}} continue
  set side  [side_of [$term getBBox] $die]
  set layer [pin_layer $term]
  set axis  [expr {$side in {left right} ? "y" : "x"}]
  if {![dict exists $grids $layer,$axis]} {
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    dict set grids $layer,$axis [expr {$grid eq "NULL" ? {} : ($axis eq "y" ? [$grid getGridY] : [$grid getGridX])}]
  }
  if {[lsearch -sorted -integer -exact [dict get $grids $layer,$axis] [along_edge $term $side]] < 0} {
    lappend off_track [format "%s %s at %.3f" $name $layer [um [along_edge $term $side]]]
  }
}
verdict pins:tracks [expr {![llength $off_track]}] \
  [expr {[llength $off_track] ? [join [lrange $off_track 0 4] ", "] : "every pin centred on a track of its layer"}]

# ----------------------------------------------------------------------------
# Layers of the supply and the signals
# ----------------------------------------------------------------------------

# The signal wiring is read from the DEF's NETS section, since the database's
# wires give no shapes to a script.
set upper_layers [lrange $layer_order [expr {[lsearch $layer_order $signal_layer_top] + 1}] end]
set upper_signal 0
set channel [open $::env(DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS } $line]} { set in_nets 1 }
    continue
  }
  if {[regexp {^END NETS} $line]} break
  if {[regexp {(?:ROUTED|NEW) (\S+)} $line -> layer] && $layer in $upper_layers} {
    incr upper_signal
  }
}
close $channel
verdict layers:signals [expr {$upper_signal == 0}] "$upper_signal signal shapes above $signal_layer_top"

set supply_seen {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict set supply_seen [[$shape getTechLayer] getName] 1
      }
    }
  }
}
set supply_layers_used [lsort [dict keys $supply_seen]]
verdict layers:supply [expr {$supply_layers_used eq [lsort $supply_layers]}] "supply wires on $supply_layers_used"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The net behind the buffers and inverter pairs that repair put in, or NULL
# where the inverters do not pair up.
proc source_net {net} {
  set inverted 0
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(CK)?INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return [expr {$inverted ? "NULL" : $net}]
}

set plain 0
set scan 0
set enable_open 0
set input_open 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} { incr plain }
  if {[string match SDF* $master]} {
    incr scan
    set enable [source_net [[$inst findITerm SE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne "scan_en"} { incr enable_open }
    if {[[$inst findITerm SI] getNet] eq "NULL"} { incr input_open }
  }
}
verdict scan:flops [expr {$plain == 0 && $scan > 0}] "$scan scan flops, $plain without scan"
verdict scan:enable [expr {$enable_open == 0 && $input_open == 0}] "$enable_open scan enables and $input_open scan inputs not joined"

# Loads behind the buffers and inverters on a net, as instance, pin and
# whether an odd number of inverters lies between, with the ports.
proc loads_behind_buffers {net {inverted 0}} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set parity [expr {[regexp {^(CK)?INV} $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[loads_behind_buffers [$output getNet] $parity]
        }
      }
    } else {
      lappend loads [list $inst [[$iterm getMTerm] getName] $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName] $inverted]
  }
  return $loads
}

# Each chain is walked from its scan input, one scan input (or lockup latch)
# after the other, to the scan output. Repair may put an inverter pair in
# front of a scan input, which keeps the chain, and it also takes clock
# inverters (CKINVDC) for data nets.
set chain_heads 0
set chain_lengths {}
set chain_faults {}
# balance counts scan flops; a lockup latch is not a scan cell
set chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set net [$term getNet]
  set length 0
  set flops 0
  set ended ""
  while {$ended eq ""} {
    set next {}
    foreach load [loads_behind_buffers $net] {
      lassign $load inst pin inverted
      if {$inverted} continue
      if {$inst eq "port" && $pin eq "scan_out\[$chain\]"} { set ended $pin }
      if {$inst ne "port" && ($pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]]))} {
        lappend next $inst
      }
    }
    if {$ended ne ""} break
    if {[llength $next] != 1} {
      if {$length == 0} break
      lappend chain_faults "chain $chain breaks after $length cells"
      set ended broken
      break
    }
    set inst [lindex $next 0]
    incr length
    if {![string match DLL* [[$inst getMaster] getName]]} { incr flops }
    set output [$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]]
    set net [$output getNet]
    if {$net eq "NULL"} {
      lappend chain_faults "chain $chain ends open at [$inst getName]"
      set ended broken
    }
  }
  if {$length > 0} {
    incr chain_heads
    lappend chain_lengths $flops
    if {$ended ne "broken"} { incr chained $length }
  }
}
if {$chain_heads == 0 && [info exists ::env(SCAN_UNSTITCHED)] && $::env(SCAN_UNSTITCHED) eq "1"} {
  puts [format "%-6s %-28s %s" "OPEN" scan:chains "not stitched yet, so the $scan_chains chains are not checked"]
} else {
  verdict scan:chains [expr {$chain_heads == $scan_chains && ![llength $chain_faults]}] \
    [expr {[llength $chain_faults] ? [join $chain_faults ", "] : "$chain_heads of $scan_chains scan inputs start a chain that reaches its scan output"}]
  set lockups [llength [lmap inst $cells {expr {[string match DLL* [[$inst getMaster] getName]] ? 1 : [continue]}}]]
  verdict scan:coverage [expr {$chained == $scan + $lockups}] "$chained cells in chains, $scan scan flops and $lockups lockup latches"
  if {[llength $chain_lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
    verdict scan:balance [expr {$spread <= 1}] "chain lengths [tcl::mathfunc::min {*}$chain_lengths] to [tcl::mathfunc::max {*}$chain_lengths] scan flops"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
