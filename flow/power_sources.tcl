# ============================================================================
# power_sources.tcl : Bump feed points on the M9 straps for IR drop
# ============================================================================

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
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]

# M9 straps of a net, as {x0 y0 x1 y1} in um.
proc straps {net_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $::bump_layer} {
        lappend boxes [lmap value [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] {expr {$value / $::scale}}]
      }
    }
  }
  return $boxes
}

# Each rail has a bump every bump_pitch in both directions, the two rails'
# grids offset by half a pitch. A bump feeds every strap of its net under its
# pad, at the pad's centre height.
set x0 [expr {[$core xMin] / $scale}]
set y0 [expr {[$core yMin] / $scale}]
set x1 [expr {[$core xMax] / $scale}]
set y1 [expr {[$core yMax] / $scale}]
set lines {}
foreach {net_name offset} [list VDD [expr {$bump_pitch / 4.0}] VSS [expr {3 * $bump_pitch / 4.0}]] {
  set boxes [straps $net_name]
  set points {}
  for {set y [expr {$y0 + $offset}]} {$y < $y1} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$x0 + $offset}]} {$x < $x1} {set x [expr {$x + $bump_pitch}]} {
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set centre [expr {($bx0 + $bx1) / 2}]
        if {abs($centre - $x) <= $bump_pad / 2 && $y >= $by0 && $y <= $by1} {
          lappend points [format {["%s", %.3f, %.3f]} $bump_layer $centre $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no $bump_layer strap of $net_name under a bump"
  }
  lappend lines "$net_name = \[\n  [join $points ",\n  "],\n\]"
}

set channel [open $::env(OUT) w]
puts $channel "\[power.sources\]"
foreach line $lines {
  puts $channel $line
}
close $channel
puts "power sources: [llength $lines] nets written to $::env(OUT)"
