# Port window on the routed top, an ECO step

# The clock tree stage brings the streams' port registers into the window
# on placement estimates (port_window.tcl). On the routed top two more
# things count:
# - Sign-off counted 521 port registers on top-32: the streams' 515 and the
#   two ends of each of the top's three scan chains on clk, whose scan_in
#   and scan_out paths are timed in function mode too. One chain end,
#   u_crossbar/xbar_in_data[136], was the latest at 86.3 ps after the mean.
#   port_registers here adds the chain ends to the streams' registers.
# - A few registers can stand far past the rest, which the early side's
#   delays alone would meet only at a high cost (below).

source [file join [file dirname [info script]] port_window.tcl]

# The streams' registers and the chain ends on clk
rename port_registers stream_port_registers
proc scan_end_registers {} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![regexp {^scan_(in|out)} $port]} {
      continue
    }
    set net [$bterm getNet]
    # Follow repeaters from the port to the first register
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
      set next NULL
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
          if {[is_register $master]} {
            dict set found [$inst getName] 1
          } elseif {[is_repeater $master]} {
            set next [[$inst findITerm Y] getNet]
          }
        } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
          if {[is_register $master]} {
            dict set found [$inst getName] 1
          } elseif {[is_repeater $master]} {
            set next [[$inst findITerm A] getNet]
          }
        }
      }
      set net $next
    }
  }
  set clocked {}
  foreach cell [all_registers -rise_clock clk -cells] {
    dict set clocked [get_full_name $cell] 1
  }
  set registers {}
  foreach name [dict keys $found] {
    set cell [get_cells -quiet $name]
    if {![llength $cell]} {
      set cell [get_cells -quiet [string map {\\ ""} $name]]
    }
    if {[llength $cell] != 1} {
      utl::error FLW 942 "eco_port_window: chain end $name is not one cell in the timing graph"
    }
    if {[dict exists $clocked [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  return $registers
}
proc port_registers {} {
  set registers [stream_port_registers]
  set names {}
  foreach cell $registers {
    dict set names [get_full_name $cell] 1
  }
  foreach cell [scan_end_registers] {
    if {![dict exists $names [get_full_name $cell]]} {
      lappend registers $cell
    }
  }
  return $registers
}

# Late outliers
# A few port registers can stand far past the rest: on top-32 two scan
# chain ends in the crossbar read 714 and 732 ps against 696 ps for the
# latest stream register. Delaying every other leaf to meet them would cost
# the output side up to 96 ps. A port register later than the `late`
# percentile of the port registers' arrivals plus 5 ps moves to the nearest
# leaf of its tree, within `reach` um, whose output is clocked at least
# 10 ps before that percentile.
proc port_leaf_output {inst} {
  get_property [get_pins [$inst getName]/Y] arrival_max_rise
}

proc port_window_outliers {label registers late reach} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set arrivals {}
  foreach cell $registers {
    lappend arrivals [clock_arrival $cell]
  }
  set sorted [lsort -real $arrivals]
  set at [expr {min([llength $sorted] - 1, int(floor($late / 100.0 * [llength $sorted])))}]
  set bound [lindex $sorted $at]
  set moved 0
  foreach cell $registers arrival $arrivals {
    if {$arrival <= $bound + 5.0} {
      continue
    }
    set leaf [port_leaf $cell]
    if {$leaf eq "NULL" || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf getName] -> tree]} {
      puts [format "%s: %s at %.1f ps hangs on no leaf buffer and stays" $label [get_full_name $cell] $arrival]
      continue
    }
    set iterm [[db_inst [get_full_name $cell]] findITerm CLK]
    lassign [$iterm getAvgXY] found x y
    set best NULL
    set best_distance [expr {$reach * $microns}]
    foreach inst [$block getInsts] {
      if {$inst eq $leaf || ![string match clkbuf_leaf_*_$tree [$inst getName]]} {
        continue
      }
      lassign [[$inst findITerm Y] getAvgXY] found lx ly
      set distance [expr {hypot($lx - $x, $ly - $y)}]
      if {$distance < $best_distance && [port_leaf_output $inst] <= $bound - 10.0} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq "NULL"} {
      puts [format "%s: %s at %.1f ps has no earlier leaf within %.0f um and stays" $label [get_full_name $cell] $arrival $reach]
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm Y] getNet]
    incr moved
    puts [format "%s: %s at %.1f ps moves from %s to %s (%.1f um, output at %.1f ps)" $label [get_full_name $cell] \
      $arrival [$leaf getName] [$best getName] [expr {$best_distance / $microns}] [port_leaf_output $best]]
  }
  puts [format "%s: %d late port registers moved, the %s percentile at %.1f ps" $label $moved $late $bound]
  return $moved
}

# Both steps, with the timer brought up to date by `refresh`
proc eco_port_window {label span rounds buffer refresh late reach} {
  set registers [port_registers]
  port_window_report "$label, routed" $registers
  if {[port_window_outliers $label $registers $late $reach]} {
    eval $refresh
  }
  port_window_balance $label $span $rounds $buffer $refresh
}
