# ============================================================================
# scan_chain.tcl : Scan chains stitched by location, lockup latches
# ============================================================================

source flow/setup.tcl
load_design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and their clocks
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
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

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Position along a Hilbert curve over the core, so that flops close in the
# order are close on the die.
set core       [$block getCoreArea]
set curve_bits 10
set curve_side [expr {1 << $curve_bits}]
set curve_step [expr {max([$core dx], [$core dy]) / double($curve_side) + 1}]
proc curve_position {inst} {
  lassign [centre $inst] x y
  set x [expr {int(($x - [$::core xMin]) / $::curve_step)}]
  set y [expr {int(($y - [$::core yMin]) / $::curve_step)}]
  set position 0
  for {set side [expr {$::curve_side / 2}]} {$side > 0} {set side [expr {$side / 2}]} {
    set rx [expr {($x & $side) > 0}]
    set ry [expr {($y & $side) > 0}]
    incr position [expr {$side * $side * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $position
}

set core_flops {}
set other_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  set entry [list [curve_position $inst] $inst]
  if {$port eq $scan_main_clock} {
    lappend core_flops $entry
  } else {
    dict lappend other_flops $port $entry
  }
}
set core_flops [lmap entry [lsort -integer -index 0 $core_flops] {lindex $entry 1}]
if {[dict size $other_flops] > 1} {
  error "scan flops on more than one clock besides $scan_main_clock: [dict keys $other_flops]"
}

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

set chain_count [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] scan_in*]]
if {$chain_count != $scan_chains} {
  error "$chain_count scan inputs, $scan_chains chains planned"
}

set core_count  [llength $core_flops]
set other_count 0
set other_clock ""
set other_list  {}
dict for {port entries} $other_flops {
  set other_clock $port
  set other_list  [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  set other_count [llength $other_list]
}
set total [expr {$core_count + $other_count}]

# The flops of the second clock head the chain whose stretch of the curve
# lies nearest them, so that it changes clock once, behind a lockup latch.
set mixed_chain -1
if {$other_count} {
  set middle [lindex [lsort -integer [lmap inst $other_list {curve_position $inst}]] [expr {$other_count / 2}]]
  set rank 0
  foreach inst $core_flops {
    if {[curve_position $inst] >= $middle} break
    incr rank
  }
  set mixed_chain [expr {min($chain_count - 1, $rank * $chain_count / $core_count)}]
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst neighbour} {
  lassign [centre $neighbour] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# A chain ends on a flop that the reset clears, so that its scan output is
# known once the reset has acted in functional mode, and never on a reset
# pipe flop, which the crossings check would take for the first stage of a
# synchronizer. The nearest such flop from the end moves to the end; failing
# that, the nearest flop that is not a reset pipe's.
proc choose_end {members} {
  set last [expr {[llength $members] - 1}]
  foreach wanted [list $::scan_end_prefer *] {
    for {set index $last} {$index >= 0} {incr index -1} {
      set name [[lindex $members $index] getName]
      if {[matches $name $wanted] && ![matches $name $::scan_end_avoid]} {
        set chosen [lindex $members $index]
        return [concat [lreplace $members $index $index] [list $chosen]]
      }
    }
  }
  return $members
}

set lockup_master [$db findMaster $scan_lockup_cell]
set buffer_master [$db findMaster $scan_port_buffer]
set chains_file [open $::env(STAGE_OUT)_chains.txt w]
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [lindex $lengths $chain]
  set members {}
  if {$chain == $mixed_chain} {
    set members $other_list
    set length [expr {$length - $other_count}]
  }
  lappend members {*}[lrange $core_flops $start [expr {$start + $length - 1}]]
  incr start $length
  set members [choose_end $members]

  set previous [$block findNet "scan_in\[$chain\]"]
  set previous_clock ""
  set order {}
  foreach inst $members {
    set clock [clock_port [$inst findITerm CLK]]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
      [$lockup findITerm D]   connect $previous
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      place_beside $lockup $previous_inst
      set previous [output_net $lockup Q]
      lappend order "[$lockup getName] $previous_clock"
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $inst QN]
    set previous_inst $inst
    set previous_clock $clock
    lappend order "[$inst getName] $clock"
  }

  # The tie cell that held the output low gives way to a buffer on the
  # last flop.
  set out_net [$block findNet "scan_out\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} { incr used }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  place_beside $buffer $previous_inst

  puts $chains_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach line $order {
    puts $chains_file "  $line"
  }
  puts [format "scan: chain %2d, %5d cells, ends on %s" $chain [llength $order] [$previous_inst getName]]
}
close $chains_file

if {$start != $core_count} {
  error "[expr {$core_count - $start}] flops of $scan_main_clock left out of the chains"
}
puts "scan: $total flops in $chain_count chains, lockup latch in chain $mixed_chain ($other_count flops of $other_clock)"

global_connect
save_stage
