# ============================================================================
# rx_clock.tcl : link clock insertion and skew for each channel
# ============================================================================

source [file dirname [info script]]/session.tcl

# Limits of the specification, in ps: targets decide the check, design
# budgets are reported against their share.
set capture_limit     200
set domain_skew_limit 80
set band_budget       30
set partition_budget  170
set capture_skew      30

figure [format "%-8s %6s %8s %8s %8s %8s   %8s %8s %8s" link sinks "cap min" "cap mean" \
  "cap max" "cap skew" "dom min" "dom max" "dom skew"]

foreach link $links {
  lassign [link_ports $link] clock_port lanes
  set label [expr {$link eq "" ? "qrr_chan" : "u_chan$link"}]
  set clock [get_clocks -quiet [expr {$link eq "" ? "rx_clk" : "rx${link}_clk"}]]
  if {![llength $clock]} {
    give_up "cannot run: no clock for $clock_port in $sdc"
  }
  if {[llength $lanes] != 21} {
    give_up "cannot run: [llength $lanes] lane pins found for $label, not 21"
  }

  set sinks [clock_sinks $clock $clock_port]
  if {![dict size $sinks]} {
    give_up "cannot run: zero sinks of [get_name $clock] found"
  }

  # capture flops and their boundary
  set capture {}
  set band {}
  set share {}
  foreach lane $lanes {
    dict for {transition flop} [capture_flops $lane] {
      set name [get_full_name [lindex $flop 1]]
      if {![dict exists $sinks $name]} {
        give_up "cannot run: capture flop $name of $lane has no arrival of [get_name $clock]"
      }
      lassign [dict get $sinks $name] latency level kind active pins
      lappend capture [list $name $latency]
      if {$link ne ""} {
        set crossing [boundary $pins $active u_chan$link/]
        if {![llength $crossing] || [lindex $crossing 1] eq "" || [lindex $crossing 3] eq ""} {
          give_up "cannot run: the clock path to $name has no arrival at the port of $label"
        }
        lappend band [lindex $crossing 3]
        lappend share [expr {$latency - [lindex $crossing 1]}]
      } else {
        lappend share $latency
      }
    }
  }

  # figures and limits
  lassign [stats [lmap entry $capture {lindex $entry 1}]] count capture_minimum capture_maximum capture_mean
  lassign [stats [lmap {name sink} $sinks {lindex $sink 0}]] domain_count domain_minimum domain_maximum
  set domain_skew [expr {$domain_maximum - $domain_minimum}]
  set skew [expr {$capture_maximum - $capture_minimum}]
  figure [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f   %8.1f %8.1f %8.1f" $label $domain_count \
    $capture_minimum $capture_mean $capture_maximum $skew $domain_minimum $domain_maximum $domain_skew]

  set ranked [lsort -real -index 1 $capture]
  figure [format "%-8s latest capture flop %6.1f ps  %s" $label [lindex $ranked end 1] [lindex $ranked end 0]]
  figure [format "%-8s earliest capture flop %6.1f ps  %s" $label [lindex $ranked 0 1] [lindex $ranked 0 0]]
  set domain_ranked [lsort -real -index 1 [lmap {name sink} $sinks {list $name [lindex $sink 0]}]]
  figure [format "%-8s latest domain sink %6.1f ps  %s" $label [lindex $domain_ranked end 1] \
    [lindex $domain_ranked end 0]]
  figure [format "%-8s earliest domain sink %6.1f ps  %s" $label [lindex $domain_ranked 0 1] \
    [lindex $domain_ranked 0 0]]

  if {$capture_maximum > $capture_limit} {
    fail [format "%s insertion %.1f ps to the capture flops, limit %d ps" \
      [get_name $clock] $capture_maximum $capture_limit]
  }
  if {$domain_skew > $domain_skew_limit} {
    fail [format "%s skew %.1f ps over its domain, limit %d ps" \
      [get_name $clock] $domain_skew $domain_skew_limit]
  }

  figure [format "%-8s budget capture skew %6.1f ps, budget %d ps, %s" $label $skew $capture_skew \
    [expr {$skew > $capture_skew ? "over" : "within"}]]
  if {[llength $band]} {
    lassign [stats $band] count band_minimum band_maximum
    figure [format "%-8s budget port band %6.1f ps, budget %d ps, %s" $label $band_maximum \
      $band_budget [expr {$band_maximum > $band_budget ? "over" : "within"}]]
  }
  lassign [stats $share] count share_minimum share_maximum
  figure [format "%-8s budget port to capture flops %6.1f ps, budget %d ps, %s" $label \
    $share_maximum $partition_budget [expr {$share_maximum > $partition_budget ? "over" : "within"}]]
}
figure "insertion in ps, late arrivals at $corner, from each link clock pin"

finish
