# ============================================================================
# shift_hold.tcl : hold repair in scan shift mode
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl

# The tree stage repairs hold in the functional mode. In shift mode the
# tester clock reaches every domain, so the synchronizers' first stages,
# which are left out of the chains, see hold paths from the other domain's
# tree. They are repaired here from the shift constraints.
set ::clock_tree_built 1
read_physical
load_checkpoint_corners $out_dir/cts.odb $::env(SDC_SHIFT)
apply_dont_use
estimate_parasitics -placement

report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $out_dir/cts.odb
