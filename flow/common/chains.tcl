# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock pin
# The trace passes buffers, inverters and clock gates up to a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Collect the scan flops by clock
# Spare flops stay out of the chains until a respin uses them.
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    utl::error FLW 861 "chains: no clock port found for [$inst getName]"
  }
  dict lappend domains $source $inst
}

# Read the chain plan
# SCAN_CHAINS lists each clock with its chain count, and SCAN_FIRST_PORT the
# scan_in and scan_out bit of the first chain.
set port_bit $::env(SCAN_FIRST_PORT)
set plan {}
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 862 "chains: no scan flops on $clock"
  }
  lappend plan $clock $count
}
dict for {clock flops} $domains {
  if {![dict exists $plan $clock]} {
    utl::error FLW 863 "chains: [llength $flops] scan flops on $clock, which has no chain"
  }
}

# Find the net that a scan input port drives
# An input buffer from port buffering is passed, so that the chain starts at
# its output.
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# Free a scan output port from its tie
proc free_output {block bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $inst
      }
    }
  }
  return $net
}

# Release the scan tie for stitching
set zero [$block findNet scan_zero]
if {$zero ne "NULL"} {
  $zero setDoNotTouch 0
}

# Order a band in columns from west to east
# Inside a band the chain runs up and down in columns of about 8 um, with an
# even column count so that it starts and ends at the south edge near the pins.
proc column_order {band} {
  set left [lindex [[lindex $band 0] getLocation] 0]
  set right [lindex [[lindex $band end] getLocation] 0]
  set width [expr {max(1, $right - $left + 1)}]
  set columns [expr {max(2, 2 * round($width / 16000.0))}]
  set keyed {}
  foreach inst $band {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, ($x - $left) * $columns / $width)}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  return [serpentine $keyed]
}

proc serpentine {keyed} {
  lmap item [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0] - [lindex $b 0]}]
    if {$order == 0} {
      set order [expr {[lindex $a 1] - [lindex $b 1]}]
    }
    return $order
  }}} $keyed] {lindex $item 2}
}

# Order a band in loops that start and end at the scan pins
# West and then east of the pins, the chain runs out along the lower half of
# the band and back along the upper half, in columns of 16 um, so that its
# last flop stands near scan_out.
proc loop_order {band pin_x} {
  set ordered {}
  foreach side {west east} {
    set flops {}
    foreach inst $band {
      set x [lindex [$inst getLocation] 0]
      if {($x < $pin_x) == ($side eq "west")} {
        lappend flops $inst
      }
    }
    if {![llength $flops]} {
      continue
    }
    set heights [lsort -integer [lmap inst $flops {lindex [$inst getLocation] 1}]]
    set middle [lindex $heights [expr {[llength $heights] / 2}]]
    set out {}
    set back {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set column [expr {abs($x - $pin_x) / 16000}]
      if {$y < $middle} {
        lappend out [list $column [expr {$column % 2 ? -$y : $y}] $inst]
      } else {
        lappend back [list [expr {-$column}] [expr {$column % 2 ? $y : -$y}] $inst]
      }
    }
    lappend ordered {*}[serpentine $out] {*}[serpentine $back]
  }
  return $ordered
}

# Stitch each clock's flops in bands
# The flops are split into one band a chain with equal counts, by x in
# columns, or by y in rows, where each chain loops from its scan pins.
set bands [expr {[info exists ::env(SCAN_CHAIN_BANDS)] ? $::env(SCAN_CHAIN_BANDS) : "columns"}]
set axis [expr {$bands eq "rows" ? 1 : 0}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
set freed {}
foreach {clock count} $plan {
  set flops [lsort -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] [dict get $domains $clock]]
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set band [lrange $flops $first $last]
    if {$bands eq "rows"} {
      set pin [$block findBTerm "scan_in\[$port_bit\]"]
      set pin_x [[$pin getBBox] xMin]
      set ordered [loop_order $band $pin_x]
    } else {
      set ordered [column_order $band]
    }

    # Connect the scan inputs along the chain
    set scan_in [$block findBTerm "scan_in\[$port_bit\]"]
    set scan_out [$block findBTerm "scan_out\[$port_bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 864 "chains: no scan port $port_bit"
    }
    set previous [scan_input_net $scan_in]
    foreach inst $ordered {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
      }
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$old ne "NULL" && $old ne [$block findNet scan_zero]} {
        lappend freed $old
      }
    }

    # Drive the scan output through a buffer beside the last flop
    set out_net [free_output $block $scan_out]
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$port_bit]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $ordered end] getLocation]
    $buffer setPlacementStatus PLACED
    lappend report [list $port_bit $clock [llength $ordered] [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
    incr port_bit
  }
}

# Remove the tie cells that no scan input uses any more
# The top ties each scan input through a tie cell of its own.
set removed 0
foreach net [lsort -unique $freed] {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } elseif {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    }
  }
  if {!$loads && [llength $ties] && ![llength [$net getBTerms]]} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr removed
    }
    odb::dbNet_destroy $net
  }
}
puts "chains: $removed tie cells removed"

# Remove the scan tie when no input is left on it
if {$zero ne "NULL"} {
  set loads 0
  foreach iterm [$zero getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    foreach iterm [$zero getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $zero
  }
}

# Report the chains
foreach row $report {
  lassign $row bit clock length head tail
  puts "chains: scan_in\[$bit\] on $clock, $length flops, $head to $tail"
}
