# ============================================================================
# corners.tcl : slow and fast corner together for repair
# ============================================================================

# Repair after the tree sees the slow and the fast corner together, so that
# hold is fixed where it is shortest. A partition view is read per corner.
proc read_timing_corners {} {
  define_corners SS FF
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  foreach corner {SS FF} {
    foreach vt $::env(VT_FLAVOURS) {
      set tag [dict get {L LVT R RVT SL SLVT} $vt]
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${corner}_nldm_211120.lib.gz
    }
    foreach lib $::env(MACRO_LIBS) {
      read_liberty -corner $corner $lib
    }
    if {[info exists ::env(BLOCK_LIBS_$corner)]} {
      foreach lib $::env(BLOCK_LIBS_$corner) {
        read_liberty -corner $corner $lib
      }
    }
  }
}

proc load_checkpoint_corners {odb sdc} {
  read_timing_corners
  read_db $odb
  set_wire_models
  read_sdc $sdc
}
