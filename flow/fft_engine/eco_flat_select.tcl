# Flat threshold round of the top: choose the swaps

# The top's own sign-off times the partitions through their views, and the
# views carry the partitions' clock and data delays without the 5% derate
# that the flat session puts on them. A top path into a partition can
# therefore pass the top's threshold round (flow/common/eco_vt_round.tcl)
# with room and still miss in the flat session: on top-35 the sequencer's
# seq_init into the split's init_request read -25.4 ps flat at SS, about
# 24 ps of it that derate. This round times the whole design flat
# (scripts/flat_session.tcl) and swaps top cells on the flat paths under
# ECO_FLAT_MARGIN to SLVT, which keeps each cell's footprint and pins, so
# that no cell and no wire moves.
#
# FLAT_ROLE=select (function mode at SS) chooses the swaps, as the top's
# threshold round does: each step takes, on each flat setup path under the
# margin, the ECO_FLAT_CELLS slowest stages of top cells that are
# combinational and neither SLVT nor in a partition, and keeps them only
# where the worst slack of those paths' endpoints rises and the flat worst
# setup slack does not fall. A path with no such cell, inside a partition,
# is left to the partition. It writes them to ECO_FLAT_SWAPS.
#
# FLAT_ROLE=hold (at FF, in each mode) reads ECO_FLAT_SWAPS, applies them,
# and keeps a swap only where the worst hold slack through the cell's output
# stays at or above ECO_HOLD_MARGIN, or where it already stood under it,
# does not fall. It writes the swaps that it keeps back to ECO_FLAT_SWAPS.
#
# A session whose inputs are incomplete (a missing netlist, stale or missing
# parasitics, a scan flop whose SE is not held) stops the round.

source [file join [file dirname [info script]] .. .. scripts flat_session.tcl]
set role $::env(FLAT_ROLE)
set swaps_file $::env(ECO_FLAT_SWAPS)
set margin $::env(ECO_FLAT_MARGIN)
set per_path $::env(ECO_FLAT_CELLS)
set hold_margin $::env(ECO_HOLD_MARGIN)
set steps [expr {[info exists ::env(ECO_FLAT_STEPS)] ? $::env(ECO_FLAT_STEPS) : 12}]

proc say {message} {
  puts "eco_flat: $::session: $message"
}
proc stop {message} {
  say "FAIL $message"
  exit 1
}
foreach failure $failures {
  stop "the flat session is incomplete: $failure"
}

# A top cell that may take SLVT: combinational, in L or R, not in a partition
proc flat_candidate {cell} {
  set name [get_full_name $cell]
  if {[regexp {^(u_lane[0-9]+|u_split)/} $name]} {
    return ""
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_75t_(L|R)$} $master -> base]} {
    return ""
  }
  # The kit's registers, latches and clock gates
  if {[regexp {^(ASYNC_|DFF|SDF|ICG|DHL|DLL)} $master]} {
    return ""
  }
  set faster [get_lib_cells -quiet */${base}_75t_SL]
  if {[llength $faster] != 1} {
    return ""
  }
  return $faster
}

proc swap_to {cell master} {
  set library_cell [get_lib_cells -quiet */$master]
  if {[llength $library_cell] != 1} {
    stop "no single library cell $master for [get_full_name $cell]"
  }
  replace_cell $cell $library_cell
}

# The cell of a full name, with the pattern characters of a bus bit escaped
proc cell_named {name} {
  set cell [get_cells -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $cell] != 1} {
    stop "no single cell named $name"
  }
  return $cell
}

# Worst setup slack of the given endpoints
proc endpoint_slack {pins} {
  set worst 1e30
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_max])}]
  }
  return $worst
}

# Worst hold slack through a cell's output pins
proc hold_through {cell} {
  set worst ""
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

if {$role eq "select"} {
  set swaps {}
  set setup [worst_slack -max]
  say [format "flat setup WNS %.1f ps, TNS %.1f ps before the round" $setup [total_negative_slack -max]]
  for {set step 1} {$step <= $steps} {incr step} {
    set setup_before [worst_slack -max]
    if {$setup_before >= $margin} {
      break
    }
    set chosen {}
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
        -slack_max $margin -sort_by_slack] {
      set stages {}
      set previous ""
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          set cell [get_cells -of_objects $pin]
          if {[flat_candidate $cell] ne ""} {
            lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      if {[llength $stages]} {
        lappend endpoints [get_property $path_end endpoint]
      }
      foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 [expr {$per_path - 1}]] {
        if {[lsearch -exact $chosen [lindex $stage 0]] < 0} {
          lappend chosen [lindex $stage 0]
        }
      }
    }
    if {![llength $chosen]} {
      say "no top cell left to swap on the flat paths under $margin ps"
      break
    }
    set worst_before [endpoint_slack $endpoints]
    set old {}
    foreach name $chosen {
      set cell [cell_named $name]
      lappend old [list $name [get_property $cell ref_name]]
      swap_to $cell [get_property [flat_candidate $cell] name]
    }
    set setup_after [worst_slack -max]
    set worst_after [endpoint_slack $endpoints]
    if {$worst_after <= $worst_before || $setup_after < $setup_before} {
      foreach item $old {
        swap_to [cell_named [lindex $item 0]] [lindex $item 1]
      }
      say [format "step %d put back %d cells (its paths %.1f to %.1f ps, flat setup %.1f to %.1f ps)" \
        $step [llength $chosen] $worst_before $worst_after $setup_before $setup_after]
      break
    }
    foreach item $old {
      set cell [cell_named [lindex $item 0]]
      lappend swaps [list [lindex $item 0] [lindex $item 1] [get_property $cell ref_name]]
    }
    say [format "step %d swapped %d top cells to SLVT on %d paths, their worst %.1f to %.1f ps, flat setup %.1f to %.1f ps" \
      $step [llength $chosen] [llength $endpoints] $worst_before $worst_after $setup_before $setup_after]
  }
} elseif {$role eq "hold"} {
  if {![file readable $swaps_file]} {
    stop "missing $swaps_file"
  }
  set source [open $swaps_file]
  set listed {}
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 3} {
      stop "unparsed line in $swaps_file: $line"
    }
    lappend listed $line
  }
  close $source
  set swaps {}
  foreach item $listed {
    lassign $item name from to
    set cell [cell_named $name]
    if {[get_property $cell ref_name] ne $from} {
      stop "$name is not a $from in this netlist"
    }
    set before [hold_through $cell]
    swap_to $cell $to
    set after [hold_through $cell]
    if {$after eq ""} {
      set after 1e30
    }
    if {$before eq ""} {
      set before 1e30
    }
    if {$after < min($before, $hold_margin)} {
      swap_to $cell $from
      say [format "%s kept as %s: hold through it %.1f to %.1f ps" $name $from $before $after]
    } else {
      lappend swaps $item
    }
  }
  say [format "%d of %d swaps kept, flat hold WNS %.1f ps" [llength $swaps] [llength $listed] [worst_slack -min]]
} else {
  stop "unknown FLAT_ROLE $role"
}

# Write the swaps that stand
set target [open $swaps_file.new w]
puts $target "# Top cells that the flat threshold round swaps (flow/fft_engine/eco_flat_select.tcl), written by it: instance, master, new master"
foreach item $swaps {
  puts $target $item
}
close $target
file rename -force $swaps_file.new $swaps_file
foreach item $swaps {
  say "swap [join $item { }]"
}
say [format "result: %d swaps, flat setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [llength $swaps] [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
report_checks -path_delay max -digits 1 -fields {slew cap}
exit 0
