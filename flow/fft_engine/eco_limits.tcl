# Port skew and slew limits, an ECO step on the routed top

# After the fourth round the top met setup and hold at every corner in
# sign-off but missed three limits (run top-24):
# - the port skew window on 4 of its 521 port registers, all output buffer
#   registers that the fourth round had delayed by two buffers;
# - the clock slew limit on 2 pins, a register and a spare flop that hang on
#   a leaf buffer 108 um away, one on either side of it;
# - the data slew limit on 23 pins, on crossbar wires of 130 to 260 um,
#   most of them to the partitions, driven by buffers and inverters of
#   sizes 2 to 6 with 52 ps of setup slack or more, which repair_design
#   left as they were.
# This step delays the leaves of early port registers,
# moves far clock sinks to a nearer leaf, sizes up the drivers of slow data
# pins and splits the far loads off a net that sizing could not mend. The round's repair then sees the new arrivals. With
# ECO_LIMITS_DRY set it only reports what it would change.
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set dry [expr {[info exists ::env(ECO_LIMITS_DRY)] && $::env(ECO_LIMITS_DRY)}]

source [file join [file dirname [info script]] port_registers.tcl]

# 1. Port registers outside the window
# Until top-32 this step took delay buffers off port registers later than a
# fixed ceiling, set from top-24's arrivals when the ECO rounds had put
# those buffers in. The flow now puts in none there, and on top-32 the input
# port's 248 data registers stood 31 to 70 ps past the ceiling with nothing
# to take off. The window is now set at the clock tree stage, from the early
# side (port_window.tcl), and this step does the same on the routed
# parasitics, where the wires have moved the arrivals, after it has moved
# the latest few to earlier leaves (eco_port_window.tcl).
source [file join [file dirname [info script]] eco_port_window.tcl]
if {$dry} {
  port_window_report eco_limits [port_registers]
} else {
  eco_port_window eco_limits_port_window $::env(ECO_PORT_SPAN) $::env(ECO_PORT_ROUNDS) \
    $::env(ECO_PORT_BUFFER) {sta::delays_invalid} $::env(ECO_PORT_LATE) $::env(ECO_PORT_REACH)
}

