# ============================================================================
# route.tcl : detailed routing
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_db $out_dir/grt.odb

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

global_connect
write_db $out_dir/route.odb
