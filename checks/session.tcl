# ============================================================================
# session.tcl : design, parasitics and constraints for one check session
# ============================================================================

set design $::env(CHECK_LEVEL)
set mode   $::env(CHECK_MODE)
set ::env(CORNER) $::env(CHECK_CORNER)

set figures  {}
set failures {}
set caveats  {}

# ----------------------------------------------------------------------------
# results
# ----------------------------------------------------------------------------

proc figure {text} {
  lappend ::figures $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# The result file is written last and renamed into place, so a session that
# stops early leaves none and the verdict counts it as failed.
proc finish {} {
  set failures [concat $::failures $::caveats]
  set file $::env(CHECK_RESULT)
  set out [open $file.new w]
  foreach text $::figures {
    puts $out "figure $text"
  }
  foreach text $failures {
    puts $out "fail $text"
  }
  puts $out done
  close $out
  file rename -force $file.new $file
  exit [expr {[llength $failures] > 0}]
}

proc give_up {text} {
  fail $text
  finish
}

proc need_file {path} {
  if {$path eq "" || ![file exists $path]} {
    give_up "cannot run: missing input '$path'"
  }
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# libraries
# ----------------------------------------------------------------------------

# The flow's library list is read through its own setup script. sta names
# the message filter suppress_msg, and the partition's Liberty view is kept
# out because the partition is timed from its netlist.
if {[info commands suppress_message] eq ""} {
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
foreach name [array names ::env BLOCK_LIBS_*] {
  unset ::env($name)
}
set ::env(LEVEL)   $design
set ::env(OUT_DIR) $::env(CHECK_DIR)
source $::env(FLOW_DIR)/setup.tcl

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------

set links [list ""]
if {$design eq "qrr_top"} {
  set links {0 1 2 3}
}
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]

if {$database ne ""} {
  # A placed or clocked database of the partition alone, with placement
  # parasitics, stands in until the routed netlists and SPEF exist.
  if {$design ne "qrr_chan"} {
    give_up "cannot run: a database serves the partition alone, and $design needs the netlists"
  }
  need_file $database
  read_physical
  read_timing $corner
  read_db $database
  set_wire_models
  lappend caveats "estimate only: partition alone on $database with placement parasitics, the top is not measured"
} else {
  need_file $::env(CHECK_CHAN_NETLIST)
  read_timing $corner
  read_verilog $::env(CHECK_CHAN_NETLIST)
  if {$design eq "qrr_top"} {
    need_file $::env(CHECK_TOP_NETLIST)
    read_verilog $::env(CHECK_TOP_NETLIST)
  }
  link_design $design
  if {$design eq "qrr_chan"} {
    lappend caveats "partial: partition alone, the top is not measured"
  }
}

if {[llength [get_lib_cells -quiet */qrr_chan]]} {
  give_up "cannot run: a Liberty view of qrr_chan is loaded"
}
if {$design eq "qrr_top"} {
  foreach link $links {
    set instance [get_cells -quiet u_chan$link]
    if {![llength $instance] || [get_property $instance ref_name] ne "qrr_chan"
        || ![get_property $instance is_hierarchical]} {
      give_up "cannot run: u_chan$link is not a qrr_chan module instance"
    }
  }
}

figure "session: $design, mode $mode, corner $corner, [expr {$database eq "" ? "netlists" : $database}]"

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

# One SPEF serves every corner in ASAP7. The partition's SPEF is read once
# for each instance. The word none leaves a level without parasitics, which
# gives figures but never a pass.
set spef_complete [expr {$database eq ""}]
proc read_parasitics {spef level path} {
  if {$spef eq "none"} {
    lappend ::caveats "no parasitics read for $level"
    set ::spef_complete 0
    return
  }
  need_file $spef
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

if {$database eq ""} {
  if {$design eq "qrr_top"} {
    read_parasitics $::env(CHECK_TOP_SPEF) qrr_top ""
    foreach link $links {
      read_parasitics $::env(CHECK_CHAN_SPEF) u_chan$link u_chan$link
    }
  } else {
    read_parasitics $::env(CHECK_CHAN_SPEF) qrr_chan ""
  }
}

# ----------------------------------------------------------------------------
# clock sinks
# ----------------------------------------------------------------------------

# Library cells with a clock input that checks another input against it
# and no register arc: the integrated clock gates. Returns {instances
# clock_port {checked ports}} for each cell in use.
proc clock_gates {} {
  set found {}
  foreach cell [get_lib_cells -quiet */*] {
    set clock_port ""
    set checked {}
    set register 0
    foreach arcs [$cell timing_arc_sets] {
      set role [$arcs role]
      if {$role in {"Reg Clk to Q" "Latch En to Q" "Latch D to Q"}} {
        set register 1
      } elseif {$role eq "setup" && [get_property [$arcs from] is_clock]} {
        set clock_port [get_property [$arcs from] name]
        lappend checked [get_property [$arcs to] name]
      }
    }
    if {$register || $clock_port eq ""} {
      continue
    }
    set instances [get_cells -hierarchical -quiet -filter "ref_name==[get_property $cell base_name]"]
    if {[llength $instances]} {
      lappend found [list $instances $clock_port [lsort -unique $checked]]
    }
  }
  return $found
}

# The clock transition that a sink is active on, taken from its setup checks
# (or its clock-to-output arc) and kept per library cell.
set active_cache [dict create]
proc active_transition {pin} {
  set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
  if {[dict exists $::active_cache $key]} {
    return [dict get $::active_cache $key]
  }
  set transition ""
  foreach role {setup "Reg Clk to Q"} {
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] eq $role} {
        set transition [[lindex [$edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    if {$transition ne ""} {
      break
    }
  }
  dict set ::active_cache $key $transition
  return $transition
}

# Late arrival of one transition at a pin, counted from the clock edge at
# the path's source pin: {ps source_pin start_arrival path_pins}, or empty.
proc arrival_from_source {pin transition} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
  if {$path eq "NULL"} {
    return {}
  }
  set start [$path start_path]
  return [list [ps [expr {[$path arrival] - [$start arrival]}]] \
    [get_full_name [$start pin]] [$start arrival] [$path pins]]
}

proc memory_clock_pins {} {
  set pins {}
  foreach cell [get_lib_cells -quiet -filter "is_memory==1" */*] {
    set ref [get_property $cell base_name]
    foreach instance [get_cells -hierarchical -quiet -filter "ref_name==$ref"] {
      lappend pins {*}[get_pins -quiet -of_objects $instance -filter "is_clock==1"]
    }
  }
  return $pins
}

# Memory clock pins that are no sink of the clock.
proc missing_memory_sinks {sinks} {
  set missing {}
  foreach pin [memory_clock_pins] {
    if {![dict exists $sinks [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  return $missing
}

# Every register and memory clock pin of one clock, with its insertion from
# one of the clock's source pins: {pin_name {ps level kind transition path_pins}}.
# Sinks without an arrival on their active edge, sinks reached from another
# pin and sinks without a single clock cell in front of them are failures.
proc clock_sinks {clock sources} {
  set sinks [dict create]
  set untimed {}
  set untreed 0
  set memories [lmap cell [get_lib_cells -quiet -filter "is_memory==1" */*] {get_property $cell base_name}]
  set candidates [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set candidates [get_full_name $pin] $pin
  }
  # A write clock has no clock-to-output arc, so all_registers leaves it out.
  foreach pin [memory_clock_pins] {
    if {[get_name $clock] in [lmap carried [get_property $pin clocks] {get_name $carried}]} {
      dict set candidates [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $candidates {
    set transition [active_transition $pin]
    set arrival [expr {$transition eq "" ? {} : [arrival_from_source $pin $transition]}]
    if {![llength $arrival]} {
      lappend untimed $name
      continue
    }
    lassign $arrival latency start start_arrival pins
    if {$start ni $sources} {
      fail "$name is clocked from $start, not from [join $sources {, }]"
      continue
    }
    if {[llength $pins] <= 2} {
      incr untreed
    }
    set level [expr {$::design eq "qrr_chan" ? "qrr_chan" : "top"}]
    if {[regexp {^u_chan(\d+)/} $name -> link]} {
      set level u_chan$link
    }
    set kind [expr {[get_property [$pin instance] ref_name] in $memories ? "macro" : "flop"}]
    dict set sinks $name [list $latency $level $kind $transition $pins]
  }
  if {[llength $untimed]} {
    fail "[llength $untimed] sinks of [get_name $clock] have no arrival on their active edge, first [lindex $untimed 0]"
  }
  if {$untreed} {
    fail "no clock tree: $untreed sinks of [get_name $clock] are wired to [join $sources {, }] without a clock cell"
  }
  return $sinks
}

# Where a clock or data path enters a partition: the top pin that drives the
# partition's net and the first partition pin on it, each with its arrival
# from the path's source. The port itself has no timing node in a flat
# netlist, so its arrival lies between the two. The transition at each pin
# follows from the path's end through the sense of each cell arc.
proc boundary {pins transition prefix} {
  set transitions [dict create]
  set later ""
  foreach pin $pins {
    if {$later ne "" && [$pin is_leaf] && [$later is_leaf]
        && [get_full_name [$pin instance]] eq [get_full_name [$later instance]]} {
      set sense [[lindex [get_timing_edges -from $pin -to $later] 0] sense]
      if {$sense eq "negative_unate"} {
        set transition [expr {$transition eq "rise" ? "fall" : "rise"}]
      } elseif {$sense ne "positive_unate"} {
        give_up "cannot follow the transition through [get_full_name $pin] ($sense)"
      }
    }
    dict set transitions [get_full_name $pin] $transition
    set later $pin
  }
  set ordered [lreverse $pins]
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set inner [lindex $ordered $index]
    if {[string first $prefix [get_full_name $inner]] == 0} {
      set outer [lindex $ordered [expr {$index - 1}]]
      set found {}
      foreach pin [list $outer $inner] {
        set arrival [arrival_from_source $pin [dict get $transitions [get_full_name $pin]]]
        lappend found [get_full_name $pin] [lindex $arrival 0]
      }
      return $found
    }
  }
  return {}
}

proc stats {values} {
  set count [llength $values]
  if {!$count} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count)}]
  return [list $count [lindex $sorted 0] [lindex $sorted end] $mean]
}

# ----------------------------------------------------------------------------
# link lanes
# ----------------------------------------------------------------------------

proc link_ports {link} {
  set prefix [expr {$link eq "" ? "rx" : "rx$link"}]
  set lanes [lsort -dictionary [lmap port [get_ports -quiet "${prefix}_data\[*\]"] {get_full_name $port}]]
  lappend lanes {*}[lmap port [get_ports -quiet ${prefix}_frame] {get_full_name $port}]
  return [list ${prefix}_clk $lanes]
}

# The capture flops of a lane are the registers that its pin reaches first.
# Each lane must reach exactly one rising-edge and one falling-edge flop.
# Returns {rise {data_pin clock_pin} fall {data_pin clock_pin}}.
proc capture_flops {lane} {
  set found [dict create]
  set endpoints [get_fanout -from [get_ports $lane] -endpoints_only -flat]
  foreach data_pin $endpoints {
    set instance [$data_pin instance]
    set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1} {
      give_up "lane $lane reaches [get_full_name $data_pin], which is no flop"
    }
    set transition [active_transition $clock_pin]
    if {$transition eq "" || [dict exists $found $transition]} {
      give_up "lane $lane reaches [llength $endpoints] endpoints, not one rising and one falling capture flop"
    }
    dict set found $transition [list $data_pin $clock_pin]
  }
  if {[dict size $found] != 2} {
    give_up "lane $lane reaches [llength $endpoints] endpoints, not one rising and one falling capture flop"
  }
  return $found
}

# ----------------------------------------------------------------------------
# constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
set sdc constraints/$design.$mode.sdc
need_file $sdc
read_sdc $sdc

# The partition constraints give its register files twice the cell derate
# for their typical-only view. The top's constraints name only the bank
# SRAMs, so the flat run adds the register files here.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

if {$database ne ""} {
  estimate_parasitics -placement
}

# The crossings between core_clk and the link clocks lie in the partitions'
# RX FIFOs and synchronizers. The partition constraints bound them and the
# top's name no crossing, so each partition's bound is restated here against
# the top's clocks. The flat timing check proves that every path between
# these clocks starts and ends inside one partition.
if {$design eq "qrr_top" && $mode eq "func"} {
  foreach link $links {
    set rx [get_clocks rx${link}_clk]
    set core [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from $rx -to $core
    set_false_path -hold -from $rx -to $core
    set_max_delay 1000 -ignore_clock_latency -from $core -to $rx
    set_false_path -hold -from $core -to $rx
  }
}

# OpenSTA passes no rising edge through an ASAP7 clock gate whose SE pin is
# held at 1, which leaves every gated register untimed in shift. The scan
# enable is held on the scan flops instead, and the gates' enable checks,
# which shift overrides, are switched off.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set scan_enables {}
  foreach register [all_registers -cells] {
    foreach pin [get_pins -quiet -of_objects $register -filter "lib_pin_name==SE"] {
      lappend scan_enables $pin
    }
  }
  if {![llength $scan_enables]} {
    give_up "cannot run: no scan flop found for shift"
  }
  set_case_analysis 1 $scan_enables
  set gates 0
  foreach gate [clock_gates] {
    lassign $gate instances clock_port enables
    foreach enable $enables {
      set_disable_timing -from $clock_port -to $enable $instances
    }
    incr gates [llength $instances]
  }
  figure [format "shift: scan enable held on %d scan flops, enable checks off on %d clock gates" \
    [llength $scan_enables] $gates]
}

sta::find_timing_cmd 1

# ----------------------------------------------------------------------------
# annotation
# ----------------------------------------------------------------------------

# A driver without a load (a dummy clock load, an unused memory output) has
# no wire to annotate and is only counted.
if {$spef_complete} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    give_up "cannot run: unparsed parasitic annotation report"
  }
  set loaded {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin] && [llength [get_ports -quiet $name]]} {
      set pin [sta::get_port_pin [get_ports $name]]
    }
    if {![llength $pin]} {
      give_up "cannot run: unparsed driver '$name' in the parasitic annotation report"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend loaded $name
    }
  }
  figure [format "parasitics: %d unannotated drivers, %d of them with loads, %d partially annotated" \
    $unannotated [llength $loaded] $partial]
  if {[llength $loaded] || $partial} {
    fail "[llength $loaded] loaded drivers unannotated and $partial partially annotated, first [lindex $loaded 0]"
  }
}
