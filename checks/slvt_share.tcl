# ============================================================================
# slvt_share.tcl : SLVT share of cells, per level and hierarchy
# ============================================================================

set limit 32.0

proc fail {reason} {
  puts "CHECK FAIL $reason"
  exit 1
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

# Taps, fill and decap are physical only, and macros and partitions are not
# standard cells, so none of them counts.
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    fail "[$block getName] holds no standard cells"
  }
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {100.0 * $slvt / $cells}]
}

# ----------------------------------------------------------------------------
# levels
# ----------------------------------------------------------------------------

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

lassign [count_cells $chan_block] chan_cells chan_slvt
lassign [count_cells $top_block]  top_cells  top_slvt

set copies 0
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq "qrr_chan"} {
    incr copies
  }
}
if {$copies != 4} {
  fail "qrr_top places $copies copies of qrr_chan, not 4"
}

set all_cells [expr {$copies * $chan_cells + $top_cells}]
set all_slvt  [expr {$copies * $chan_slvt + $top_slvt}]

puts "database qrr_chan  $::env(POWER_CHAN_DB)"
puts "database qrr_top   $::env(POWER_TOP_DB)"
puts [format "%-22s %8s %8s %8s" level cells SLVT share]
puts [format "%-22s %8d %8d %7.1f%%" qrr_chan $chan_cells $chan_slvt [share $chan_slvt $chan_cells]]
puts [format "%-22s %8d %8d %7.1f%%" "qrr_top, own cells" $top_cells $top_slvt [share $top_slvt $top_cells]]
puts [format "%-22s %8d %8d %7.1f%%" "hierarchy, $copies + 1" $all_cells $all_slvt [share $all_slvt $all_cells]]

# ----------------------------------------------------------------------------
# verdict
# ----------------------------------------------------------------------------

set misses {}
foreach {name slvt cells} [list qrr_chan $chan_slvt $chan_cells qrr_top $top_slvt $top_cells \
                               hierarchy $all_slvt $all_cells] {
  set value [share $slvt $cells]
  if {$value > $limit} {
    lappend misses [format "%s %.1f%%" $name $value]
  }
}
if {[llength $misses]} {
  fail "SLVT over [format %.0f $limit]% of cells: [join $misses {, }] on $databases"
}
puts [format "CHECK PASS SLVT %.1f%% over the hierarchy, %.1f%% and %.1f%% by level, limit %.0f%%" \
  [share $all_slvt $all_cells] [share $chan_slvt $chan_cells] [share $top_slvt $top_cells] $limit]
