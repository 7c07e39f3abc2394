# ============================================================================
# views_compare.tcl : Timing model against the routed block, one corner
# ============================================================================

source flow/views_timer.tcl

set corner $::env(VIEW_CORNER)
set side   $::env(VIEW_SIDE)
set views  $::env(VIEWS_DIR)
set folder $views/compare
file mkdir $folder

# ----------------------------------------------------------------------------
# Ports compared
# ----------------------------------------------------------------------------

set inputs {
  engine      {eng0_req_valid eng0_req_gaddr[63] eng3_req_ctx[0] eng2_rsp_ready}
  memory      {mem_rsp_valid mem_rsp_data[0] mem_rsp_data[127]}
  passthrough {pt_in_valid pt_in_data[0] pt_in_data[287]}
  csr         {csr_awvalid csr_wdata[31] csr_araddr[11]}
}
set outputs {
  engine      {eng0_rsp_valid eng3_rsp_laddr[47] eng1_req_ready}
  memory      {mem_req_valid mem_req_addr[47]}
  passthrough {pt_out_valid pt_out_data[0] pt_out_data[287]}
  csr         {csr_rvalid csr_rdata[31]}
}

proc port_clock {port} {
  expr {[string match csr_* $port] ? "clk_csr" : "clk_core"}
}

# ----------------------------------------------------------------------------
# Design: the routed netlist, or the model in a wrapper of the same ports
# ----------------------------------------------------------------------------

read_corner_libraries $corner

set wrapper $folder/atc_model_top.v

if {$side eq "block"} {
  read_verilog $views/atc.v
  link_design atc
  read_spef $views/atc_$corner.spef

  set declarations {}
  set channel [open $views/atc.v]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s*(\[[^\]]+\])?\s*(\S+);} $line -> direction range name]} {
      lappend declarations [list $direction $range $name]
    }
  }
  close $channel

  set channel [open $wrapper w]
  puts $channel "module atc_model_top ([join [lmap entry $declarations { lindex $entry 2 }] {, }]);"
  foreach entry $declarations {
    lassign $entry direction range name
    puts $channel "  $direction $range $name;"
  }
  puts $channel "  atc u_model ([join [lmap entry $declarations { set name [lindex $entry 2]; string cat .$name ($name) }] {, }]);"
  puts $channel "endmodule"
  close $channel
} else {
  read_liberty $views/atc_$corner.lib
  read_verilog $wrapper
  link_design atc_model_top
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model's own SDC, less its port delays, whose reference registers are
# not in the wrapper. The compared ports get zero delays on their clock.
set channel [open $::env(VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set constraints $folder/${corner}_$side.sdc
set channel [open $constraints w]
foreach line $lines {
  if {![regexp {^set_(input|output)_delay } $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $constraints

foreach port [concat {*}[dict values $inputs]] {
  set_input_delay 0 -clock [port_clock $port] [get_ports $port]
}
foreach port [concat {*}[dict values $outputs]] {
  set_output_delay 0 -clock [port_clock $port] [get_ports $port]
}

# ----------------------------------------------------------------------------
# Setup, hold and clock-to-output at each port (ps)
# ----------------------------------------------------------------------------

# Setup at a port is the delay to the register, plus its setup time, less the
# capture clock's latency, as the model defines it, and hold the reverse.
# Both sides count from the input delay, so each includes the delay of the
# input's driving cell (about 2 ps).
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc input_check {port path_delay} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay $path_delay]
  if {![llength $ends]} { return "" }
  set end   [lindex $ends 0]
  set path  [$end path]
  set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
  if {$path_delay eq "max"} {
    return [ps [expr {$delay + [$end margin] - [$end target_clk_delay]}]]
  }
  ps [expr {[$end target_clk_delay] + [$end margin] - $delay}]
}

# Both clocks have their first rising edge at 0.
proc output_delay {port path_delay} {
  set ends [find_timing_paths -to [get_ports $port] -path_delay $path_delay]
  if {![llength $ends]} { return "" }
  ps [[lindex $ends 0] data_arrival_time]
}

set results {}
dict for {interface ports} $inputs {
  foreach port $ports {
    dict set results $port [list $interface input [input_check $port max] [input_check $port min]]
  }
}
dict for {interface ports} $outputs {
  foreach port $ports {
    dict set results $port [list $interface output [output_delay $port max] [output_delay $port min]]
  }
}

set channel [open $folder/${corner}_$side.tsv w]
dict for {port entry} $results {
  puts $channel [join [list $port {*}$entry] \t]
}
close $channel

# ----------------------------------------------------------------------------
# Table of the corner
# ----------------------------------------------------------------------------

if {$side eq "model"} {
  set block {}
  set channel [open $folder/${corner}_block.tsv]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    dict set block [lindex $fields 0] [lrange $fields 1 end]
  }
  close $channel

  set channel [open $folder/$corner.txt w]
  puts $channel "Corner $corner: model against the routed block (ps). Inputs: setup and hold; outputs: clock to output, late and early."
  puts $channel [format "%-12s %-20s %-7s %9s %9s %7s %9s %9s %7s" interface port kind \
    "late blk" "late mdl" diff "early blk" "early mdl" diff]
  dict for {port entry} $results {
    lassign $entry interface kind late early
    lassign [dict get $block $port] - - block_late block_early
    set row [list $interface $port $kind]
    foreach {measured modelled} [list $block_late $late $block_early $early] {
      set difference [expr {$measured ne "" && $modelled ne "" ? [format %.1f [expr {$modelled - $measured}]] : "-"}]
      lappend row $measured $modelled $difference
    }
    puts $channel [format "%-12s %-20s %-7s %9s %9s %7s %9s %9s %7s" {*}$row]
  }
  close $channel
}
