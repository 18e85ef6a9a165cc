# ============================================================================
# write_netlist.tcl - Verilog netlist of a saved database
# ============================================================================

# usage: openroad -exit tests/gate/write_netlist.tcl with NETLIST_DB and
# NETLIST_OUT in the environment

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
