source flow/setup.tcl
read_stage
read_constraints

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# the nets between pads and ports are the board's, so nothing goes on them
set_dont_touch [get_nets -of_objects [get_ports *]]

# synthesis buffers go before placement, but the scan outputs that the chains end on stay
set_dont_touch [get_cells u_scan_out_*]
remove_buffers
global_placement -timing_driven -density 0.45

# the macros' read data leaves under 2 ns of the cycle, so the cells up to its first registers go beside the pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {20 * $dbu}]
proc move_forward {iterm x y depth} {
  foreach load [[$iterm getNet] getITerms] {
    set cell [$load getInst]
    if {![$load isInputSignal] || [[$cell getMaster] isBlock] || [$cell getPlacementStatus] ne "PLACED"} continue
    $cell setLocation $x $y
    if {[[$cell getMaster] isSequential] || $depth == 0} continue
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        move_forward $output $x $y [expr {$depth - 1}]
      }
    }
  }
}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach pin [$macro getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
    lassign [$pin getAvgXY] found x y
    set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $reach : [$box yMax] + $reach}]
    move_forward $pin $x $y 3
  }
}
detailed_placement

write_stage
