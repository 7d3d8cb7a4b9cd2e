# ============================================================================
# final.tcl : extraction, netlist, DEF and sign-off reports
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl

set ::clock_tree_built 1
read_physical
# The partition's final database is its last ECO round's; the top's is
# its pull-in step's (flow/pull_in.tcl).
set final_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "eco"}]
load_checkpoint_corners $out_dir/$final_input.odb $::env(SDC_FUNC)

# ----------------------------------------------------------------------------
# database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches.
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, which both corners read.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out_dir/final.spef
read_spef -corner SS $out_dir/final.spef
read_spef -corner FF $out_dir/final.spef

# ----------------------------------------------------------------------------
# reports
# ----------------------------------------------------------------------------

write_reports final
