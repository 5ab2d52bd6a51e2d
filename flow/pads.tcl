source flow/setup.tcl
read_stage

# the corner cell has no site of its own in the views that sign-off reads
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site corner_site -offset 140

proc bus {name msb lsb} {
  set pads {}
  for {set bit $msb} {$bit >= $lsb} {incr bit -1} {
    lappend pads u_pad_${name}_$bit
  }
  return $pads
}

# west, south to north
set west [concat \
  u_pad_vss_w0 [bus fr_rx_data 7 3] u_pad_vdd_w0 [bus fr_rx_data 2 0] [bus fr_rx_link 2 0] \
  u_pad_iovdd_w u_pad_fr_rx_valid u_pad_fr_rx_alarm \
  u_pad_fr_clk \
  u_pad_fr_tx_req [bus fr_tx_link 2 0] u_pad_iovss_w [bus fr_tx_data 7 4] u_pad_vdd_w1 \
  [bus fr_tx_data 3 0] u_pad_vss_w1]

# east, south to north
set east [concat \
  u_pad_vss_e0 [bus utp_rx_data 7 3] u_pad_vdd_e0 [bus utp_rx_data 2 0] u_pad_utp_rx_soc \
  u_pad_utp_rx_clav u_pad_iovdd_e u_pad_utp_rx_enb_n [bus utp_rx_addr 4 0] \
  u_pad_utp_clk \
  [bus utp_tx_data 7 0] u_pad_iovss_e u_pad_utp_tx_soc u_pad_utp_tx_enb_n u_pad_vdd_e1 \
  [bus utp_tx_addr 4 0] u_pad_utp_tx_clav u_pad_vss_e1]

# north, west to east
set north {u_pad_vdd_n0 u_pad_spi_sck u_pad_iovdd_n u_pad_spi_cs_n u_pad_spi_mosi u_pad_iovss_n
  u_pad_spi_miso u_pad_vss_n0}

# south, west to east, with clk in the middle below the centre channel
set south {u_pad_tck u_pad_tms u_pad_vdd_s0 u_pad_tdi u_pad_tdo u_pad_trst_n u_pad_clk
  u_pad_rst_n u_pad_iovdd_s u_pad_test_mode u_pad_vss_s0 u_pad_scan_en u_pad_iovss_s}

place_pads -row IO_WEST $west
place_pads -row IO_EAST $east
place_pads -row IO_NORTH $north
place_pads -row IO_SOUTH $south
place_corners sg13g2_Corner

set fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
  sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_WEST IO_EAST IO_NORTH IO_SOUTH} {
  place_io_fill -row $row {*}$fillers
}
# the ring's supply rails join the core and io supply nets
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

# a 70 um bond pad outside every pad cell, on the cell's outer pin, in the ring between the pads
# and the seal ring
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} [get_cells -filter "ref_name =~ sg13g2_IOPad*"]
remove_io_rows

# the bond pads give each port its pin, which moves from TopMetal2 to the bond pad's Metal5, since
# signals keep to Metal5 and below; the supply nets get none, since the netlist has no supply ports
set block [ord::get_db_block]
foreach name {VDD VSS IOVDD IOVSS} {
  foreach bterm [[$block findNet $name] getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bondpad_70x70"} {
      set box [$iterm getBBox]
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $pin setPlacementStatus FIRM
    }
  }
}
set faults 0
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  set bond_pads [lmap iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bondpad_70x70"} continue
    set iterm
  }]
  if {[llength $pins] != 1 || [llength $bond_pads] != 1} {
    puts "pads: port [$bterm getName] has [llength $pins] pins and [llength $bond_pads] bond pads"
    incr faults
  }
}
puts "pads: [llength [$block getBTerms]] ports, each with one bond pad and one pin"
if {$faults} {
  error "pads: $faults ports without exactly one bond pad and pin"
}

write_stage
