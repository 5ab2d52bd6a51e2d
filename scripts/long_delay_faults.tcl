# a copy of a layout with one instance on a weaker master, such as a clock trunk stage
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set inst [$block findInst $::env(FAULT_INSTANCE)]
if {$inst eq "NULL"} {
  error "faults: no instance $::env(FAULT_INSTANCE)"
}
set master [[ord::get_db] findMaster $::env(FAULT_MASTER)]
if {$master eq "NULL"} {
  error "faults: no master $::env(FAULT_MASTER)"
}
set original [[$inst getMaster] getName]
if {![$inst swapMaster $master]} {
  error "faults: $::env(FAULT_INSTANCE) cannot take $::env(FAULT_MASTER)"
}
puts "faults: $::env(FAULT_INSTANCE) changed from $original to $::env(FAULT_MASTER)"
write_db $::env(STAGE_OUT)
