# ============================================================================
# eco_edit.tcl : Netlist ECO on the routed layout, placed and globally routed
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source flow/eco_config.tcl
source flow/eco_common.tcl
load_design
source $::env(ECO_CONES)

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

record_start

global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the copied cones
# ----------------------------------------------------------------------------

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} { error "eco: no master $name" }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $::block "[$inst getName]_$pin"]
  }
  $iterm getNet
}

# The layout keeps the synthesized names of registers with their brackets
# escaped, as the netlist reader stores them, so that the DEF, netlist and
# parasitics of the new flops name them as they do the others.
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

# new registers, created as scan flops
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name synthesized added_register pins
  if {!$added_register} {
    if {[$block findInst $name] eq "NULL"} { error "eco: changed register $name is not in the layout" }
    continue
  }
  set twin [scan_twin $synthesized]
  if {$twin eq ""} { error "eco: $synthesized has no scan twin" }
  set inst [odb::dbInst_create $block [master $twin] [layout_name $name]]
  lappend new_registers $inst
}

# leaf nets of the cones, in the layout
set layout_net [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net kind ref pin
  switch -- $kind {
    port {
      set bterm [$block findBTerm $ref]
      if {$bterm eq "NULL"} { error "eco: no port $ref" }
      dict set layout_net $net [$bterm getNet]
    }
    inst - new {
      set inst [$block findInst $ref]
      if {$inst eq "NULL"} { error "eco: leaf $ref is not in the layout" }
      dict set layout_net $net [output_net $inst $pin]
    }
  }
}

proc cone_net {net} {
  if {![dict exists $::layout_net $net]} {
    dict set ::layout_net $net [odb::dbNet_create $::block "$::eco_prefix$net"]
  }
  dict get $::layout_net $net
}

# ----------------------------------------------------------------------------
# Gates and register inputs
# ----------------------------------------------------------------------------

set new_gates {}
foreach entry $eco_gates {
  lassign $entry name synthesized pins
  set inst [odb::dbInst_create $block [master $synthesized] "$eco_prefix$name"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend new_gates $inst
}

set old_inputs {}
foreach entry $eco_registers {
  lassign $entry name synthesized added_register pins
  set inst [$block findInst $name]
  set data [$inst findITerm D]
  if {!$added_register} {
    lappend old_inputs [$data getNet]
    $data disconnect
  }
  $data connect [cone_net [dict get $pins D]]
  if {$added_register} {
    set qn [dict get $pins QN]
    if {[dict exists $layout_net $qn]} {
      [$inst findITerm QN] connect [dict get $layout_net $qn]
    }
  }
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------

# The gates of the changed registers' old cones that now drive nothing go,
# back to the registers, ports and gates that still have other loads.
proc has_loads {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return 1 }
  }
  return 0
}

set swept {}
set pending $old_inputs
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[has_loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL|fakeram)} $master_name]} continue
  set inputs {}
  set live 0
  foreach iterm [$driver getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && $other ne $net && [has_loads $other]} { set live 1 }
    if {[$iterm isInputSignal]} { lappend inputs $other }
  }
  if {$live} continue
  lappend swept "[$driver getName] $master_name"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend pending {*}$inputs
}

# ----------------------------------------------------------------------------
# Positions
# ----------------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc load_cells {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}
}

# New cells sit near their loads. Positions are relaxed towards the mean of
# each cell's loads, the unchanged cells held where they are.
set new_cells [concat $new_registers $new_gates]
set position [dict create]
set anchors {}
foreach entry $eco_registers {
  if {![lindex $entry 2]} { lappend anchors [centre [$block findInst [lindex $entry 0]]] }
}
set start_x [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}]
set start_y [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]
foreach inst $new_cells {
  dict set position $inst [list $start_x $start_y]
}

proc where {inst} {
  if {[dict exists $::position $inst]} { return [dict get $::position $inst] }
  centre $inst
}

for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [load_cells [$iterm getNet]] {
        if {$load eq $inst} continue
        lassign [where $load] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      dict set position $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_cells {
  lassign [dict get $position $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set new_set [dict create]
foreach inst $new_cells { dict set new_set $inst 1 }

# ----------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ----------------------------------------------------------------------------

# The clock root of a clock pin: a port, or the clock gate that drives it,
# through the tree's buffers and inverters.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Scan flops of the layout by site, for the nearest-neighbour queries.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_set $inst]} {
    lappend scan_flops $inst
  }
}

proc nearest_flops {inst limit} {
  lassign [where $inst] x y
  set ranked {}
  foreach flop $::scan_flops {
    lassign [centre $flop] fx fy
    lappend ranked [list [expr {abs($fx - $x) + abs($fy - $y)}] $flop]
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$limit - 1}]] {lindex $entry 1}
}

foreach entry $eco_registers {
  lassign $entry name synthesized added_register pins wanted
  if {!$added_register} continue
  set inst [$block findInst $name]
  set chosen ""
  foreach flop [nearest_flops $inst 400] {
    if {[clock_root [$flop findITerm CLK]] eq $wanted} {
      set chosen $flop
      break
    }
  }
  if {$chosen eq ""} { error "eco: no flop on $wanted near $name" }
  [$inst findITerm CLK] connect [[$chosen findITerm CLK] getNet]
  [$inst findITerm SE]  connect [[$chosen findITerm SE] getNet]
  puts "eco: $name clocked from leaf [[[$chosen findITerm CLK] getNet] getName] beside [$chosen getName]"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Scan inputs that a net reaches through buffers and inverters: repair put
# inverter pairs on some scan hops.
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend loads {*}[chain_loads [$output getNet]] }
    } elseif {$pin eq "SI" || ($pin eq "D" && [string match DLL* $master])} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc chain_cells {chain} {
  set cells {}
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    lappend cells $inst
    set net [[$inst findITerm [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]] getNet]
    if {$net eq "NULL"} break
  }
  return $cells
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [chain_cells $chain]
  set flops [llength [lsearch -all -glob [lmap inst $cells {[$inst getMaster] getName}] SDF*]]
  lappend chains [list $chain $flops $cells]
}
set shortest [tcl::mathfunc::min {*}[lmap chain $chains {lindex $chain 1}]]
set open_chains [lmap chain $chains {expr {[lindex $chain 1] == $shortest ? $chain : [continue]}}]
if {[llength $open_chains] < [llength $new_registers]} {
  error "eco: [llength $new_registers] new flops, [llength $open_chains] chains of the shortest length $shortest"
}

