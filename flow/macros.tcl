source flow/setup.tcl
read_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {pattern master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master match $pattern"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# on the site and row grid of the core
proc put {inst x y orientation} {
  set x [expr {$::core_left + round(($x - $::core_left) / 0.48) * 0.48}]
  set y [expr {$::core_bottom + round(($y - $::core_bottom) / 3.78) * 3.78}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}

# delay buffer field: links 0-3 west and 4-7 east, south to north
set buffer_master RM_IHPSG13_1P_1024x64_c2_bm_bist
lassign [size_of [find_macro {u_delay_buffer\\?\[0\\?\]} $buffer_master]] buffer_width buffer_height
set strip 50.0
set pin_channel 150.0
set back_gap 30.0
set field_height [expr {4 * $buffer_height + 2 * $pin_channel + $back_gap}]
set field_bottom [expr {($core_bottom + $core_top - $field_height) / 2.0}]
set west_x [expr {$core_left + $strip}]
set east_x [expr {$core_right - $strip - $buffer_width}]
set row_y [list \
  $field_bottom \
  [expr {$field_bottom + $buffer_height + $pin_channel}] \
  [expr {$field_bottom + 2 * $buffer_height + $pin_channel + $back_gap}] \
  [expr {$field_bottom + 3 * $buffer_height + 2 * $pin_channel + $back_gap}]]

# the lower macro of each pair is mirrored so that both face their pin channel
set row_orientation {MX R0 MX R0}
for {set link 0} {$link < 8} {incr link} {
  set row [expr {$link % 4}]
  set x [expr {$link < 4 ? $west_x : $east_x}]
  set inst [find_macro [format {u_delay_buffer\\?\[%d\\?\]} $link] $buffer_master]
  put $inst $x [lindex $row_y $row] [lindex $row_orientation $row]
}

# north band: transmit cell buffer beside the utopia transmit pads, queue towards the framer side
set tx_cell_buffer [find_macro {u_tx_cell_buffer\.} RM_IHPSG13_2P_256x32_c2_bm_bist]
set tx_queue [find_macro {u_tx_queue\.} RM_IHPSG13_1P_256x64_c2_bm_bist]
lassign [size_of $tx_cell_buffer] width height
put $tx_cell_buffer [expr {$core_right - $strip - $width}] [expr {floor(($core_top - $height - $core_bottom) / 3.78) * 3.78 + $core_bottom}] R0
lassign [size_of $tx_queue] width height
put $tx_queue $west_x [expr {floor(($core_top - $height - $core_bottom) / 3.78) * 3.78 + $core_bottom}] R0

# south band: receive cell buffer beside the utopia receive pads, counter bank west of the centre channel
set rx_cell_buffer [find_macro {u_rx_cell_buffer\.} RM_IHPSG13_2P_256x32_c2_bm_bist]
set counter_bank [find_macro {u_counter_bank\.} RM_IHPSG13_1P_256x32_c2_bm_bist]
lassign [size_of $rx_cell_buffer] width height
put $rx_cell_buffer [expr {$core_right - $strip - $width}] $core_bottom MX
lassign [size_of $counter_bank] width height
put $counter_bank [expr {$west_x + $buffer_width - $width}] $core_bottom MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs around every macro: no rows, and a blockage that the global placer respects
set halo 15
cut_rows -halo_width_x $halo -halo_width_y $halo
set margin [expr {round($halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  }
}

write_stage
