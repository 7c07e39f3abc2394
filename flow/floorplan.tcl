# ============================================================================
# floorplan.tcl : Outline, macro blocks, channels and pins
# ============================================================================

source flow/setup.tcl
load_design

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Standard cells are counted with their scan twins, which the scan stage
# puts in before placement.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Rounded up to 1.08 um, a whole number of rows and of sites. Once the
# outline is frozen, its core size is taken as given.
set grid        1.08
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_area   [expr {($cell_area + $sram_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $grid) * $grid}]
  set core_width  [expr {ceil($core_aspect * $core_height / $grid) * $grid}]
}
set die_width   [expr {$core_width  + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

puts [format "floorplan: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Macros, pins and regions
# ----------------------------------------------------------------------------

source flow/macro_place.tcl
source flow/pin_place.tcl
source flow/passthrough_regions.tcl

save_stage
