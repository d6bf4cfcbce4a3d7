# After the clock tree

set block [ord::get_db_block]

# Hang each bank and spare flop on the nearest leaf net
# Every leaf of the tree arrives within the tree's skew, so the nearest leaf
# keeps a bank in step with the registers that drive it. Both the drivers'
# own leaf and a buffer on its parent net left 200 to 300 ps of wire ahead of
# the banks, because banks that share address registers sit far apart. A
# leaf takes one bank or up to four spare flops, since two banks on one leaf
# came 90 ps late.
set microns [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    lappend leaves $inst
  }
}
if {![llength $leaves] && [llength $::bank_clocks] + [llength $::spare_clocks]} {
  utl::error FLW 871 "cts_post: the tree has no leaf buffers"
}
set used {}
foreach {name original} [concat $::bank_clocks $::spare_clocks] {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set weight 4
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK]
    set weight 1
  }
  lassign [$pin getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  set nearest {}
  set any {}
  foreach leaf $leaves {
    set load [expr {[dict exists $used [$leaf getName]] ? [dict get $used [$leaf getName]] : 0}]
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {hypot($leaf_x - $x, $leaf_y - $y)}]
    lappend any [list $distance $leaf]
    if {$load + $weight <= 4} {
      lappend nearest [list $distance $leaf]
    }
  }
  if {![llength $nearest]} {
    set nearest $any
  }
  lassign [lindex [lsort -real -index 0 $nearest] 0] distance leaf
  dict incr used [$leaf getName] $weight
  $pin connect [[$leaf findITerm Y] getNet]
  if {$weight == 4} {
    puts [format "cts_post: %s on %s, %.1f um away" $name [$leaf getName] [expr {$distance / $microns}]]
  } else {
    lappend spare_distances [expr {$distance / $microns}]
    if {[info exists ::env(SPARE_CLOCK_REACH)] && $distance / $microns > $::env(SPARE_CLOCK_REACH) && [regexp {^(.*)_sdfh_[0-9]+$} $name -> group]} {
      dict lappend far_spares $group $pin
    }
  }
}
if {[llength $::spare_clocks]} {
  puts [format "cts_post: %d spare flops on leaf nets, at most %.1f um away" \
    [expr {[llength $::spare_clocks] / 2}] [tcl::mathfunc::max {*}$spare_distances]]
}

# Hang the flops above the top's strip on risers
if {[info exists ::env(CLOCK_RISERS_TCL)]} {
  source $::env(CLOCK_RISERS_TCL)
}

# Read the constraints again with the tree built
# Port delays then count from the mean arrival at the registers.
# Placement held scan_en low, while the chains were still tied off.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Give each spare group that hangs far from its leaves a clock buffer of its own
# On split-11 spare flops hung up to 90.1 um from their leaf, and 24 of them
# reached 96.3 ps of clock slew at TT against 60 ps. The lane's reached
# 33.6 um and passed.
if {[info exists far_spares]} {
  dict for {group pins} $far_spares {
    set total_x 0.0
    set total_y 0.0
    set loads {}
    foreach pin $pins {
      lassign [$pin getAvgXY] found x y
      set total_x [expr {$total_x + $x}]
      set total_y [expr {$total_y + $y}]
      lappend loads [get_pins [[$pin getInst] getName]/CLK]
    }
    set location [list [expr {$total_x / [llength $pins] / $microns}] [expr {$total_y / [llength $pins] / $microns}]]

    # Move the group onto the leaf nearest its centre, then buffer it there
    set nearest {}
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      lappend nearest [list [expr {hypot($leaf_x - $total_x / [llength $pins], $leaf_y - $total_y / [llength $pins])}] $leaf]
    }
    set leaf [lindex [lsort -real -index 0 $nearest] 0 1]
    foreach pin $pins {
      $pin disconnect
      $pin connect [[$leaf findITerm Y] getNet]
    }
    estimate_parasitics -placement
    insert_buffer -buffer_cell $::env(SPARE_CLOCK_BUFFER) -load_pins $loads -location $location \
      -buffer_name ${group}_clock -net_name ${group}_clock_net
    puts [format "cts_post: %d spare flops of %s on a clock buffer at (%.1f, %.1f)" \
      [llength $pins] $group {*}$location]
  }
  estimate_parasitics -placement
}

