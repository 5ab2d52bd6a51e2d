# antenna rules on a routed layout by the layout tool's own check, which takes a macro pin's gate area
# on the layer that its LEF names; ANTENNA_FAULT=diodes takes every antenna diode out first, the bad
# input that the check must fail on
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

if {[info exists ::env(ANTENNA_FAULT)] && $::env(ANTENNA_FAULT) eq "diodes"} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "antenna fault: $removed diodes taken out"
}

set wired 0
foreach net [$block getNets] {
  incr wired [expr {[$net getWire] ne "NULL"}]
}
if {$wired == 0} {
  error "antenna check: the layout has no routed net"
}

sta::redirect_string_begin
check_antennas -report_file $::env(REPORT)
set text [sta::redirect_string_end]
puts $text
if {![regexp {Found (\d+) net violations} $text -> nets] || ![regexp {Found (\d+) pin violations} $text -> pins]} {
  error "antenna check: no count of violations in the check's output"
}
puts "antenna check: $nets net and $pins pin violations on $wired routed nets"
if {$nets > 0 || $pins > 0} {
  exit 1
}
