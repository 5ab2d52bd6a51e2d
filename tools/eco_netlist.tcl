# the routed database takes on a new netlist: registers, blocks and ports pair by name, the cells
# that still serve stay, the changed fan-in cones come in near their loads, and dead gates go
proc take_netlist {netlist} {
  return [update_netlist $netlist]
}
