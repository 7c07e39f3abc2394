# ============================================================================
# layout_image.tcl : Picture of a placed layout from its DEF
# ============================================================================

source flow/config.tcl
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform/lef/$sram.lef
}
read_def $::env(DEF)

# The supply grid covers the whole core, so it is left out to show the cells.
save_image -width 1400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
