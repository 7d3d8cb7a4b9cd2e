# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_db $out_dir/grt.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# After the first iterations the router works on the last few violations
# alone, on one thread, several minutes an iteration. A level can stop it
# earlier and leave what remains to the ECO's reroute and the DRC report.
set last_iteration [expr {[info exists ::env(ROUTE_ITERATIONS)] ? $::env(ROUTE_ITERATIONS) : 64}]
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter $last_iteration -verbose 1

global_connect
write_db $out_dir/route.odb