# Bring the partition's tree to its planned insertion delay
# The mean clock arrival at the registers (banks aside) is read at SS with
# placement parasitics. Buffers go one at a time between the clock port and
# the tree's root until the mean comes within half a buffer of the target.
proc mean_register_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    utl::error FLW 872 "cts_post: no register has a clock arrival"
  }
  return [expr {$total / $count}]
}
if {[info exists ::env(CLOCK_INSERTION_TARGET)]} {
  set target $::env(CLOCK_INSERTION_TARGET)
  set box [[$block findBTerm clk] getBBox]
  set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $microns}] 2.0]
  set mean [mean_register_arrival]
  set first $mean
  set added 0
  while {$added < 8} {
    set step [expr {$added ? ($mean - $first) / $added : 0.0}]
    if {$mean >= $target - $step / 2.0} {
      break
    }
    incr added
    set port_net [[$block findBTerm clk] getNet]
    set loads [get_pins -of_objects [get_nets [$port_net getName]] -filter "direction==input"]
    set name clk_insertion_$added
    insert_buffer -buffer_cell $::env(CLOCK_INSERTION_BUFFER) -load_pins $loads \
      -location $location -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    set mean [mean_register_arrival]
  }
  puts [format "cts_post: registers' mean clock arrival %.1f ps at SS, %.1f ps before %d insertion buffers, target %s ps" \
    $mean $first $added $target]
  # The port budgets count from the mean arrival, so read them again
  if {$added} {
    read_sdc $::env(FLOW_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
  }
}

# Build the root gates' trunks at the top
if {[info exists ::env(CLOCK_TRUNKS_TCL)]} {
  source $::env(CLOCK_TRUNKS_TCL)

  # Read the port budgets again from the registers' new mean arrival
  read_sdc $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Scale the signal wires' estimate where a level asks for it
# The repair here reads placement parasitics, and on the split's routed
# database the platform's estimate read 22 ps less negative slack than the
# extraction. The next stage's repair then starts far behind.
if {[info exists ::env(CTS_SIGNAL_RC_SCALE)]} {
  set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
  set platform_rc [read $handle]
  close $handle
  if {![regexp {set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $platform_rc -> resistance capacitance]} {
    utl::error FLW 873 "cts_post: no signal wire RC in the platform's setRC.tcl"
  }
  set scale $::env(CTS_SIGNAL_RC_SCALE)
  set_wire_rc -signal -resistance [expr {$resistance * $scale}] -capacitance [expr {$capacitance * $scale}]
  estimate_parasitics -placement
  puts "cts_post: signal wires estimated at $scale times the platform's resistance and capacitance"
}

# Repair the scan enable tree, then setup and hold
# Placement saw scan_en as a constant and left its fanout unbuffered. A
# level may repair hold here with a wider hold uncertainty on some capture
# registers, whose hold reads worse once the tree is routed. The
# uncertainty goes back to the clock's own before the stage is written.
repair_design_helper
if {[info exists ::env(CTS_HOLD_PINS)]} {
  set hold_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $::env(CTS_HOLD_PINS) [get_full_name $pin]]} {
      lappend hold_pins $pin
    }
  }
  if {![llength $hold_pins]} {
    utl::error FLW 874 "cts_post: no register clock pin matches $::env(CTS_HOLD_PINS)"
  }
  set_clock_uncertainty -hold $::env(CTS_HOLD_PIN_UNCERTAINTY) $hold_pins
  puts "cts_post: hold repaired with $::env(CTS_HOLD_PIN_UNCERTAINTY) ps of hold uncertainty at [llength $hold_pins] clock pins"
  repair_timing_helper
  unset_clock_uncertainty -hold $hold_pins
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
report_clock_skew
report_worst_slack -max
report_worst_slack -min
