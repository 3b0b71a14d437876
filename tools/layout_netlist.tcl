# ----------------------------------------------------------------------------
# layout_netlist.tcl        Netlist of a layout database for equivalence
# ----------------------------------------------------------------------------

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
