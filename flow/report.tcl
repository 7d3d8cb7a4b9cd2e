# ============================================================================
# report.tcl : timing and cell summary after a stage
# ============================================================================

# Worst and total negative slack of one path group and check.
proc group_slack {group delay} {
  set paths [find_timing_paths -path_delay $delay -path_group [list $group] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [llength $paths] $worst $total $failing]
}

proc write_reports {stage} {
  set out_dir $::env(OUT_DIR)

  set report_file $out_dir/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 1 > $report_file
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
  report_clock_skew -digits 1 >> $report_file

  set summary [open $out_dir/${stage}_summary.rpt w]
  puts $summary [format "%-20s %-6s %10s %12s %10s" group check "WNS (ps)" "TNS (ps)" failing]
  foreach group [sta::path_group_names] {
    foreach {check delay} {setup max hold min} {
      lassign [group_slack $group $delay] count worst total failing
      if {$count} {
        puts $summary [format "%-20s %-6s %10.1f %12.1f %10d" $group $check $worst $total $failing]
      }
    }
  }

  # Cells without taps, fill and macros, and the SLVT share that the
  # requirements cap at 32%.
  set cells 0
  set slvt 0
  set cell_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
  puts $summary ""
  puts $summary [format "%-20s %10d" "placed cells" $cells]
  puts $summary [format "%-20s %10.1f um2" "cell area" $cell_area]
  puts $summary [format "%-20s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]
  close $summary
}
