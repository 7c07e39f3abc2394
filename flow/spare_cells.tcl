# ============================================================================
# spare_cells.tcl : Spare cells in each unit's region
# ============================================================================

source flow/setup.tcl
load_design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Units and their clocks
# ----------------------------------------------------------------------------

# The unit of a cell is the first level of its hierarchical name, or the
# first two where the first is a generate loop (g_bank[0].u_bank).
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_[a-z_]+\[[0-9]+\]\.[^.]+|[^.]+)\.} $name -> unit]} {
    return $unit
  }
  return ""
}

# The clock port's net behind a clock pin, through clock gates and buffers.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return $net }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  error "[[$iterm getInst] getName] has a clock that reaches no clock port"
}

set members [dict create]
set clocks  [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cell_count
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} continue
  dict lappend members $unit $inst
  if {[string match SDF* [$master getName]]} {
    dict incr clocks "$unit [[clock_root [$inst findITerm CLK]] getName]"
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# One group for each unit of at least spare_min_cells cells, at the cell
# nearest the median of the unit's cells. ASAP7 has no 2:1 multiplexer, so
# an AO22 with a spare inverter on its select stands in for one.
set scan_enable [$block findNet scan_en]
set listing [open $::env(STAGE_OUT)_spares.txt w]
set spare_count 0
set group 0
foreach unit [lsort -dictionary [dict keys $members]] {
  set cells [dict get $members $unit]
  if {[llength $cells] < $spare_min_cells} continue

  set xs [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $cells {lindex [$inst getLocation] 1}]]
  set mx [lindex $xs [expr {[llength $xs] / 2}]]
  set my [lindex $ys [expr {[llength $ys] / 2}]]
  set best ""
  set best_distance ""
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $mx) + abs($y - $my)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lassign [$best getLocation] x y

  set clock ""
  set most 0
  dict for {key count} $clocks {
    lassign $key flop_unit net
    if {$flop_unit eq $unit && $count > $most} {
      set clock $net
      set most $count
    }
  }
  if {$clock eq ""} {
    error "unit $unit has no scan flop to take a clock from"
  }

  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${group}_tie"]
  set low [odb::dbNet_create $block "spare_${group}_low"]
  [$tie findITerm L] connect $low
  set placed [list $tie]

  dict for {kind master} $spare_gates {
    set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${group}_$kind"]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    lappend placed $inst
  }
  foreach inst $placed {
    $inst setDoNotTouch 1
  }

  # The spare flop is left free, since the tree builder stops at a
  # dont_touch flop. It takes the unit's clock and scan enable, and the
  # chains take it like any other flop.
  set flop [odb::dbInst_create $block [$db findMaster $spare_flop] "spare_${group}_flop"]
  [$flop findITerm D]   connect $low
  set own_output [odb::dbNet_create $block "spare_${group}_flop_QN"]
  [$flop findITerm QN]  connect $own_output
  [$flop findITerm SI]  connect $own_output
  [$flop findITerm SE]  connect $scan_enable
  [$flop findITerm CLK] connect [$block findNet $clock]
  lappend placed $flop
  $low setDoNotTouch 1

  foreach inst $placed {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts $listing [format "%-28s %-28s %-22s %8.2f %8.2f" $unit [$inst getName] [[$inst getMaster] getName] \
      [um $x] [um $y]]
    incr spare_count
  }
  puts [format "spare: group %2d in %-28s at (%.1f, %.1f) um, clock %s" $group $unit [um $x] [um $y] $clock]
  incr group
}
close $listing

set share [expr {100.0 * $spare_count / $cell_count}]
puts [format "spare: %d cells in %d groups, %.2f%% of %d cells" $spare_count $group $share $cell_count]
if {$share >= 1.0} {
  error "spare cells take $share% of the cells, 1% at most"
}

global_connect
save_stage
