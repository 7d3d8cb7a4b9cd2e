# ============================================================================
# flat_timing.tcl : setup and hold over the flat hierarchy
# ============================================================================

source [file dirname [info script]]/session.tcl

# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------

foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set sources [lmap pin [$clock sources] {get_full_name $pin}]
  set sinks [clock_sinks $clock $sources]
  if {![dict size $sinks]} {
    fail "clock [get_name $clock] reaches no register"
  }
  figure [format "clock %-10s %6d sinks" [get_name $clock] [dict size $sinks]]
}

# ----------------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------------

# Every path between core_clk and a link clock must lie inside that link's
# partition, where the restated bounds apply. The raw link reset enters
# from its pin and keeps the top's own bound on reset inputs.
if {$design eq "qrr_top" && $mode eq "func"} {
  foreach link $links {
    set count 0
    foreach {from to} [list rx${link}_clk core_clk core_clk rx${link}_clk] {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
        -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        set start [get_full_name [[[$end path] start_path] pin]]
        set finish [get_full_name [$end pin]]
        if {$start ne "rx${link}_rst_n" && ![string match u_chan$link/* $start]
            || ![string match u_chan$link/* $finish]} {
          fail "crossing $from to $to leaves u_chan$link: $start to $finish"
        }
      }
      incr count [llength $ends]
    }
    figure "crossings of u_chan$link: $count endpoints"
    if {!$count} {
      fail "no crossing found in u_chan$link"
    }
  }
}

# ----------------------------------------------------------------------------
# slack
# ----------------------------------------------------------------------------

# Worst path of every group, and every failing endpoint once at its worst.
proc slack_summary {delay} {
  set worst ""
  set worst_pin ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name [$end pin]]
    }
  }
  set failing [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max -0.001] {
    set pin [get_full_name [$end pin]]
    set slack [$end slack]
    if {![dict exists $failing $pin] || $slack < [dict get $failing $pin]} {
      dict set failing $pin $slack
    }
  }
  set total 0.0
  dict for {pin slack} $failing {
    set total [expr {$total + $slack}]
  }
  return [list $worst $worst_pin [dict size $failing] $total $failing]
}

# In shift the scan flops take SI, so a miss at their D pin is not captured
# there. Such misses still count; the split only shows where they lie.
proc shift_split {failing} {
  set held [dict create]
  foreach pin $::scan_enables {
    dict set held [get_full_name [get_cells -of_objects $pin]] 1
  }
  set counts [dict create scan_d 0 scan_si 0 other 0]
  set worst [dict create]
  dict for {name slack} $failing {
    set pin [get_pins $name]
    set instance [get_full_name [get_cells -of_objects $pin]]
    set kind other
    if {[dict exists $held $instance]} {
      switch -- [get_property $pin lib_pin_name] {
        D  { set kind scan_d }
        SI { set kind scan_si }
      }
    }
    dict incr counts $kind
    if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack $name]
    }
  }
  foreach {kind label} {scan_d "D of scan flops" scan_si "SI of scan flops" other "other pins"} {
    set text [format "shift hold misses at %-16s %5d" $label [dict get $counts $kind]]
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] slack name
      append text [format ", worst %.3f ns at %s" [expr {$slack * 1e9}] $name]
    }
    figure $text
  }
}

# Setup is closed at the slow corner and hold at both, so setup at the fast
# corner is reported without a limit.
foreach {check delay} {setup max hold min} {
  lassign [slack_summary $delay] worst pin count total failing
  if {$worst eq ""} {
    fail "$check: no constrained path found"
    continue
  }
  figure [format "%-5s WNS %8.3f ns  TNS %9.3f ns  %5d failing endpoints  worst at %s" \
    $check [expr {$worst * 1e9}] [expr {$total * 1e9}] $count $pin]
  if {$count && ($check eq "hold" || $corner eq "SS")} {
    fail [format "%s %.3f ns at %s, %d failing endpoints" $check [expr {$worst * 1e9}] $pin $count]
  }
  if {$check eq "hold" && $mode eq "shift"} {
    shift_split $failing
  }
}

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $::env(CHECK_REPORT)
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 >> $::env(CHECK_REPORT)

finish
