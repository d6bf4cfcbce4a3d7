# Leaf window on the routed top, an ECO step

# The clock tree stage balances the top's register tree on placement
# estimates, with the clock wires taken on M5. Routed, the tree comes apart
# by region. On top-33 the top's registers on clk stood at 679 to 789 ps on
# the clock tree stage's estimates (derated SS, the flow's constraints) and
# at 594 to 719 ps on the flow's routed extraction: the leaves between x 192
# and 256 um, next to the crossbar, came 60 to 100 ps after those east of
# x 384 um. The crossbar's worst setup path in sign-off (-23.5 ps) was
# launched from that late region 65 ps after its capture, and the top's own
# clock skew read 166.1 ps.
#
# leaf_window_balance delays the early leaves. The target is the `late`
# percentile of the arrivals of the top's registers on clk, so that a few
# outliers (spare flops high on the risers) do not set it. Each buffer that
# drives register clock pins and whose registers' mean arrival stands more
# than `span` ps ahead of the target is early. Each round puts one delay
# buffer ahead of the highest buffer of the tree whose leaves are all early,
# up to `rounds` rounds, so that a whole early branch takes one buffer (on
# top-33's flow database a buffer ahead of each early leaf took 1,606 in four
# rounds). Only leaves move later; no clock gets earlier. It runs ahead of the trunk trim, which then brings the partitions
# to the top's new mean, and ahead of the port window, whose registers it
# leaves closer together. `refresh` brings the timer up to date after a
# change.

source [file join [file dirname [info script]] port_registers.tcl]

proc leaf_window_registers {} {
  set registers {}
  foreach cell [all_registers -rise_clock clk -cells] {
    set inst [db_inst [get_full_name $cell]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lappend registers $cell
  }
  if {![llength $registers]} {
    utl::error FLW 945 "leaf_window: no register on clk"
  }
  return $registers
}

proc leaf_window_driver {cell} {
  set net [[[db_inst [get_full_name $cell]] findITerm CLK] getNet]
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

# Arrivals, their `late` percentile and the drivers' mean arrivals
proc leaf_window_state {registers late} {
  set arrivals {}
  set drivers {}
  foreach cell $registers {
    set arrival [clock_arrival $cell]
    if {![string is double -strict $arrival]} {
      utl::error FLW 946 "leaf_window: [get_full_name $cell] has no clock arrival"
    }
    lappend arrivals $arrival
    set driver [leaf_window_driver $cell]
    if {$driver eq "NULL"} {
      utl::error FLW 947 "leaf_window: [get_full_name $cell] has no clock driver"
    }
    dict lappend drivers [$driver getName] $arrival
  }
  set sorted [lsort -real $arrivals]
  set count [llength $sorted]
  set at [expr {min($count - 1, int(floor($late / 100.0 * $count)))}]
  list [lindex $sorted 0] [lindex $sorted $at] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$sorted] / $count}] $drivers
}

proc leaf_window_report {label registers late} {
  lassign [leaf_window_state $registers $late] low bound high mean
  puts [format "%s: %d registers on clk at %.1f to %.1f ps, mean %.1f ps, %s percentile %.1f ps" \
    $label [llength $registers] $low $high $mean $late $bound]
}

# The tree above a leaf: the buffers from the leaf up to the root buffer of
# the register tree, the one fed by the clk_regs net
proc leaf_window_chain {leaf} {
  set chain {}
  set inst $leaf
  for {set depth 0} {$depth < 40} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst findITerm A] eq "NULL"} {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL" || [$net getName] eq "clk_regs"} {
      break
    }
    set parent NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set parent [$term getInst]
      }
    }
    if {$parent eq "NULL"} {
      break
    }
    set inst $parent
  }
  return $chain
}

proc leaf_window_balance {label span late rounds buffer refresh} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set registers [leaf_window_registers]
  leaf_window_report "$label, before" $registers $late
  set added 0
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [leaf_window_state $registers $late] low bound high mean drivers
    # What each leaf lacks against the window, and the least that any
    # leaf below a tree buffer lacks
    set lack {}
    set parents {}
    dict for {name arrivals} $drivers {
      set leaf [$block findInst $name]
      set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set short [expr {$bound - $span - $leaf_mean}]
      set chain [leaf_window_chain $leaf]
      if {![llength $chain]} {
        if {$short > 0} {
          puts [format "%s: %s ([[$leaf getMaster] getName]) at %.1f ps is no buffer and stays" $label $name $leaf_mean]
        }
        continue
      }
      foreach node $chain parent [lrange $chain 1 end] {
        set key [$node getName]
        if {![dict exists $lack $key] || $short < [dict get $lack $key]} {
          dict set lack $key $short
        }
        dict set parents $key [expr {$parent eq "" ? "" : [$parent getName]}]
      }
    }
    # Delay the highest buffers whose every leaf is early
    set delayed 0
    dict for {key short} $lack {
      if {$short <= 0} {
        continue
      }
      set parent [dict get $parents $key]
      if {$parent ne "" && [dict get $lack $parent] > 0} {
        continue
      }
      set node [$block findInst $key]
      lassign [$node getLocation] x y
      set stem clk_leaf_delay_[incr added]
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $key/A] \
        -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
        -buffer_name $stem -net_name ${stem}_net
      incr delayed
    }
    if {!$delayed} {
      break
    }
    eval $refresh
    puts [format "%s: round %d delayed %d tree buffers, %s percentile %.1f ps before it" $label $round $delayed $late $bound]
  }
  puts "$label: $added delay buffers in the register tree"
  leaf_window_report "$label, after" $registers $late
}
