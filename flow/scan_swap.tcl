source flow/setup.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]

# every core flop becomes its scan twin; the tap and the boundary register are tested through the tap
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_dfrbpq?_[12]$} [[$inst getMaster] getName]] && ![regexp {^(u_tap|u_bsr)\.} [$inst getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [regsub {^sg13g2_} [[$inst getMaster] getName] {sg13g2_s}]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
}
puts "scan swap: [llength $flops] flops"

write_stage
