# ============================================================================
# sram_crossings.tcl : nets that cross each bank SRAM east to west
# ============================================================================

# Counts, for each bank SRAM of a placed top, the signal nets whose pins lie
# on both sides of it. Those whose pins all lie within the SRAM's height
# must run over it, where M1 to M4 are blocked, or around it.
#   make top-sram-crossings STAGE=place

source $::env(FLOW_DIR)/setup.tcl

read_physical
read_db $out_dir/$::env(STAGE).odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    lappend columns [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set columns [lsort -integer -index 1 $columns]
foreach column $columns {
  set crossing([lindex $column 0]) 0
  set over([lindex $column 0]) 0
}

foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    continue
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach column $columns {
    lassign $column name cx0 cx1 cy0 cy1
    if {$x0 < $cx0 && $x1 > $cx1} {
      incr crossing($name)
      if {$y0 > $cy0 && $y1 < $cy1} {
        incr over($name)
      }
    }
  }
}

puts [format "%-40s %8s %10s %10s" SRAM "x (um)" crossing "within y"]
foreach column $columns {
  set name [lindex $column 0]
  puts [format "%-40s %8.1f %10d %10d" $name [expr {double([lindex $column 1]) / $dbu}] \
    $crossing($name) $over($name)]
}
