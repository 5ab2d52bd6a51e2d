# a copy of a layout with one spare cell moved by hand, as a bad input of the spare access check
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst $::env(FAULT_INSTANCE)]
if {$inst eq "NULL"} {
  error "faults: no instance $::env(FAULT_INSTANCE)"
}
lassign $::env(FAULT_AT) x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
$inst setPlacementStatus FIRM
puts "faults: $::env(FAULT_INSTANCE) moved to $x $y um"
write_db $::env(STAGE_OUT)
