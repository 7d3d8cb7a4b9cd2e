# ============================================================================
# picture.tcl : small layout picture of one stage
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_physical
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
read_db $out_dir/$stage.odb

# Cells, macros, pins and fences, with the supply layers and rails hidden.
save_image -width 640 \
  -display_option {Layers/M1 false} \
  -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} \
  -display_option {Layers/M6 false} \
  -display_option {Layers/M7 false} \
  -display_option {Layers/M8 false} \
  -display_option {Layers/M9 false} \
  -display_option {Misc/Regions true} \
  $out_dir/$stage.png
