# ============================================================================
# report_timing.tcl : Placed timing at the slow corner, by unit
# ============================================================================

source flow/setup.tcl
load_design
estimate_parasitics -placement

set report $::env(REPORT)
file mkdir [file dirname $report]
set endpoints [file rootname $report]_endpoints.txt

proc unit_of {name} {
  if {[regexp {^(g_[a-z_]+\[[0-9]+\]\.)?u_[a-z_]+} $name unit]} {
    return $unit
  }
  return "atc (top)"
}

# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

set channel [open $report w]
puts $channel "Slow corner (SS), derates and uncertainty of [file tail $::env(SDC)], placement wire estimate"
close $channel

report_wns -digits 1                                                 >> $report
report_tns -digits 1                                                 >> $report
report_worst_slack -min -digits 1                                    >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1          >> $report

# ----------------------------------------------------------------------------
# Worst setup path of each unit
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1 > $endpoints

set worst {}
set channel [open $endpoints]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack] ||
      [regexp {^(\S+)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin slack]} {
    if {![string is double -strict $slack]} continue
    set unit [unit_of $pin]
    dict update worst $unit entry {
      if {![info exists entry] || $slack < [lindex $entry 1]} {
        set failing [expr {[info exists entry] ? [lindex $entry 2] : 0}]
        set total   [expr {[info exists entry] ? [lindex $entry 3] : 0.0}]
        set entry [list $pin $slack $failing $total]
      }
      if {$slack < 0} {
        lset entry 2 [expr {[lindex $entry 2] + 1}]
        lset entry 3 [expr {[lindex $entry 3] + $slack}]
      }
    }
  }
}
close $channel

set channel [open $report a]
puts $channel "\nWorst setup slack by unit (ps)\n"
puts $channel [format "%-30s %10s %8s %12s  %s" unit slack failing tns endpoint]
foreach unit [lsort [dict keys $worst]] {
  lassign [dict get $worst $unit] pin slack failing total
  puts $channel [format "%-30s %10.1f %8d %12.1f  %s" $unit $slack $failing $total $pin]
}
close $channel

foreach unit [lsort [dict keys $worst]] {
  set pin [lindex [dict get $worst $unit] 0]
  set pattern [string map {[ \\[ ] \\]} $pin]
  set objects [get_pins -quiet $pattern]
  if {$objects eq ""} {
    set objects [get_ports -quiet $pattern]
  }
  report_checks -path_delay max -to $objects -digits 1 >> $report
}
