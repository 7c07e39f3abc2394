# ============================================================================
# eco_common.tcl : Procedures shared by the ECO stages
# ============================================================================

# ----------------------------------------------------------------------------
# Start state
# ----------------------------------------------------------------------------

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  join [lsort $pins] " "
}

# Each net's pins and each cell's placement status at the start of a stage,
# so that the cells added later can be told apart and every net whose pins
# change can lose its detailed wires.
proc record_start {} {
  set ::pins_before [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set ::pins_before [$net getName] [net_pins $net]
  }
  set ::start_cells [dict create]
  foreach inst [$::block getInsts] {
    dict set ::start_cells [$inst getName] [$inst getPlacementStatus]
  }
}

proc is_new {inst} {
  expr {![dict exists $::start_cells [$inst getName]]}
}

# ----------------------------------------------------------------------------
# Holding the start cells
# ----------------------------------------------------------------------------

# Every cell of the start is LOCKED while the new ones are legalized, and
# then given its own status back, so that only new cells move.
proc legalize_new_cells {} {
  foreach inst [$::block getInsts] {
    if {![is_new $inst] && [$inst getPlacementStatus] ne "FIXED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} {
      $inst setPlacementStatus [dict get $::start_cells [$inst getName]]
    }
  }
}

# The start cells keep their sizes while repair runs: it may only add
# buffers and size the new cells.
proc hold_start_sizes {flag} {
  foreach inst [$::block getInsts] {
    if {![is_new $inst]} { $inst setDoNotTouch $flag }
  }
}

# Nets whose pins are those of the start are held too, so that repair works
# on the new and changed nets alone.
proc hold_start_nets {flag} {
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} {
      $net setDoNotTouch $flag
    }
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their detailed wires, for the router.
proc unroute_changed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}

proc count_new_cells {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[is_new $inst]} { incr count }
  }
  return $count
}
