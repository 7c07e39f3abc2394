# ============================================================================
# pin_place.tcl : Port groups on their edges, engines in order
# ============================================================================

# ----------------------------------------------------------------------------
# Free stretches of each edge
# ----------------------------------------------------------------------------

# The edges are cut by the bank blocks: engine pins lie between the two south
# blocks, pass-through pins in the band between the west (east) blocks, and
# the north pins between the two north blocks, over the root-pointer macros.
set south_x0 $core_x0
set south_x1 $core_x1
set north_x0 $core_x0
set north_x1 $core_x1
set west_y0  $core_y0
set west_y1  $core_y1
set east_y0  $core_y0
set east_y1  $core_y1
set core_ym  [expr {($core_y0 + $core_y1) / 2}]
foreach inst [concat {*}[dict values $bank_macros]] {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set x1 [um [$box xMax]]
  set y0 [um [$box yMin]]
  set y1 [um [$box yMax]]
  set west  [expr {$x0 <= $core_x0 + 0.01}]
  set east  [expr {$x1 >= $core_x1 - 0.01}]
  set south [expr {$y0 <= $core_y0 + 0.01}]
  set north [expr {$y1 >= $core_y1 - 0.01}]
  if {$south && $x1 < $core_xm} { set south_x0 [expr {max($south_x0, $x1)}] }
  if {$south && $x0 > $core_xm} { set south_x1 [expr {min($south_x1, $x0)}] }
  if {$north && $west}          { set north_x0 [expr {max($north_x0, $x1)}] }
  if {$north && $east}          { set north_x1 [expr {min($north_x1, $x0)}] }
  if {$west && $y1 < $core_ym}  { set west_y0  [expr {max($west_y0, $y1)}] }
  if {$west && $y0 > $core_ym}  { set west_y1  [expr {min($west_y1, $y0)}] }
  if {$east && $y1 < $core_ym}  { set east_y0  [expr {max($east_y0, $y1)}] }
  if {$east && $y0 > $core_ym}  { set east_y1  [expr {min($east_y1, $y0)}] }
}

# Ranges on the die edge, kept clear of the macro halo.
proc span {low high} {
  format "%.3f-%.3f" [expr {$low + $::macro_row_halo}] [expr {$high - $::macro_row_halo}]
}

proc port_count {pattern} {
  llength [lmap term [[ord::get_db_block] getBTerms] {expr {[string match $pattern [$term getName]] ? 1 : [continue]}}]
}

# ----------------------------------------------------------------------------
# Engine ports, south edge
# ----------------------------------------------------------------------------

# eng0 at the west end to eng3 at the east end, each engine's request pins
# beside its response pins.
set slice [expr {($south_x1 - $south_x0) / 4}]
for {set engine 0} {$engine < 4} {incr engine} {
  set x0 [expr {$south_x0 + $engine * $slice}]
  set request  [port_count eng${engine}_req_*]
  set response [port_count eng${engine}_rsp_*]
  set split [expr {$x0 + $slice * $request / ($request + $response)}]
  set_io_pin_constraint -pin_names [list eng${engine}_req_*] -region bottom:[span $x0 $split]
  set_io_pin_constraint -pin_names [list eng${engine}_rsp_*] -region bottom:[span $split [expr {$x0 + $slice}]]
}

# ----------------------------------------------------------------------------
# Pass-through bus, west and east at mid-height
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names {pt_in_*}  -region left:[span $west_y0 $west_y1]
set_io_pin_constraint -pin_names {pt_out_*} -region right:[span $east_y0 $east_y1]

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# West to east: CSR, clocks and resets, memory-read port, scan. Each stretch
# is in proportion to its pin count.
set north_groups {
  csr  {csr_*}
  base {clk_* rst_*}
  mem  {mem_*}
  scan {scan_*}
}
set total 0
foreach {group patterns} $north_groups {
  set pins_in($group) 0
  foreach pattern $patterns { incr pins_in($group) [port_count $pattern] }
  incr total $pins_in($group)
}
set x $north_x0
foreach {group patterns} $north_groups {
  set next [expr {$x + ($north_x1 - $north_x0) * $pins_in($group) / double($total)}]
  set_io_pin_constraint -pin_names $patterns -region top:[span $x $next]
  set x $next
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical
