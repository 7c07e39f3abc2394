# ============================================================================
# scan_swap.tcl : Flops to their scan twins, scan enable joined
# ============================================================================

source flow/setup.tcl
load_design

set db    [ord::get_db]
set block [ord::get_db_block]

# The twin has two more pins (SE, SI), so the cell is made anew under the same
# name, nets and placement group. Until the chains are stitched after global
# placement, each flop's SI takes its own QN, a chain of one, so that no input
# is left open.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net to join the scan flops to"
}

set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name  [$inst getName]
  set group [$inst getGroup]
  set nets  {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set output [[$scan_flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    puts "scan: $master [$inst getName] has no scan twin"
    incr left
  }
}
puts "scan: $swapped flops swapped, $left left without a twin"
if {$left} {
  error "$left flops have no scan twin"
}

global_connect
save_stage
