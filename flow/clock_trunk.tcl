source flow/setup.tcl
read_stage

set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set buffer [$db findMaster sg13g2_buf_16]

# stations in the centre channel: south band, both pin channels, north band
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
    lappend rows [[$inst getBBox] yMin]
    set height [[$inst getBBox] getDY]
  }
}
lassign [lsort -unique -integer $rows] row0 row1 row2 row3
set stations [list \
  south [expr {([$core yMin] + $row0) / 2}] \
  lower_channel [expr {($row0 + $height + $row1) / 2}] \
  upper_channel [expr {($row2 + $height + $row3) / 2}] \
  north [expr {($row3 + $height + [$core yMax]) / 2}]]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]

# a legal, fixed place on the row that holds y
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      set site [$row getSpacing]
      set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  error "clock trunk: no row at $x $y"
}

# the clk pad's net is the root; its loads move to the taps
set root [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}

# the trunk nets get wide Metal4 at double spacing, for a low delay on each 0.8 mm segment
create_ndr -name clock_trunk -width {Metal4 0.8} -spacing {Metal4 0.8}

set feed $root
set taps {}
foreach {region y} $stations {
  set trunk [odb::dbInst_create $block $buffer clk_trunk_buffer_$region]
  place_fixed $trunk $centre $y
  [$trunk findITerm A] connect $feed
  assign_ndr -ndr clock_trunk -net [$feed getName]
  set feed [odb::dbNet_create $block clk_trunk_$region]
  [$trunk findITerm X] connect $feed

  set tap [odb::dbInst_create $block $buffer clk_tap_buffer_$region]
  place_fixed $tap [expr {$centre + 20000}] $y
  [$tap findITerm A] connect $feed
  set tap_net [odb::dbNet_create $block clk_tap_$region]
  [$tap findITerm X] connect $tap_net
  lappend taps $y $tap_net
}

# each load goes to the tap nearest to it in y
set moved {}
foreach iterm $loads {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach {tap_y tap_net} $taps {
    set distance [expr {abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set target $tap_net
    }
  }
  $iterm disconnect
  $iterm connect $target
  dict incr moved [$target getName]
}
global_connect
dict for {name count} $moved {
  puts "clock trunk: $name drives $count pins"
}

write_stage
