# ============================================================================
# lane_skew.tcl : per-lane clock-minus-data spread at the capture flops
# ============================================================================

source [file dirname [info script]]/session.tcl

# Limits of the specification, in ps: the spread decides the check, its
# shares are reported against their budgets.
set spread_limit       60
set skew_budget        30
set mismatch_budget    30
set partition_budget   20
set band_budget        10

set report [open $::env(CHECK_REPORT) w]
puts $report "Per-lane skew of $design at $corner, mode $mode"
puts $report ""
puts $report "Clock is the late arrival of the active edge at each capture flop's clock pin"
puts $report "from the link clock pin. Data is the late arrival of a rising or falling"
puts $report "lane at the flop's D pin from the lane pin. Values in ps."
if {[llength $caveats]} {
  puts $report ""
  foreach caveat $caveats {
    puts $report "Note: $caveat."
  }
}

proc spread {values} {
  lassign [stats $values] count minimum maximum
  return [expr {$maximum - $minimum}]
}

foreach link $links {
  lassign [link_ports $link] clock_port lanes
  set label [expr {$link eq "" ? "qrr_chan" : "u_chan$link"}]
  if {[llength $lanes] != 21} {
    give_up "cannot run: [llength $lanes] lane pins found for $label, not 21"
  }

  # arrivals at each capture flop
  set rows {}
  set clocks {}
  foreach transition {rise fall} {
    set data($transition) {}
    set band($transition) {}
    set inside($transition) {}
    set difference($transition) {}
  }
  foreach lane $lanes {
    dict for {edge flop} [capture_flops $lane] {
      lassign $flop data_pin clock_pin
      set clock_arrival [arrival_from_source $clock_pin $edge]
      if {![llength $clock_arrival] || [lindex $clock_arrival 1] ne $clock_port} {
        give_up "cannot run: no arrival from $clock_port at [get_full_name $clock_pin]"
      }
      set clock [lindex $clock_arrival 0]
      lappend clocks $clock
      set row [list $lane $edge [get_full_name [$data_pin instance]] $clock]
      foreach transition {rise fall} {
        set arrival [arrival_from_source $data_pin $transition]
        if {![llength $arrival] || [lindex $arrival 1] ne $lane} {
          give_up "cannot run: no $transition arrival from $lane at [get_full_name $data_pin]"
        }
        set delay [lindex $arrival 0]
        lappend data($transition) $delay
        lappend difference($transition) [expr {$clock - $delay}]
        lappend row $delay
        if {$link ne ""} {
          set crossing [boundary [lindex $arrival 3] $transition u_chan$link/]
          if {![llength $crossing] || [lindex $crossing 1] eq ""} {
            give_up "cannot run: the path from $lane has no arrival at the port of $label"
          }
          lappend band($transition) [lindex $crossing 1]
          lappend inside($transition) [expr {$delay - [lindex $crossing 1]}]
        }
      }
      lappend rows $row
    }
  }

  # table
  puts $report ""
  puts $report "$label, clock pin $clock_port"
  puts $report [format "%-14s %-4s %-40s %7s %7s %7s %9s %9s" lane edge flop clock \
    "d rise" "d fall" "c-d rise" "c-d fall"]
  foreach row $rows {
    lassign $row lane edge flop clock rise fall
    puts $report [format "%-14s %-4s %-40s %7.1f %7.1f %7.1f %9.1f %9.1f" $lane $edge $flop \
      $clock $rise $fall [expr {$clock - $rise}] [expr {$clock - $fall}]]
  }

  # summary
  set skew [spread $clocks]
  set mismatch 0
  set worst 0
  foreach transition {rise fall} {
    set mismatch [expr {max($mismatch, [spread $data($transition)])}]
    set worst [expr {max($worst, [spread $difference($transition)])}]
  }
  set summary {}
  lappend summary [format "%-8s spread of clock minus data %6.1f ps (rise %.1f, fall %.1f), limit %d ps" \
    $label $worst [spread $difference(rise)] [spread $difference(fall)] $spread_limit]
  lappend summary [format "%-8s clock skew over the %d capture flops %6.1f ps, budget %d ps, %s" \
    $label [llength $clocks] $skew $skew_budget [expr {$skew > $skew_budget ? "over" : "within"}]]
  lappend summary [format "%-8s pin-to-D mismatch %6.1f ps (rise %.1f, fall %.1f), budget %d ps, %s" \
    $label $mismatch [spread $data(rise)] [spread $data(fall)] $mismatch_budget \
    [expr {$mismatch > $mismatch_budget ? "over" : "within"}]]
  if {$link ne ""} {
    set band_mismatch [expr {max([spread $band(rise)], [spread $band(fall)])}]
    set inside_mismatch [expr {max([spread $inside(rise)], [spread $inside(fall)])}]
    lappend summary [format "%-8s pin-to-D mismatch in the top port band %6.1f ps, budget %d ps, %s" \
      $label $band_mismatch $band_budget [expr {$band_mismatch > $band_budget ? "over" : "within"}]]
    lappend summary [format "%-8s pin-to-D mismatch in the partition %6.1f ps, budget %d ps, %s" \
      $label $inside_mismatch $partition_budget \
      [expr {$inside_mismatch > $partition_budget ? "over" : "within"}]]
  }
  puts $report ""
  foreach line $summary {
    puts $report $line
    figure $line
  }
  if {$worst > $spread_limit} {
    fail [format "%s lane spread %.1f ps, limit %d ps" $label $worst $spread_limit]
  }
}

if {$design eq "qrr_top"} {
  puts $report ""
  puts $report "The top port band is counted from the lane pin to the output of the last top"
  puts $report "cell before the partition, and the partition share from there to the D pin."
}
close $report
figure "table: $::env(CHECK_REPORT)"

finish
