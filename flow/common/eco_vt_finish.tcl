# Threshold finish on the routed round, sourced by eco.tcl after extraction

# On the split the route takes back 10 to 48 ps of what the setup repair
# gains before it (split-10 to split-14), the more the more cells the repair
# sizes up. A cell that changes only its threshold keeps its footprint and
# its pins, so every wire stays and the extraction still holds. This step
# swaps cells on the worst setup paths at SS to SLVT until the worst slack
# reaches ECO_VT_FINISH_MARGIN. Each round takes, on each path under the
# margin, the ECO_VT_FINISH_CELLS slowest stages that are not SLVT and not
# on a clock. A round stays only where the worst setup slack rises and the
# worst hold slack at FF stays at or above the round's hold margin, or where
# it was already under it, does not fall. The SLVT share stays at or under
# ECO_VT_FINISH_SLVT_MAX percent.

set vt_margin $::env(ECO_VT_FINISH_MARGIN)
set vt_cells $::env(ECO_VT_FINISH_CELLS)
set vt_slvt_max $::env(ECO_VT_FINISH_SLVT_MAX)
set vt_rounds [expr {[info exists ::env(ECO_VT_FINISH_ROUNDS)] ? $::env(ECO_VT_FINISH_ROUNDS) : 12}]

proc vt_state {} {
  list [sta::worst_slack_scene [sta::find_scene slow] max] [sta::worst_slack_scene [sta::find_scene fast] min]
}

set vt_swapped 0
for {set vt_round 1} {$vt_round <= $vt_rounds} {incr vt_round} {
  lassign [vt_state] setup_before hold_before
  if {$setup_before * 1e12 >= $vt_margin} {
    break
  }
  lassign [slvt_count] slvt total
  set room [expr {int(floor($vt_slvt_max / 100.0 * $total)) - $slvt}]
  if {$room <= 0} {
    puts "eco_vt_finish: the SLVT share is at $vt_slvt_max% and the step ends"
    break
  }
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $vt_margin -sort_by_slack] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        set master [$inst getMaster]
        if {[counted $master] && ![string match *_75t_SL [$master getName]] && ![$inst isDoNotTouch] && ![on_clock $inst]} {
          lappend stages [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 [expr {$vt_cells - 1}]] {
      set inst [lindex $stage 0]
      if {[lsearch -exact $chosen $inst] < 0} {
        lappend chosen $inst
      }
    }
  }
  set chosen [lrange $chosen 0 [expr {$room - 1}]]
  if {![llength $chosen]} {
    puts "eco_vt_finish: no cell left to swap under [expr {$vt_margin}] ps"
    break
  }
  set old {}
  foreach inst $chosen {
    lappend old [list $inst [[$inst getMaster] getName]]
    flavour $inst SL
  }
  sta::delays_invalid
  lassign [vt_state] setup_after hold_after
  set hold_floor [expr {min($hold_before, $hold_margin * 1e-12)}]
  if {$setup_after <= $setup_before || $hold_after < $hold_floor} {
    foreach item $old {
      [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $item 1]]
    }
    sta::delays_invalid
    puts [format "eco_vt_finish: round %d took back %d swaps (setup %s to %s ps, hold at FF %s to %s ps)" $vt_round \
      [llength $chosen] [picoseconds $setup_before] [picoseconds $setup_after] [picoseconds $hold_before] [picoseconds $hold_after]]
    break
  }
  incr vt_swapped [llength $chosen]
  puts [format "eco_vt_finish: round %d swapped %d cells to SLVT, setup %s to %s ps, hold at FF %s to %s ps" $vt_round \
    [llength $chosen] [picoseconds $setup_before] [picoseconds $setup_after] [picoseconds $hold_before] [picoseconds $hold_after]]
}
puts "eco_vt_finish: $vt_swapped cells swapped to SLVT"
