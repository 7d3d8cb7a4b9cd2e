# ============================================================================
# ir_drop.tcl : static IR drop of one level against its share
# ============================================================================

source $::env(FLOW_DIR)/setup.tcl

proc fail {reason} {
  puts "CHECK FAIL $reason"
  exit 1
}

proc db_stamp {path} {
  return [list [file normalize $path] [file mtime $path] [file size $path]]
}

set db_file   $::env(IR_DB)
set power_dir $::env(POWER_DIR)
set report    $power_dir/ir_$level.rpt
set db_name   [file join [file tail [file dirname $db_file]] [file tail $db_file]]
file delete -force $report
if {![file readable $db_file]} {
  fail "no database $db_file"
}

# The budget is the specification's, at the SS supply. Power and current come
# from the typical corner, whose supply is 0.7 V.
set supply_ss 0.63
set supply_tt 0.70
set shares    {qrr_chan 1.0 qrr_top 2.0}
set share     [dict get $shares $level]
set budget_mv [expr {10.0 * $share * $supply_ss}]

# ============================================================================
# design at the typical corner
# ============================================================================

read_timing TT
read_db $db_file
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  fail "$db_file holds [$block getName], not $level"
}
set_wire_models
read_sdc $::env(SDC_FUNC)

# The platform gives M8 and M9 no resistance, which stops the analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------------
# parasitics
# ----------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  puts "parasitics: extracted from the routed wires"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $power_dir/ir_$level.spef
  read_spef $power_dir/ir_$level.spef
} else {
  puts "parasitics: estimated from placement, since $db_file is not routed"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# activity
# ----------------------------------------------------------------------------

set activity $::env(IR_ACTIVITY)
if {$activity eq ""} {
  puts "activity: no workload activity given, default of 0.1 transitions per"
  puts "          clock cycle and duty 0.5 at every input, propagated by OpenSTA"
  set_power_activity -input -activity 0.1 -duty 0.5
} else {
  if {![file readable $activity]} {
    fail "no activity file $activity"
  }
  set scope $::env(IR_ACTIVITY_SCOPE)
  puts "activity: workload from $activity, scope $scope"
  if {[string match *.saif* $activity]} {
    read_saif -scope $scope $activity
  } else {
    read_vcd -scope $scope $activity
  }
  report_activity_annotation
}

# ============================================================================
# power per instance
# ============================================================================

report_power
set scene [sta::cmd_scene]
set cell_power [lindex [sta::design_power $scene] 3]

# set_pdnsim_inst_power adds its current to the Liberty power of the
# instance in this version, while the total that the analysis prints takes
# only the set figure. The added power is therefore the stated figure alone,
# and the total is counted here.
set added {fakeram_256x128 0.0025 fakeregfile_64x64 0.0010}
if {$level eq "qrr_top"} {
  set chan_report $::env(IR_CHAN_REPORT)
  if {![file readable $chan_report]} {
    fail "no partition analysis $chan_report, run make ir-chan first"
  }
  set chan [dict create {*}[read [open $chan_report]]]
  if {![file readable $::env(POWER_CHAN_DB)] ||
      [dict get $chan db] ne [db_stamp $::env(POWER_CHAN_DB)]} {
    fail "partition analysis $chan_report is not of $::env(POWER_CHAN_DB), run make ir-chan again"
  }
  set chan_power [dict get $chan power_w]
}

set extra_power 0.0
set partitions {}
puts [format "%-50s %-18s %9s %9s" instance master "own mW" "added mW"]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "qrr_chan"} {
    set own [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} $name]] $scene] 3]
    set extra [expr {$chan_power - $own}]
    lappend partitions $name
  } elseif {[dict exists $added $master]} {
    set own [lindex [sta::instance_power [sta::find_instance [string map {\\ {}} $name]] $scene] 3]
    set extra [dict get $added $master]
  } else {
    continue
  }
  puts [format "%-50s %-18s %9.3f %9.3f" [string map {\\ {}} $name] $master [expr {1e3 * $own}] [expr {1e3 * $extra}]]
  set_pdnsim_inst_power -inst $name -power $extra
  set extra_power [expr {$extra_power + $extra}]
}
if {$level eq "qrr_top" && [llength $partitions] != 4} {
  fail "qrr_top places [llength $partitions] copies of qrr_chan, not 4"
}
set total_power [expr {$cell_power + $extra_power}]
puts [format "power: %.2f mW from OpenSTA, %.2f mW added, %.2f mW in all" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $extra_power}] [expr {1e3 * $total_power}]]

# ============================================================================
# sources
# ============================================================================

set_pdnsim_net_voltage -net VDD -voltage $supply_tt
set_pdnsim_net_voltage -net VSS -voltage 0.0

# The partition is fed at its M6 supply pins, which the analysis takes as
# sources by itself.
if {$level eq "qrr_chan"} {
  foreach net_name {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] eq "M6"} {
            incr pins
          }
        }
      }
    }
    if {$pins == 0} {
      fail "$net_name has no M6 pins to feed the partition"
    }
    puts "sources: $net_name at its $pins M6 pin shapes"
  }
}

