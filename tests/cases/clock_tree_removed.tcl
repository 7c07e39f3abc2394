# ============================================================================
# clock_tree_removed.tcl : Copy of a layout with its clock buffers removed
# ============================================================================

# Run by openroad with DEF (input) and OUTPUT in the environment. Every
# buffer and inverter between a clock port and its sinks is taken out, and
# its loads are joined to its input net, as before the tree was built.

source flow/config.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set removed 0

proc clock_buffer {master} {
  regexp {^(BUF|HB[0-9]|CKBUF|INV|CKINV)} $master
}

# Splices out the buffers on a net, level by level, until none is left.
proc strip_net {net} {
  while 1 {
    set buffers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_buffer [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers [$iterm getInst]
      }
    }
    if {![llength $buffers]} return
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        foreach load [$output getITerms] {
          $load disconnect
          $load connect $net
        }
        odb::dbNet_destroy $output
      }
      incr ::removed
    }
  }
}

foreach port {clk_core clk_csr} {
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    strip_net $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
        set gated [[[$iterm getInst] findITerm GCLK] getNet]
        if {$gated ne "NULL"} { lappend queue $gated }
      }
    }
  }
}

puts "clock_tree_removed: $removed clock buffers and inverters removed"
write_def $::env(OUTPUT)
