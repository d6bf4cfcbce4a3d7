# Port register window

# Sign-off holds the registers on the two streams' port paths within 5% of
# the period, 45.45 ps, of their mean clock arrival, at every corner. The
# tree builder balances the top's registers as one tree from the strip's
# middle, and its ends come apart: on the routed top-32 the input port's
# data registers at the west end stood at 657 to 696 ps (derated SS, the
# flow's constraints) and the output port's at the east end at 596 to 637 ps.
# Sign-off read 86.3 ps at SS, and no delay buffer was left to take off.
#
# port_window_balance delays the early side. Each leaf buffer whose port
# registers all stand more than `span` ps ahead of the latest port register
# gets a delay buffer on its input, one per round and up to `rounds` rounds,
# so that the port registers come to span about `span` ps and their mean moves
# towards the late side. Only leaves move later; no clock gets earlier.
# The top's ECO runs it on the routed parasitics (eco_port_window.tcl). At
# the clock tree stage of top-33 the port registers stood within 17.7 ps of
# their mean on placement estimates, and the step changed nothing there, so
# the flow no longer runs it.
# `refresh` is the command that brings the timer up to date after a change.

source [file join [file dirname [info script]] port_registers.tcl]

proc port_leaf {cell} {
  set iterm [[db_inst [get_full_name $cell]] findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return NULL
}

proc port_window_report {label registers} {
  set arrivals {}
  foreach cell $registers {
    lappend arrivals [clock_arrival $cell]
  }
  set mean [mean_arrival $registers]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %d port registers at %.1f to %.1f ps, mean %.1f ps, %.1f ps from the mean at most" \
    $label [llength $registers] $low $high $mean [expr {max($high - $mean, $mean - $low)}]]
  return [list $low $high $mean]
}

proc port_window_balance {label span rounds buffer refresh} {
  set block [ord::get_db_block]
  set registers [port_registers]
  if {![llength $registers]} {
    utl::error FLW 940 "$label: no port register found"
  }
  port_window_report "$label, before" $registers
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    # Each leaf's earliest port register
    set earliest {}
    set latest -1e30
    foreach cell $registers {
      set arrival [clock_arrival $cell]
      set latest [expr {max($latest, $arrival)}]
      set leaf [port_leaf $cell]
      if {$leaf eq "NULL"} {
        utl::error FLW 941 "$label: [get_full_name $cell] has no clock driver"
      }
      set name [$leaf getName]
      if {![dict exists $earliest $name] || $arrival < [dict get $earliest $name]} {
        dict set earliest $name $arrival
      }
    }
    set delayed 0
    dict for {name arrival} $earliest {
      if {$arrival >= $latest - $span} {
        continue
      }
      set leaf [$block findInst $name]
      set master [[$leaf getMaster] getName]
      if {![string match BUF* $master] || [$leaf findITerm A] eq "NULL"} {
        puts [format "%s: %s (%s) at %.1f ps is no buffer and stays" $label $name $master $arrival]
        continue
      }
      lassign [$leaf getLocation] x y
      set microns [$block getDbUnitsPerMicron]
      set stem clk_port_delay_[incr added]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/A] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name $stem -net_name ${stem}_net
      incr delayed
    }
    if {!$delayed} {
      break
    }
    eval $refresh
    puts "$label: round $round delayed $delayed leaves"
  }
  puts "$label: $added delay buffers ahead of leaf buffers"
  port_window_report "$label, after" $registers
}
