source flow/setup.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]
set dbu [$block getDbUnitsPerMicron]
set chains 8
set band [expr {40 * $dbu}]

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# scan flops by x, cut into eight slices of equal count
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdfrbpq?_[12]$} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]

  # north to south in bands of 40 um, alternating direction
  set ordered {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set row [expr {$y / $band}]
    lappend ordered [list [expr {-$row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lmap flop [lsort -integer -index 0 $ordered] {lindex $flop 2}]

  # a chain must not end on the first stage of a synchronizer
  if {[regexp {\.meta(\\?\[[0-9]+\\?\])?\$} [[lindex $ordered end] getName]]} {
    set ordered [lreplace $ordered end-1 end [lindex $ordered end] [lindex $ordered end-1]]
  }

  # the scan input passes an and gate with test_mode, so that outside test mode the first scan pin is constant
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] scan_in_gate_$chain]
  [$gate findITerm A] connect [[[$block findInst u_pad_utp_tx_data_$chain] findITerm p2c] getNet]
  [$gate findITerm B] connect $test_mode
  set previous [odb::dbNet_create $block scan_in_gated_$chain]
  [$gate findITerm X] connect $previous
  $gate setLocation {*}[[lindex $ordered 0] getLocation]
  $gate setPlacementStatus PLACED
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  set buffer [$block findInst u_scan_out_$chain]
  $buffer setDoNotTouch 0
  set scan_out [$buffer findITerm A]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  $buffer setDoNotTouch 1
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
  puts "scan chain $chain: [llength $ordered] flops"
}

# the scan input gates go onto the rows
detailed_placement
global_connect
write_stage
