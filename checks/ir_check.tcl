# ============================================================================
# ir_check.tcl : static IR drop of both levels against 3%
# ============================================================================

proc fail {reason} {
  puts "CHECK FAIL $reason"
  exit 1
}

proc db_stamp {path} {
  return [list [file normalize $path] [file mtime $path] [file size $path]]
}

# The drops of the two levels add, so the partition's worst drop stands on
# top of the top's, and 3% of the SS supply holds for the sum.
set supply_ss 0.63
set limit_pct 3.0
set limit_mv  [expr {10.0 * $limit_pct * $supply_ss}]

set levels {}
set databases {}
foreach {level db_file} [list qrr_chan $::env(POWER_CHAN_DB) qrr_top $::env(POWER_TOP_DB)] {
  set report $::env(POWER_DIR)/ir_$level.rpt
  if {![file readable $report]} {
    fail "no analysis of $level in $report, run make ir-chan ir-top first"
  }
  set channel [open $report]
  set record [dict create {*}[read $channel]]
  close $channel
  if {![file readable $db_file] || [dict get $record db] ne [db_stamp $db_file]} {
    fail "$report is not of $db_file, run its analysis again"
  }
  foreach key {VDD VSS VDD_partition VSS_partition} {
    if {![dict exists $record $key] || ![string is double -strict [dict get $record $key]]} {
      fail "$report has no figure $key"
    }
  }
  dict set levels $level $record
  lappend databases [file join [file tail [file dirname $db_file]] [file tail $db_file]]
}

# ----------------------------------------------------------------------------
# figures
# ----------------------------------------------------------------------------

set chan [dict get $levels qrr_chan]
set top  [dict get $levels qrr_top]
puts [format "%-5s %12s %12s %12s %14s %15s" rail "qrr_chan mV" "qrr_top mV" "sum mV" "sum % of SS" "in partition mV"]
set misses {}
set summary {}
foreach rail {VDD VSS} {
  set sum [expr {[dict get $chan $rail] + [dict get $top $rail]}]

  # The drop that a partition cell sees, from the top's worst partition pin.
  set through [expr {[dict get $chan $rail] + [dict get $top ${rail}_partition]}]
  set pct [expr {0.1 * $sum / $supply_ss}]
  puts [format "%-5s %12.2f %12.2f %12.2f %13.2f%% %15.2f" $rail \
    [dict get $chan $rail] [dict get $top $rail] $sum $pct $through]
  lappend summary [format "%s %.1f mV (%.2f%%)" $rail $sum $pct]
  if {$sum > $limit_mv} {
    lappend misses [format "%s %.1f mV (%.2f%% of %.2f V)" $rail $sum $pct $supply_ss]
  }
}

if {[llength $misses]} {
  fail [format "%s over the %.0f%% budget of both levels (%.1f mV) on %s" [join $misses {, }] $limit_pct $limit_mv [join $databases " and "]]
}
puts [format "CHECK PASS %s within the %.0f%% budget of both levels (%.1f mV)" [join $summary {, }] $limit_pct $limit_mv]
