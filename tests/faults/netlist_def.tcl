# NETLIST
foreach lef $::env(NETLIST_LEF) {
    read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(NETLIST_TOP)

# UNPLACED LAYOUT
write_def $::env(NETLIST_DEF)