# The top is fed from bumps on its M9 straps, each rail on a square grid.
# VSS bumps sit half a pitch off the VDD bumps in both directions. Each bump
# is moved across to the nearest strap of its rail, and feeds that strap over
# a square of the given size.
proc write_bumps {net_name offset pitch size voltage file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
    }
  }
  set straps [lsort -unique -real $straps]
  if {![llength $straps]} {
    fail "$net_name has no M9 straps for the bumps"
  }
  set die [$block getDieArea]
  set width  [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  set channel [open $file w]
  set count 0
  for {set y $offset} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $offset} {$x < $width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex $straps 0]
      foreach strap $straps {
        if {abs($strap - $x) < abs($nearest - $x)} {
          set nearest $strap
        }
      }
      puts $channel [format "%.3f,%.3f,%.3f,%.3f" $nearest $y $size $voltage]
      incr count
    }
  }
  close $channel
  return $count
}

set bump_files {}
if {$level eq "qrr_top"} {
  set pitch $::env(IR_BUMP_PITCH)
  set size  $::env(IR_BUMP_SIZE)
  if {$pitch eq ""} {
    set pitch 50.0
    puts "sources: the specification states no bump pitch, so $pitch um per rail is used"
  }
  foreach {net_name offset voltage} [list VDD [expr {$pitch / 2.0}] $supply_tt VSS $pitch 0.0] {
    set file $power_dir/ir_${level}_$net_name.vsrc
    set count [write_bumps $net_name $offset $pitch $size $voltage $file]
    dict set bump_files $net_name $file
    puts [format "sources: %s from %d bumps on M9, %.0f um apart, %.1f um square" $net_name $count $pitch $size]
  }
}

# ============================================================================
# analysis
# ============================================================================

set results {}
foreach net_name {VDD VSS} {
  set voltage_file $power_dir/ir_${level}_$net_name.csv
  set options [list -net $net_name -voltage_file $voltage_file]
  if {[dict exists $bump_files $net_name]} {
    lappend options -vsrc [dict get $bump_files $net_name]
  }
  if {[catch {tee -variable log [list analyze_power_grid {*}$options]} message]} {
    fail "analysis of $net_name stopped: $message"
  }
  if {![regexp {Worstcase IR drop: *([-0-9.eE+]+) V} $log -> drop]} {
    fail "no worst drop for $net_name in the analysis report"
  }
  set drop_mv [expr {1e3 * $drop}]

  # Worst instance pin, and for the top the worst partition supply pin.
  set channel [open $voltage_file]
  gets $channel
  set worst_pin ""
  set worst_pin_mv -1.0
  set worst_partition ""
  set worst_partition_mv 0.0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set pin_mv [expr {$net_name eq "VDD" ? 1e3 * ($supply_tt - $volts) : 1e3 * $volts}]
    if {$pin_mv > $worst_pin_mv} {
      set worst_pin_mv $pin_mv
      set worst_pin [format "%s/%s at (%.1f, %.1f)" [string map {\\ {}} $inst] $term $x $y]
    }
    if {[lsearch -exact $partitions $inst] >= 0 && $pin_mv > $worst_partition_mv} {
      set worst_partition_mv $pin_mv
      set worst_partition $inst
    }
  }
  close $channel
  if {$worst_pin eq ""} {
    fail "no instance pins in $voltage_file"
  }

  # The analysis prints its worst drop to three digits only, so the pin
  # voltages give the figure where they show more.
  if {$worst_pin_mv > $drop_mv} {
    set drop_mv $worst_pin_mv
  }

  puts [format "%s worst drop %.2f mV, %.2f%% of %.2f V (SS), %.2f%% of %.2f V (TT)" \
    $net_name $drop_mv [expr {0.1 * $drop_mv / $supply_ss}] $supply_ss \
    [expr {0.1 * $drop_mv / $supply_tt}] $supply_tt]
  puts [format "%s worst pin %s, %.2f mV" $net_name $worst_pin $worst_pin_mv]
  if {$level eq "qrr_top"} {
    puts [format "%s worst partition pin %s, %.2f mV" $net_name $worst_partition $worst_partition_mv]
  }
  dict set results $net_name $drop_mv
  dict set results ${net_name}_partition $worst_partition_mv
}

# ============================================================================
# verdict
# ============================================================================

set record [open $report w]
puts $record [list db [db_stamp $db_file]]
puts $record [list power_w $total_power]
dict for {key value} $results {
  puts $record [list $key $value]
}
close $record

set misses {}
foreach net_name {VDD VSS} {
  set drop_mv [dict get $results $net_name]
  if {$drop_mv > $budget_mv} {
    lappend misses [format "%s %.1f mV (%.2f%% of %.2f V)" $net_name $drop_mv [expr {0.1 * $drop_mv / $supply_ss}] $supply_ss]
  }
}
set owner [dict get {qrr_chan "the partition's" qrr_top "the top's"} $level]
if {[llength $misses]} {
  fail [format "%s over %s %.0f%% share (%.1f mV) on %s" [join $misses {, }] $owner $share $budget_mv $db_name]
}
puts [format "CHECK PASS VDD %.1f mV, VSS %.1f mV within %s %.0f%% share (%.1f mV)" \
  [dict get $results VDD] [dict get $results VSS] $owner $share $budget_mv]
