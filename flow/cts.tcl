# ============================================================================
# cts.tcl : Clock trees, SRAM clock pins hung ahead of the registers
# ============================================================================

source flow/setup.tcl
load_design

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the SRAMs on the register tree as sinks of their
# own and clock them far ahead of the registers. Their clock pins are taken
# off the clock net here and get a tree of their own once the registers have
# theirs.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  dict set sram_clocks $inst [$iterm getNet]
  $iterm disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins held off the tree"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Scan chains along the tree
# ----------------------------------------------------------------------------

# The chains were ordered by location before the tree existed, so two flops in
# a row often hang on different leaves, and the skew between the leaves eats
# the shift hop's hold slack. Each chain keeps its flops, its head, its end
# flop and its lockup latch, and its clk_core flops between them are grouped
# by leaf net, the groups in their mean order along the old chain.

# scan inputs (or a lockup latch's D) that a net reaches through buffers
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|HB)} $master]} {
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

proc leaf_net {inst} { [[$inst findITerm CLK] getNet] getName }

set reordered 0
set leaf_hops_before 0
set leaf_hops_after 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set cells [chain_cells $chain]

  # the movable stretch: clk_core flops after any lockup latch, end flop kept
  set first 0
  foreach inst $cells {
    incr first
    if {[string match DLL* [[$inst getMaster] getName]]} break
  }
  if {$first == [llength $cells]} { set first 0 }
  set stretch [lrange $cells $first end-1]
  set last [lindex $cells end]

  set groups [dict create]
  set index 0
  foreach inst $stretch {
    dict lappend groups [leaf_net $inst] [list $index $inst]
    incr index
  }
  set ranked {}
  dict for {leaf members} $groups {
    set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members])}]
    lappend ranked [list $mean [lmap member $members {lindex $member 1}]]
  }
  set order [concat {*}[lmap group [lsort -real -index 0 $ranked] {lindex $group 1}]]

  set before [concat $stretch [list $last]]
  set after  [concat $order [list $last]]
  foreach list [list $before $after] name {leaf_hops_before leaf_hops_after} {
    for {set k 1} {$k < [llength $list]} {incr k} {
      if {[leaf_net [lindex $list $k-1]] ne [leaf_net [lindex $list $k]]} { incr $name }
    }
  }

  # restitch the stretch from the net that fed its first scan input
  set source [[[lindex $stretch 0] findITerm SI] getNet]
  set dropped {}
  foreach inst $after {
    set scan_input [$inst findITerm SI]
    set old [$scan_input getNet]
    if {$old ne $source} { lappend dropped $old }
    $scan_input disconnect
    $scan_input connect $source
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $::block "[$inst getName]_QN"]
    }
    set source [$output getNet]
  }
  incr reordered [llength $order]

  # buffers left with no load on the old hops go
  foreach net $dropped {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads]} break
      set driver ""
      foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
      if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
  }
}
puts "cts: $reordered scan flops regrouped by leaf, hops across leaves $leaf_hops_before before and $leaf_hops_after after"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock tree
# ----------------------------------------------------------------------------

# The SRAM clock pins go on a net of their own, fed by a buffer at the clock
# port, and the tree builder gives that net a balanced tree. Starting at the
# port, it ends about one SRAM hold time ahead of the register tree.
set clock_port [$block findBTerm $sram_clock_source]
set port_box   [$clock_port getBBox]
set root_net   [$clock_port getNet]
set sram_root  [odb::dbNet_create $block sram_clock_root]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts_root_buffer] sram_clock_root_buffer]
[$root_buffer findITerm A] connect $root_net
[$root_buffer findITerm Y] connect $sram_root
$root_buffer setLocation [$port_box xMin] [expr {[$port_box yMin] - [dbu $sram_root_inset]}]
$root_buffer setPlacementStatus PLACED
dict for {inst net} $sram_clocks {
  [$inst findITerm $sram_clock_pin] connect $sram_root
}

estimate_parasitics -placement
clock_tree_synthesis -clk_nets sram_clock_root -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -max_slew $sram_clock_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} {
  get_property $pin arrival_max_rise
}

# Mean late arrival at the slow corner over the registers of a clock, one
# register in ten.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  set index 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {[incr index] % 10} continue
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set sum [expr {$sum + [late_arrival $pin]}]
    incr count
  }
  expr {$sum / $count}
}

proc sram_lead {mean} {
  set sum 0.0
  dict for {inst net} $::sram_clocks {
    set sum [expr {$sum + $mean - [late_arrival [get_pins [$inst getName]/$::sram_clock_pin]]}]
  }
  expr {$sum / [dict size $::sram_clocks]}
}

# Where the SRAM tree comes out well ahead of the aim, buffers go in series
# in front of its root buffer, one at a time, until the lead is within half
# a buffer's delay of the aim. Each drives only the next one's input.
set mean  [register_mean $sram_clock_source]
set lead  [sram_lead $mean]
set delay_master [[ord::get_db] findMaster $sram_delay_buffer]
set front  $root_buffer
set delays 0
while {$lead - $sram_clock_lead > $sram_delay_step / 2 && $delays < $sram_delay_limit} {
  set input [$front findITerm A]
  set stage [odb::dbNet_create $block sram_clock_delay_$delays]
  set delay [odb::dbInst_create $block $delay_master sram_clock_delay_buffer_$delays]
  $input disconnect
  $input connect $stage
  [$delay findITerm A] connect $root_net
  [$delay findITerm Y] connect $stage
  set location [$front getLocation]
  $delay setLocation [lindex $location 0] [expr {[lindex $location 1] - [dbu 1.0]}]
  $delay setPlacementStatus PLACED
  set front $delay
  incr delays
  estimate_parasitics -placement
  set lead [sram_lead $mean]
}
puts [format "cts: SRAM clocks %.1f ps ahead of the registers, %d delay buffers" $lead $delays]

set channel [open $::env(STAGE_OUT)_sram_clocks.txt w]
puts $channel [format "registers of %s, mean late arrival at the slow corner: %.1f ps" $sram_clock_source $mean]
puts $channel [format "SRAM clocks %.1f ps ahead on average, %d delay buffers at the root\n" $lead $delays]
puts $channel [format "%-56s %10s %10s" macro "late (ps)" "lead (ps)"]
dict for {inst net} $sram_clocks {
  set arrival [late_arrival [get_pins [$inst getName]/$sram_clock_pin]]
  puts $channel [format "%-56s %10.1f %10.1f" [$inst getName] $arrival [expr {$mean - $arrival}]]
}
close $channel

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

dict for {corner tag} $corners {
  report_clock_latency -corner $corner -digits 1
}
report_clock_skew -digits 1

detailed_placement
check_placement -verbose

save_stage