# 2. Far clock sinks
# A sink whose clock slew at SS passes ECO_CLOCK_SLEW moves to the nearest
# leaf buffer of its own tree. On top-24 the two such sinks stood 108 um
# either side of their leaf buffer; a buffer at their centroid (the first
# try of this round, run top-25) stood on the leaf buffer itself and left
# them at 94 ps at TT.
set clock_limit $::env(ECO_CLOCK_SLEW)
set moved 0
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $clock_limit} {
    continue
  }
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set iterm [[db_inst $cell_name] findITerm CLK]
  set net [$iterm getNet]
  set leaf NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set leaf [$term getInst]
    }
  }
  if {$leaf eq "NULL" || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} {
    puts [format "eco_limits: %s at %.1f ps hangs on no leaf buffer, left as it is" [get_full_name $pin] $slew]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e30
  foreach inst [$block getInsts] {
    if {$inst eq $leaf || ![string match clkbuf_leaf_*_$tree [$inst getName]]} {
      continue
    }
    lassign [[$inst findITerm Y] getAvgXY] found lx ly
    set distance [expr {hypot($lx - $x, $ly - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  lassign [[$leaf findITerm Y] getAvgXY] found lx ly
  set old_distance [expr {hypot($lx - $x, $ly - $y)}]
  if {$best eq "NULL" || $best_distance >= $old_distance} {
    puts [format "eco_limits: %s at %.1f ps has no nearer leaf than %s" [get_full_name $pin] $slew [$leaf getName]]
    continue
  }
  puts [format "eco_limits: %s at %.1f ps moves from %s (%.1f um) to %s (%.1f um)" [get_full_name $pin] $slew \
    [$leaf getName] [expr {$old_distance / $microns}] [$best getName] [expr {$best_distance / $microns}]]
  if {$dry} {
    continue
  }
  $iterm disconnect
  $iterm connect [[$best findITerm Y] getNet]
  incr moved
}
if {$moved} {
  sta::delays_invalid
}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $clock_limit} {
    puts [format "eco_limits: %s still at %.1f ps" [get_full_name $pin] $slew]
  }
}
puts "eco_limits: $moved clock sinks moved to a nearer leaf"

# 3. Slow data pins
# The driver of a net with a pin whose slew at SS is within ECO_SLEW_MARGIN
# of the limit takes the next drive strength of its kind, up to three steps,
# while the net stays slow. Only sizes change, so no net changes its pins.
# The partitions' input pins count too: their views set no slew limit, but
# the crossbar's wires reach them at up to 685 ps (top-24), and the flat
# timing's worst paths end behind them in the split.
set data_limit [expr {$::env(ECO_SLEW_LIMIT) - $::env(ECO_SLEW_MARGIN)}]
set sizes {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
proc stronger {master} {
  global sizes
  if {![regexp {^([A-Z]+)(x[0-9a-z]+)_(ASAP7_75t_\w+)$} $master -> kind size suffix] || ![dict exists $sizes $kind]} {
    return ""
  }
  set order [dict get $sizes $kind]
  set at [lsearch -exact $order $size]
  foreach next [lrange $order [expr {$at + 1}] end] {
    if {[[ord::get_db] findMaster ${kind}${next}_$suffix] ne "NULL"} {
      return ${kind}${next}_$suffix
    }
  }
  return ""
}
proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set slow_nets {}
foreach net [get_nets -hierarchical *] {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [get_property $driver is_port] || [get_property [get_cells -of_objects $driver] is_hierarchical]} {
    continue
  }
  if {[[[db_inst [get_full_name [get_cells -of_objects $driver]]] getMaster] isBlock]} {
    continue
  }
  if {[net_slew $net] > $data_limit} {
    lappend slow_nets $net
  }
}
set resized 0
set unmet 0
foreach net $slow_nets {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell_name [get_full_name [get_cells -of_objects $driver]]
  set inst [db_inst $cell_name]
  set before [[$inst getMaster] getName]
  set slew_before [net_slew $net]
  for {set step 1} {$step <= 3 && [net_slew $net] > $data_limit} {incr step} {
    set master [stronger [[$inst getMaster] getName]]
    if {$master eq "" || $dry} {
      break
    }
    replace_cell [get_cells $cell_name] [lindex [get_lib_cells */$master] 0]
  }
  set after [[$inst getMaster] getName]
  if {$after ne $before} {
    incr resized
  }
  if {[net_slew $net] > $data_limit} {
    incr unmet
  }
  puts [format "eco_limits: net %s, %s %s to %s, slew %.1f to %.1f ps" [get_full_name $net] $cell_name $before $after \
    $slew_before [net_slew $net]]
}
puts [format "eco_limits: %d slow data nets, %d drivers sized up, %d still over %.0f ps" [llength $slow_nets] $resized $unmet $data_limit]

# Split the far loads off a net that sizing could not bring under the limit
# Where standard-cell inputs stay slow, the loads slower than
# ECO_SLEW_SPLIT get a buffer of their own, halfway from the driver to their
# centroid. On top-25 an INVx13 drove 18 loads across 115 um and its far
# cluster stayed at 327 ps.
set split_limit $::env(ECO_SLEW_SPLIT)
set split 0
foreach net $slow_nets {
  set far {}
  set worst_cell 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    set worst_cell [expr {max($worst_cell, $slew)}]
    if {$slew > $split_limit} {
      lappend far $pin
    }
  }
  if {$worst_cell <= $data_limit || [llength $far] < 1} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach pin $far {
    set inst [db_inst [get_full_name [get_cells -of_objects $pin]]]
    lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found px py
    set x [expr {$x + double($px) / $microns / [llength $far]}]
    set y [expr {$y + double($py) / $microns / [llength $far]}]
  }
  # The buffer stands halfway from the driver to the far loads, so that
  # both halves of the wire are short.
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set driver_inst [db_inst [get_full_name [get_cells -of_objects $driver]]]
  lassign [[$driver_inst findITerm [get_property $driver lib_pin_name]] getAvgXY] found dx dy
  set x [expr {($x + double($dx) / $microns) / 2}]
  set y [expr {($y + double($dy) / $microns) / 2}]
  puts [format "eco_limits: net %s keeps %.1f ps at a cell input; %d loads over %.0f ps get a buffer at (%.1f, %.1f)" \
    [get_full_name $net] $worst_cell [llength $far] $split_limit $x $y]
  if {$dry} {
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $far -location [list $x $y] \
    -buffer_name slew_split_[incr split] -net_name slew_split_${split}_net
}
puts "eco_limits: $split nets split"
