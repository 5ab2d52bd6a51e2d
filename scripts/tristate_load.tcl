source flow/setup.tcl
read_db $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set ports {
  utp_rx_data[0] utp_rx_data[1] utp_rx_data[2] utp_rx_data[3] utp_rx_data[4] utp_rx_data[5]
  utp_rx_data[6] utp_rx_data[7] utp_rx_soc utp_rx_clav utp_tx_clav tdo
}

# what the timer sums on each port's net: the pad pin, the wire and the board load
foreach name $ports {
  report_net -digits 4 $name
}

set over 0

# clock-to-out into the board load: the latest arrival at the port after its launching edge
# the report runs one level up, so the port name is global
foreach ::name $ports {
  with_output_to_variable text {report_checks -to [get_ports $::name] -path_delay max -format full_clock_expanded -fields {cap slew} -digits 3}
  if {![regexp {(\S+)\s+clock (\S+) \((rise|fall) edge\)} $text all edge clock sense] ||
      ![regexp {(\S+)\s+data arrival time} $text all arrival]} {
    error "tristate load: no path to $::name"
  }
  puts $text

  # a launch on the inverted clock is its falling edge
  if {[string index $clock end] eq "'"} {
    set clock [string range $clock 0 end-1]
    set sense [expr {$sense eq "rise" ? "fall" : "rise"}]
  }
  puts [format "clock to out %s: %.3f ns after the %s edge of %s" $::name [expr {$arrival - $edge}] $sense $clock]
  if {[info exists ::env(CLOCK_TO_OUT_LIMIT)] && $clock eq "utp_clk" && $arrival - $edge > $::env(CLOCK_TO_OUT_LIMIT)} {
    puts [format "clock to out %s: over the limit of %.1f ns" $::name $::env(CLOCK_TO_OUT_LIMIT)]
    incr over
  }
}

# the utopia outputs against the specification's clock-to-out, where a limit is given
if {[info exists ::env(CLOCK_TO_OUT_LIMIT)]} {
  if {$over} {
    puts "clock to out: $over ports over the limit"
    exit 1
  }
  puts "clock to out: every utopia output within $::env(CLOCK_TO_OUT_LIMIT) ns"
}
