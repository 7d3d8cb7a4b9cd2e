# ============================================================================
# views.tcl : abstract and timing model of a level, one corner
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

set stage $::env(VIEW_STAGE)
set view_dir $out_dir/views

# The placed view serves the top's floorplan and placement, with ideal
# clocks. The view after global routing carries the built tree, so that the
# top balances its own registers to the partition's internal latency while
# the partition is routed. The final view serves the top's ECO and sign-off.
read_physical
if {$stage eq "place"} {
  load_checkpoint $out_dir/place.odb $::env(SDC_FUNC)
  estimate_parasitics -placement
  set view_dir $out_dir/views/place
} elseif {$stage eq "grt"} {
  set ::clock_tree_built 1
  load_checkpoint $out_dir/grt.odb $::env(SDC_FUNC)
  estimate_parasitics -global_routing
  set view_dir $out_dir/views/grt
} else {
  set ::clock_tree_built 1
  load_checkpoint $out_dir/final.odb $::env(SDC_FUNC)
  read_spef $out_dir/final.spef
}
file mkdir $view_dir

set suffix [string tolower $corner]
write_timing_model -library_name ${level}_$suffix -cell_name $level \
  $view_dir/${level}_$suffix.lib

# ----------------------------------------------------------------------------
# abstract
# ----------------------------------------------------------------------------

# The level owns every layer up to its top routing layer over its whole
# outline. An obstruction on each of them makes the abstract the same from
# the placed and the routed database, so the top's floorplan does not wait
# for routing. The top's abstract, for the chip, comes from its final view.
if {$corner eq "SS" && ($stage eq "place" || $level eq "qrr_top")} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set die   [$block getDieArea]
  set top_index [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_index} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  write_abstract_lef -bloat_occupied_layers $out_dir/views/$level.lef
}
