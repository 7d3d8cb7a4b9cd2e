# ============================================================================
# clock_insertion.tcl : core_clk insertion and skew over both levels
# ============================================================================

source [file dirname [info script]]/session.tcl

# Limits of the specification, in ps: targets decide the check, design
# budgets are reported against their share.
set pin_limit       590
set port_limit      350
set skew_limit      100
set trunk_budget    240
set trunk_skew      40
set partition_skew  60

# ----------------------------------------------------------------------------
# sinks
# ----------------------------------------------------------------------------

set clock [get_clocks -quiet core_clk]
if {![llength $clock]} {
  give_up "cannot run: no clock core_clk in $sdc"
}
set sinks [clock_sinks $clock core_clk]
if {![dict size $sinks]} {
  give_up "cannot run: zero sinks of core_clk found"
}
set missing [missing_memory_sinks $sinks]
if {[llength $missing]} {
  fail "[llength $missing] memory clock pins without core_clk, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# partition ports
# ----------------------------------------------------------------------------

# Insertion from a partition's port counts from the top pin that drives the
# port's net, and the trunk to the port ends at the first pin inside. Each
# budget thus takes the top's wire to the port on its own side.
set ports [dict create]
dict for {name sink} $sinks {
  lassign $sink latency level kind transition pins
  if {$level in {top qrr_chan} || [dict exists $ports $level]} {
    continue
  }
  set crossing [boundary $pins $transition $level/]
  if {![llength $crossing] || [lindex $crossing 1] eq "" || [lindex $crossing 3] eq ""} {
    give_up "cannot run: the core_clk path to $name has no arrival at the port of $level"
  }
  dict set ports $level $crossing
}

set port_names [lsort -dictionary [dict keys $ports]]
if {$design eq "qrr_top"} {
  if {[llength $port_names] != 4} {
    give_up "cannot run: core_clk sinks found in [llength $port_names] partitions, not 4"
  }
  foreach level $port_names {
    lassign [dict get $ports $level] outer outer_latency inner inner_latency
    figure [format "port %-8s top side %6.1f ps at %s, partition side %6.1f ps at %s" \
      $level $outer_latency $outer $inner_latency $inner]
  }
}

# Every sink of one partition must pass the same top pin.
dict for {name sink} $sinks {
  lassign $sink latency level kind transition pins
  if {$level in {top qrr_chan}} {
    continue
  }
  set outer [lindex [dict get $ports $level] 0]
  if {[lsearch -exact [lmap pin $pins {get_full_name $pin}] $outer] < 0} {
    fail "$name of $level is clocked past $outer"
  }
}

# ----------------------------------------------------------------------------
# insertion by level
# ----------------------------------------------------------------------------

set levels [expr {$design eq "qrr_top" ? [concat top $port_names] : "qrr_chan"}]
set all {}
foreach level $levels {
  set from_pin($level) {}
  set from_port($level) {}
  set macros($level) 0
}
dict for {name sink} $sinks {
  lassign $sink latency level kind
  lappend from_pin($level) $latency
  lappend all $latency
  if {$kind eq "macro"} {
    incr macros($level)
  }
  if {$level eq "qrr_chan"} {
    lappend from_port($level) $latency
  } elseif {$level ne "top"} {
    lappend from_port($level) [expr {$latency - [lindex [dict get $ports $level] 1]}]
  }
}

figure [format "%-9s %6s %6s %8s %8s %8s   %8s %8s %8s %8s" level sinks macros \
  "pin min" "pin mean" "pin max" "port min" "port mean" "port max" "port skew"]
foreach level $levels {
  lassign [stats $from_pin($level)] count minimum maximum mean
  set line [format "%-9s %6d %6d %8.1f %8.1f %8.1f" $level $count $macros($level) \
    $minimum $mean $maximum]
  if {[llength $from_port($level)]} {
    lassign [stats $from_port($level)] count port_minimum port_maximum port_mean
    append line [format "   %8.1f %8.1f %8.1f %8.1f" $port_minimum $port_mean $port_maximum \
      [expr {$port_maximum - $port_minimum}]]
  }
  figure $line
  if {!$count} {
    fail "zero core_clk sinks found in $level"
  }
}

lassign [stats $all] count minimum maximum mean
set skew [expr {$maximum - $minimum}]
figure [format "all       %6d        %8.1f %8.1f %8.1f   skew %.1f" $count $minimum $mean \
  $maximum $skew]
figure "insertion in ps, late arrivals at $corner, from the core_clk pin and from each partition port"

# ----------------------------------------------------------------------------
# worst sinks
# ----------------------------------------------------------------------------

set ranked [lsort -real -index 1 [lmap {name sink} $sinks {list $name [lindex $sink 0]}]]
foreach entry [lrange [lreverse $ranked] 0 4] {
  figure [format "latest   %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}
foreach entry [lrange $ranked 0 2] {
  figure [format "earliest %7.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
}

# ----------------------------------------------------------------------------
# limits
# ----------------------------------------------------------------------------

if {$maximum > $pin_limit} {
  fail [format "core_clk insertion %.1f ps from the pin at %s, limit %d ps" \
    $maximum [lindex $ranked end 0] $pin_limit]
}
if {$skew > $skew_limit} {
  fail [format "core_clk skew %.1f ps over every sink, limit %d ps" $skew $skew_limit]
}
foreach level $levels {
  if {![llength $from_port($level)]} {
    continue
  }
  lassign [stats $from_port($level)] count port_minimum port_maximum
  if {$port_maximum > $port_limit} {
    fail [format "core_clk insertion %.1f ps from the port of %s, limit %d ps" \
      $port_maximum $level $port_limit]
  }
  set spread [expr {$port_maximum - $port_minimum}]
  figure [format "budget %-8s skew from the port %6.1f ps, budget %d ps, %s" $level $spread \
    $partition_skew [expr {$spread > $partition_skew ? "over" : "within"}]]
}
if {[dict size $ports] && $design eq "qrr_top"} {
  set trunk [lmap level $port_names {lindex [dict get $ports $level] 3}]
  lassign [stats $trunk] count trunk_minimum trunk_maximum
  figure [format "budget trunk    insertion %6.1f ps, budget %d ps, %s" $trunk_maximum \
    $trunk_budget [expr {$trunk_maximum > $trunk_budget ? "over" : "within"}]]
  figure [format "budget trunk    skew over the four ports %6.1f ps, budget %d ps, %s" \
    [expr {$trunk_maximum - $trunk_minimum}] $trunk_skew \
    [expr {$trunk_maximum - $trunk_minimum > $trunk_skew ? "over" : "within"}]]
}

finish
