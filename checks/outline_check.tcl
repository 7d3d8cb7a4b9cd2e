# ============================================================================
# outline_check.tcl : utilization, channels and outline of both levels
# ============================================================================

set failures {}

proc fail {reason} {
  puts "CHECK FAIL $reason"
  exit 1
}

proc miss {reason} {
  lappend ::failures $reason
  puts "miss $reason"
}

proc load_block {path} {
  if {![file readable $path]} {
    fail "no database $path"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$path holds no block"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block width height} {
  return [expr {[um $block $width] * [um $block $height]}]
}

# ============================================================================
# utilization
# ============================================================================

# Utilization counts standard cells, SRAMs and hardened partitions over the
# core. Taps, fill and decap are left out, since fill and decap grow to cover
# whatever the outline leaves free. The flow sizes each core so that the
# planned cell area meets the target, so a figure above it means the outline
# is too small for what was built.
set targets {qrr_chan 54.0 qrr_top 52.0}

proc utilization {block target} {
  set cells 0.0
  set taps 0.0
  set memories 0.0
  set partitions 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [area_um2 $block [$master getWidth] [$master getHeight]]
    if {[$master getName] eq "qrr_chan"} {
      set partitions [expr {$partitions + $area}]
    } elseif {[$master isBlock]} {
      set memories [expr {$memories + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER} ||
              [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set taps [expr {$taps + $area}]
      }
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [area_um2 $block [$core dx] [$core dy]]
  set used [expr {100.0 * ($cells + $memories + $partitions) / $core_area}]

  set name [$block getName]
  puts [format "%s utilization" $name]
  puts [format "  %-26s %10.1f um2" "standard cells" $cells]
  puts [format "  %-26s %10.1f um2" "SRAMs and register files" $memories]
  puts [format "  %-26s %10.1f um2" "hardened partitions" $partitions]
  puts [format "  %-26s %10.1f um2" "taps, not counted" $taps]
  puts [format "  %-26s %10.1f um2" "core" $core_area]
  puts [format "  %-26s %10.1f %%  target %.0f%%" "utilization" $used $target]
  if {$used > $target + 0.05} {
    miss [format "%s utilization %.1f%% over the %.0f%% target" $name $used $target]
  }
  return $used
}

set chan_block [load_block $::env(POWER_CHAN_DB)]
set top_block  [load_block $::env(POWER_TOP_DB)]
set databases {}
foreach path [list $::env(POWER_CHAN_DB) $::env(POWER_TOP_DB)] {
  lappend databases [file join [file tail [file dirname $path]] [file tail $path]]
}
set databases [join $databases " and "]
if {[$chan_block getName] ne "qrr_chan" || [$top_block getName] ne "qrr_top"} {
  fail "databases hold [$chan_block getName] and [$top_block getName], not qrr_chan and qrr_top"
}
puts "database qrr_chan  $::env(POWER_CHAN_DB)"
puts "database qrr_top   $::env(POWER_TOP_DB)"

set chan_used [utilization $chan_block [dict get $targets qrr_chan]]
set top_used  [utilization $top_block [dict get $targets qrr_top]]

# ============================================================================
# partition outline
# ============================================================================

# The partition must hold the 84 um SRAMs upright with their 2 um halos.
set chan_die [$chan_block getDieArea]
set chan_height [um $chan_block [$chan_die dy]]
puts [format "qrr_chan outline %.3f x %.3f um" [um $chan_block [$chan_die dx]] $chan_height]
if {$chan_height < 90.0} {
  miss [format "qrr_chan %.1f um high, under 90 um" $chan_height]
}

# ============================================================================
# channels between partitions
# ============================================================================

set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "qrr_chan"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $partitions] != 4} {
  fail "qrr_top places [llength $partitions] copies of qrr_chan, not 4"
}
set partitions [lsort -integer -index 0 $partitions]

set widest 0.0
for {set i 0} {$i < 3} {incr i} {
  lassign [lindex $partitions $i] x0 y0 x1 y1 west
  lassign [lindex $partitions [expr {$i + 1}]] next_x0 next_y0 next_x1 next_y1 east
  if {$next_y0 >= $y1 || $y0 >= $next_y1} {
    miss "$west and $east are not side by side in one row"
    continue
  }
  set channel [um $top_block [expr {$next_x0 - $x1}]]
  puts [format "channel %-8s to %-8s %6.2f um" $west $east $channel]
  if {$channel > $widest} {
    set widest $channel
  }
  if {$channel > 12.0} {
    miss [format "channel %s to %s %.2f um, over 12 um" $west $east $channel]
  }
  if {$channel < 0.0} {
    miss "$west and $east overlap"
  }
}

# ============================================================================
# top outline
# ============================================================================

# The specification gives the aspect ratio as about 2.5:1, taken here as
# 2.5 at one decimal.
set top_die [$top_block getDieArea]
set top_width  [um $top_block [$top_die dx]]
set top_height [um $top_block [$top_die dy]]
set aspect [expr {$top_width / $top_height}]
puts [format "qrr_top outline %.3f x %.3f um, aspect %.3f:1" $top_width $top_height $aspect]
if {$aspect < 2.45 || $aspect >= 2.55} {
  miss [format "qrr_top aspect %.2f:1, not about 2.5:1" $aspect]
}

# ============================================================================
# verdict
# ============================================================================

if {[llength $failures]} {
  fail "[join $failures {; }] on $databases"
}
puts [format "CHECK PASS utilization %.1f%% and %.1f%%, widest channel %.2f um, aspect %.2f:1" \
  $chan_used $top_used $widest $aspect]
