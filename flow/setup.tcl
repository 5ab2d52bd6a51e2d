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

# one corner a session, the slow one unless FLOW_CORNER names the fast one: with both corners
# loaded, the slow scenes saw about 1 ns less clock latency behind the clock muxes than a session
# of one corner does, and sign-off times one corner a session
set flow_corner slow
if {[info exists ::env(FLOW_CORNER)] && $::env(FLOW_CORNER) ne ""} {
  set flow_corner $::env(FLOW_CORNER)
}
switch $flow_corner {
  slow {
    set corner_views {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  }
  fast {
    set corner_views {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
  }
  default {
    error "setup: FLOW_CORNER is $flow_corner, not slow or fast"
  }
}
read_liberty [kit_view sg13g2_stdcell lib sg13g2_stdcell_[dict get $corner_views stdcell].lib]
read_liberty [kit_view sg13g2_io lib sg13g2_io_[dict get $corner_views io].lib]
foreach macro $macro_cells {
  read_liberty [kit_view sg13g2_sram lib ${macro}_[dict get $corner_views sram].lib]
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
  # the bond pads are metal alone and have no cell model
  write_verilog -remove_cells bondpad_70x70 $base.v
}
