# ============================================================================
# synth.tcl : Synthesis of the ATC block with gatesyn
# ============================================================================

# gatesyn tools/synth.tcl DESIGN_JSON SDC OUT_DIR THREADS
lassign $argv design_json sdc_file out_dir threads
file mkdir $out_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design files from design.json
# ----------------------------------------------------------------------------

# Top-level value of KEY: a string, or a list of strings.
proc json_top_value {text key} {
  set tokens [regexp -all -inline {"(?:[^"\\]|\\.)*"|[\[\]{}:,]} $text]
  set depth 0
  set count [llength $tokens]
  for {set i 0} {$i < $count} {incr i} {
    set token [lindex $tokens $i]
    switch -- $token {
      "\{" - "\[" { incr depth }
      "\}" - "\]" { incr depth -1 }
      default {
        if {$depth == 1 && $token eq "\"$key\"" && [lindex $tokens $i+1] eq ":"} {
          set next [lindex $tokens $i+2]
          if {$next ne "\["} { return [string trim $next \"] }
          set values {}
          for {set j [expr {$i + 3}]} {[lindex $tokens $j] ne "\]"} {incr j} {
            set item [lindex $tokens $j]
            if {$item ne ","} { lappend values [string trim $item \"] }
          }
          return $values
        }
      }
    }
  }
  error "$key not found at the top of the design description"
}

set handle [open $design_json]
set design_text [read $handle]
close $handle
set top   [json_top_value $design_text top]
set files [json_top_value $design_text files]

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

# The first file sets the time unit (ps), so the SRAM views, in ns, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach sram {fakeram7_128x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$sram.lib
}

# Flops without a scan twin and latches stay out: every register must be
# swappable to SDFH or SDFL in the layout. Scan flops come with that swap.
# The full and half adder cells are barred too: at the slow corner a chain of
# FAx1 left the reciprocal multiply 58 ps short after placement, and adders
# built from gates met the clock for 3% more cell area.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFH* SDFL* FAx1_* HAxp5_*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Register and hierarchy rules
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, including constant and equal ones,
# so that sign-off's register-by-register checks can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_csr_n}

# Logic is optimised across unit borders, then grouped back into its units,
# which gives the cell count of each unit in a flat netlist.
set_keep_hierarchy -all -across

# ----------------------------------------------------------------------------
# Read and link
# ----------------------------------------------------------------------------

read_rtl -top $top {*}$files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

write_netlist -flat -paths $out_dir/$top.v
report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells_by_module.txt
report_cell_usage -flat        > $out_dir/cells.txt
report_estimate -path_count 20 > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/timing.txt
