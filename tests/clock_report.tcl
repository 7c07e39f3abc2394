# ============================================================================
# clock_report.tcl : Clock insertion delay and skew after the tree
# ============================================================================

# Run by openroad with DEF, SDC and REPORT in the environment. Latencies are
# the late arrivals of the rising edge at the slowest corner loaded, with
# parasitics estimated from placement.

set max_leaf_fanout 64
set clock_ports     {clk_core clk_csr}

if {![info exists ::env(DEF)] || ![file exists $::env(DEF)]} {
  puts "FAIL clock: no database after the clock tree ([expr {[info exists ::env(DEF)] ? $::env(DEF) : {DEF unset}}])"
  exit 1
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source flow/setup.tcl
read_def $::env(DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform/setRC.tcl
if {[info exists clock_wire_layer]} {
  set_wire_rc -clock -layer $clock_wire_layer
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------

proc cell_kind {master} {
  if {[regexp {^(BUF|HB[0-9]|CKBUF)} $master]}   { return buffer }
  if {[regexp {^(INV|CKINV)} $master]}           { return inverter }
  if {[regexp {^ICG} $master]}                   { return gate }
  if {[regexp {^(S?DFF|SDF)} $master]}           { return flop }
  if {[regexp {^fakeram} $master]}               { return macro }
  return other
}

# Walks from the port through buffers, inverters and clock gates.
# Returns a dict of sinks by kind, buffer count, depth and widest net.
proc trace_clock {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [dict create found 0]
  }
  set result [dict create found 1 flop {} macro {} other {} buffers 0 gates 0 depth 0 \
                widest_net "" widest 0]
  set queue [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      switch $kind {
        buffer - inverter - gate {
          dict incr result [expr {$kind eq "gate" ? "gates" : "buffers"}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$depth + ($kind ne "gate")}]]
            }
          }
        }
        default {
          dict lappend result $kind [$inst getName]/[[$iterm getMTerm] getName]
          if {$depth > [dict get $result depth]} { dict set result depth $depth }
        }
      }
    }
    if {$loads > [dict get $result widest]} {
      dict set result widest $loads
      dict set result widest_net [$net getName]
    }
  }
  return $result
}

# ----------------------------------------------------------------------------
# Latencies
# ----------------------------------------------------------------------------

proc latency_of {pin_name clock_edge} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} { return "" }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} { return "" }
  expr {$arrival - $clock_edge}
}

proc summary {values} {
  if {![llength $values]} { return [list 0 - - - -] }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  list [llength $values] [lindex $sorted 0] [lindex $sorted end] $mean \
       [expr {[lindex $sorted end] - [lindex $sorted 0]}]
}

proc format_row {label stats} {
  lassign $stats count low high mean spread
  if {$count == 0} {
    return [format "  %-22s %7d %9s %9s %9s %9s" $label 0 - - - -]
  }
  format "  %-22s %7d %9.1f %9.1f %9.1f %9.1f" $label $count $low $high $mean $spread
}

# The database escapes brackets in names, the timer does not.
proc plain_name {name} {
  string map {\\ ""} $name
}

# Registers at the ports: those fed from an input or feeding an output,
# clocks and scan aside.
proc port_register_instances {} {
  set inputs  [lmap port [all_inputs]  { if {[regexp {^(clk_|scan_)} [get_name $port]]} continue; set port }]
  set outputs [lmap port [all_outputs] { if {[regexp {^scan_} [get_name $port]]} continue; set port }]
  set instances {}
  foreach cell [get_fanout -from $inputs -endpoints_only -only_cells -flat] {
    dict set instances [plain_name [get_full_name $cell]] 1
  }
  foreach cell [get_fanin -to $outputs -startpoints_only -only_cells -flat] {
    dict set instances [plain_name [get_full_name $cell]] 1
  }
  return $instances
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set lines {}
set failures 0
lappend lines "Clock tree of [file tail $::env(DEF)], late arrival of the rising edge (ps)"
lappend lines ""
set port_instances [port_register_instances]

foreach port $clock_ports {
  set network [trace_clock $port]
  if {![dict get $network found]} {
    lappend lines "FAIL clock: no net on port $port"
    incr failures
    continue
  }
  set clock [get_clocks -quiet $port]
  set edge  [expr {$clock eq "" ? 0.0 : [sta::time_sta_ui [lindex [$clock waveform] 0]]}]

  set flops {}
  set macros {}
  set ports {}
  set missing 0
  foreach pin [dict get $network flop] {
    set latency [latency_of $pin $edge]
    if {$latency eq ""} { incr missing; continue }
    lappend flops $latency
    if {[dict exists $port_instances [plain_name [file dirname $pin]]]} { lappend ports $latency }
  }
  foreach pin [dict get $network macro] {
    set latency [latency_of $pin $edge]
    if {$latency eq ""} { incr missing; continue }
    lappend macros $latency
  }

  lappend lines "$port: [dict get $network buffers] buffers and inverters, [dict get $network gates] clock gates,\
    up to [dict get $network depth] buffer levels, widest net [dict get $network widest_net]\
    ([dict get $network widest] loads)"
  lappend lines [format "  %-22s %7s %9s %9s %9s %9s" "" sinks min max mean skew]
  lappend lines [format_row "flops"            [summary $flops]]
  lappend lines [format_row "SRAM clock pins"  [summary $macros]]
  lappend lines [format_row "port registers"   [summary $ports]]
  if {[llength [dict get $network other]]} {
    lappend lines "  other sinks: [llength [dict get $network other]], such as [lindex [dict get $network other] 0]"
  }
  if {$missing} {
    lappend lines "  $missing sinks without an arrival"
  }

  if {[dict get $network buffers] == 0 || [dict get $network widest] > $max_leaf_fanout} {
    lappend lines "FAIL clock: no clock tree on $port (widest net [dict get $network widest_net]\
      drives [dict get $network widest] pins, limit $max_leaf_fanout)"
    incr failures
  } elseif {![llength $flops]} {
    lappend lines "FAIL clock: no flop clocked by $port"
    incr failures
  } else {
    lappend lines "PASS clock: tree on $port"
  }
  lappend lines ""
}

set report [join $lines "\n"]
puts $report
file mkdir [file dirname $::env(REPORT)]
set channel [open $::env(REPORT) w]
puts $channel $report
close $channel
exit [expr {$failures ? 1 : 0}]
