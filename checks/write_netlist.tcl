# ============================================================================
# write_netlist.tcl : netlist and estimated SPEF of a database
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_timing SS
read_db $::env(CHECK_DB)

# Physical-only cells have no timing view and are left out, as in the final
# netlist of the flow.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)

# Placement parasitics stand in for the extraction of a routed database.
set_wire_models
estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
