# ==============================================================================
# write_netlist.tcl: Verilog netlist of a layout database
# ==============================================================================

# Run with GVA_DATABASE and GVA_NETLIST set.

read_db $::env(GVA_DATABASE)
write_verilog $::env(GVA_NETLIST)
