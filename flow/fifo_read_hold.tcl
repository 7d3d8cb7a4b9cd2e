# ============================================================================
# fifo_read_hold.tcl : shift hold from the RX FIFO entries to its read side
# ============================================================================

# In shift the tester clock reaches rx_clk and core_clk at once, so the paths
# from the FIFO entries to the read registers get a hold check that the
# functional mode does not have. The shift repair after the tree holds the
# scan enable at 1, which OpenSTA lets through no clock gate, so it never
# times the gated entries, and the shift round of the ECO mends the scan
# inputs alone (P20: -28.5 ps at FF at sign-off, at u_fifo.rd_code[0]).
# The read registers' D pins keep only 20 to 40 ps of functional setup
# slack through the load enable, so a hold buffer there would break
# function.
#
# This session is functional, with the hold exception between the two clocks
# lifted, so that those paths are timed as in shift while every pin keeps
# its functional setup slack. Delay cells go on the entry side of each path,
# at the pin nearest the register whose setup slack covers them, one at a
# time until the path meets the margin.

set read_margin  $::env(FIFO_HOLD_MARGIN_PS)
set setup_margin $::env(HOLD_SETUP_MARGIN_PS)
set read_cell    [lindex [get_lib_cells */$::env(FIFO_HOLD_CELL)] 0]

unset_path_exceptions -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]

proc read_hold_paths {margin {to ""}} {
  set ends [expr {$to eq "" ? [get_clocks core_clk] : [get_pins $to]}]
  return [find_timing_paths -path_delay min -from [get_clocks rx_clk] -to $ends \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
}

# The pin where the path's data enters the cell nearest the read register
# whose setup slack keeps a reserve for one more delay cell. A path's pins
# run from its end back to the launching register and its clock.
proc read_hold_pin {pin_names reserve} {
  for {set index 1} {$index < [llength $pin_names] - 1} {incr index} {
    if {[string match */CLK [lindex $pin_names [expr {$index + 1}]]]} {
      break
    }
    set pin [get_pins [lindex $pin_names $index]]
    if {[get_property $pin direction] eq "input" && [get_property $pin slack_max] >= $reserve} {
      return [get_full_name $pin]
    }
  }
  return ""
}

# Each end takes one delay cell at a time on its worst path, so that every
# branch of the entry multiplexer that misses gets its own. The paths are
# read out before any other timing query, which frees them.
proc read_hold_worst {margin end_name} {
  set paths [read_hold_paths $margin $end_name]
  if {![llength $paths]} {
    return ""
  }
  return [lmap pin [[[lindex $paths 0] path] pins] {get_full_name $pin}]
}

set read_ends [lmap path [read_hold_paths $read_margin] {get_full_name [$path pin]}]
puts "fifo_read_hold: [llength $read_ends] read registers under $read_margin ps"

set read_cells 0
set read_left {}
foreach end_name $read_ends {
  set added 0
  while {[llength [set pin_names [read_hold_worst $read_margin $end_name]]]} {
    set pin_name [read_hold_pin $pin_names [expr {$setup_margin + $::env(FIFO_HOLD_CELL_PS)}]]
    if {$pin_name eq "" || $added == $::env(FIFO_HOLD_MAX_CELLS)} {
      lappend read_left $end_name
      break
    }
    insert_buffer -buffer_cell $read_cell -load_pins [get_pins $pin_name] \
      -buffer_name fifo_hold_$read_cells -net_name fifo_hold_net_$read_cells
    incr read_cells
    incr added
  }
}

set read_worst [lmap path [read_hold_paths 1e3] {sta::time_sta_ui [$path slack]}]
set read_worst [tcl::mathfunc::min {*}$read_worst]
puts [format "fifo_read_hold: %d delay cells, worst read hold %.1f ps, %d ends left: %s" \
  $read_cells $read_worst [llength $read_left] $read_left]

# The exception holds again for the rest of the session.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
