# the flow platform's copy of a kit view where it has one, as sign-off reads it
proc kit_view {library kind file} {
  set copy $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$file
  if {[file exists $copy]} {
    return $copy
  }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/$library/$kind/$file
}

set macro_cells {
  RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set_thread_count $::env(FLOW_THREADS)

# slow corner
read_liberty [kit_view sg13g2_stdcell lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [kit_view sg13g2_io lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macro_cells {
  read_liberty [kit_view sg13g2_sram lib ${macro}_slow_1p08V_125C.lib]
}

proc read_stage {} {
  read_db $::env(STAGE_IN)
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc write_stage {} {
  set base [file rootname $::env(STAGE_OUT)]
  write_db $base.odb
  write_def $base.def
  write_verilog $base.v
}
