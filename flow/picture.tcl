proc kit_view {library kind file} {
  set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$file
  if {[file exists $copy]} {
    return $copy
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$kind/$file
}

read_lef [kit_view sg13g2_stdcell lef sg13g2_tech.lef]
read_lef [kit_view sg13g2_stdcell lef sg13g2_stdcell.lef]
read_lef [kit_view sg13g2_io lef sg13g2_io.lef]
read_lef [kit_view sg13g2_io lef bondpad_70x70.lef]
foreach macro {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef [kit_view sg13g2_sram lef $macro.lef]
}
read_def $::env(PICTURE_DEF)

# the layers given in PICTURE_LAYERS over the cells and macros; by default none, since the grid
# would cover them
set shown {}
if {[info exists ::env(PICTURE_LAYERS)]} {
  set shown $::env(PICTURE_LAYERS)
}
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  if {$layer ni $shown} {
    lappend hidden -display_option [list Layers/$layer false]
  }
}
save_image -width 480 {*}$hidden $::env(PICTURE)
