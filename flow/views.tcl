source flow/setup.tcl
read_stage
source flow/scenes.tcl
set views $::env(VIEWS)
set mode $::env(MODE)
set corner $::flow_corner
read_modes [list $mode]
read_extraction [list $mode] $views/extraction_$mode

# timing model of this mode at the session's corner
write_timing_model -scene ${mode}_$corner -library_name ima_chip_${mode}_$corner $views/ima_chip_${mode}_$corner.lib

# parasitics once a corner, constraints once a mode
if {$mode eq "func"} {
  file rename -force $views/extraction_${mode}_$corner.spef $views/ima_chip_$corner.spef
} else {
  file delete $views/extraction_${mode}_$corner.spef
}
file delete $views/extraction_$mode.spef
if {$corner eq "slow"} {
  write_sdc -mode $mode -map_hpins $views/ima_chip_$mode.sdc
}

# physical views and netlist once
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/ima_chip.lef
  write_verilog -remove_cells bondpad_70x70 $views/ima_chip.v
}