set scan_hops {}

# Each new flop goes in front of the nearest flop of a shortest chain that
# shares its clock leaf's root and whose scan input comes from a flop of the
# same root, so that no lockup rule changes. The chain's last flop stays last.
foreach inst $new_registers {
  lassign [where $inst] x y
  set root [clock_root [$inst findITerm CLK]]
  set best ""
  foreach chain $open_chains {
    lassign $chain number flops cells
    set previous ""
    foreach cell $cells {
      if {$previous ne "" && [string match SDF* [[$previous getMaster] getName]] \
          && [clock_root [$cell findITerm CLK]] eq $root && [clock_root [$previous findITerm CLK]] eq $root} {
        lassign [centre $cell] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $number $cell]
        }
      }
      set previous $cell
    }
  }
  if {$best eq ""} { error "eco: no place in a chain for [$inst getName]" }
  lassign $best distance number cell
  set scan_input [$cell findITerm SI]
  set source [$scan_input getNet]
  $scan_input disconnect
  [$inst findITerm SI] connect $source
  $scan_input connect [output_net $inst QN]
  lappend scan_hops $source [$inst findITerm SI] [output_net $inst QN] $scan_input
  set open_chains [lmap chain $open_chains {expr {[lindex $chain 0] == $number ? [continue] : $chain}}]
  puts [format "eco: %s into chain %d before %s, %.1f um" [$inst getName] $number [$cell getName] [um $distance]]
}

# ----------------------------------------------------------------------------
# Buffers beside far drivers
# ----------------------------------------------------------------------------

# The given loads of a net move behind a new buffer beside its driver when
# they lie far from it, so that the long wire gets a driver of its own and
# no start cell is upsized or moved.
set far_buffers {}
set far_master [master $eco_far_buffer]
proc buffer_far_loads {net loads} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![llength $loads]} return
  lassign [centre $driver] driver_x driver_y
  set load_x [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [centre [$iterm getInst]] 0}]] / [llength $loads]}]
  set load_y [expr {[tcl::mathop::+ {*}[lmap iterm $loads {lindex [centre [$iterm getInst]] 1}]] / [llength $loads]}]
  set distance [um [expr {abs($load_x - $driver_x) + abs($load_y - $driver_y)}]]
  if {$distance <= $::eco_far_distance} return

  set index [llength $::far_buffers]
  set buffer [odb::dbInst_create $::block $::far_master "${::eco_prefix}far_buffer_$index"]
  set long_net [odb::dbNet_create $::block "${::eco_prefix}far_net_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $long_net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $long_net
  }
  $buffer setLocation [expr {round($driver_x)}] [expr {round($driver_y)}]
  $buffer setPlacementStatus PLACED
  lappend ::far_buffers $buffer
  lappend ::new_cells $buffer
  dict set ::new_set $buffer 1
  puts [format "eco: %s drives new loads %.0f um away through %s" [$driver getName] $distance [$buffer getName]]
}

# nets of the cones' leaves, with their loads in the new cells
foreach leaf $eco_leaves {
  set net [dict get $layout_net [lindex $leaf 0]]
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_set [$iterm getInst]]} { lappend new_loads $iterm }
  }
  buffer_far_loads $net $new_loads
}

# scan hops into and out of the new flops
foreach {net iterm} $scan_hops {
  buffer_far_loads $net [list $iterm]
}

# ----------------------------------------------------------------------------
# Legalization, old cells held
# ----------------------------------------------------------------------------

legalize_new_cells
global_connect

# ----------------------------------------------------------------------------
# Design rules of the new nets
# ----------------------------------------------------------------------------

# Only the new and changed nets are repaired here, since the others keep
# their routes and the estimates would see faults they do not have. The new
# paths from the CSR clock need hold buffers, which go in front of the new
# gates. Every endpoint is judged again after the route, on extracted wires
# (eco_repair.tcl).
hold_start_sizes 1
hold_start_nets 1
estimate_parasitics -placement
repair_design_with_scan_enable
repair_timing -hold -hold_margin $eco_hold_margin
hold_start_nets 0
hold_start_sizes 0

legalize_new_cells
global_connect

# ----------------------------------------------------------------------------
# Wires of changed nets, incremental global route
# ----------------------------------------------------------------------------

set rerouted [unroute_changed_nets]

global_route -end_incremental -congestion_report_file $::env(STAGE_OUT)_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------

set added [count_new_cells]
set report [open $::env(STAGE_OUT)_eco.txt w]
puts $report "registers changed [expr {[llength $eco_registers] - [llength $new_registers]}], added [llength $new_registers]"
puts $report "gates copied [llength $new_gates], far buffers [llength $far_buffers], cells added $added"
puts $report "cells swept [llength $swept]"
foreach entry $swept { puts $report "  swept $entry" }
puts $report "nets rerouted $rerouted"
close $report
puts "eco: [llength $new_registers] new flops, [llength $new_gates] gates copied, [llength $far_buffers] far buffers, $added cells added, [llength $swept] swept, $rerouted nets to route"

save_stage
