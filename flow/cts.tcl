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
