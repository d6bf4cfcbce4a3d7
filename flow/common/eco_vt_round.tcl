# Threshold round on a routed partition

# The split's route takes back 10 to 48 ps of what the setup repair gains
# before it (runs split-10 to split-14), the more the more cells the repair
# sizes up, and split-13 ended its second round at -4.3 ps. A cell that
# takes another threshold flavour keeps its footprint and its pins, so this
# round changes no placement and no wire, and its extraction reads the same
# wires as its input's.
#
# It swaps cells on the worst setup paths at SS to SLVT until the worst
# slack reaches ECO_VT_MARGIN. Each step takes, on each path under the
# margin, the ECO_VT_CELLS slowest stages that are neither SLVT nor on a
# clock. A step stays only where the worst setup slack rises and the worst
# hold slack at FF stays at or above ECO_HOLD_MARGIN, or where it already
# stood under it, does not fall. The SLVT share stays at or under
# ECO_VT_SLVT_MAX percent.
#
# On split-13's routed database (probe) three steps swapped 22 cells and
# took setup from -4.3 to +2.9 ps, with hold at FF at +11.2 ps before and
# after, and the SLVT share from 27.37% to 27.41%.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$input eq $output} {
  utl::error FLW 960 "eco_vt_round: the round would overwrite its input $input"
}
foreach extension {odb sdc def v spef gds} {
  file delete $results/$output.$extension
}
read_db $results/$input.odb
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set margin $::env(ECO_VT_MARGIN)
set per_path $::env(ECO_VT_CELLS)
set share_max $::env(ECO_VT_SLVT_MAX)
set hold_margin $::env(ECO_HOLD_MARGIN)
set steps [expr {[info exists ::env(ECO_VT_STEPS)] ? $::env(ECO_VT_STEPS) : 12}]

# Worst setup slack at SS and hold slack at FF, in ps
proc vt_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

# Standard cells and those in SLVT
proc vt_share {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"
        || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  list $slvt $cells
}

# A cell that may change its flavour: not SLVT, not fixed, and no pin on a clock
proc vt_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {_75t_(L|R)$} [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

lassign [vt_slacks] setup hold
lassign [vt_share] slvt cells
puts [format "eco_vt_round: from %s, setup SS %.1f ps, hold FF %.1f ps, SLVT %d of %d cells (%.2f%%)" \
  $input $setup $hold $slvt $cells [expr {100.0 * $slvt / $cells}]]
set swapped 0
for {set step 1} {$step <= $steps} {incr step} {
  lassign [vt_slacks] setup_before hold_before
  if {$setup_before >= $margin} {
    break
  }
  lassign [vt_share] slvt cells
  set room [expr {int(floor($share_max / 100.0 * $cells)) - $slvt}]
  if {$room <= 0} {
    puts "eco_vt_round: the SLVT share has reached $share_max% and the round ends"
    break
  }
  set chosen {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[vt_candidate $inst]} {
          lappend stages [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    foreach stage [lrange [lsort -real -decreasing -index 1 $stages] 0 [expr {$per_path - 1}]] {
      if {[lsearch -exact $chosen [lindex $stage 0]] < 0} {
        lappend chosen [lindex $stage 0]
      }
    }
  }
  set chosen [lrange $chosen 0 [expr {$room - 1}]]
  if {![llength $chosen]} {
    puts "eco_vt_round: no cell left to swap on the paths under $margin ps"
    break
  }
  set old {}
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    lappend old [list $inst $master]
    set faster [[ord::get_db] findMaster [regsub {_75t_(L|R)$} $master _75t_SL]]
    if {$faster eq "NULL"} {
      utl::error FLW 961 "eco_vt_round: no SLVT flavour of $master"
    }
    $inst swapMaster $faster
  }
  # The delays are computed afresh, as in the ECO's own swap
  sta::delays_invalid
  lassign [vt_slacks] setup_after hold_after
  set hold_floor [expr {min($hold_before, $hold_margin)}]
  if {$setup_after <= $setup_before || $hold_after < $hold_floor} {
    foreach item $old {
      [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $item 1]]
    }
    sta::delays_invalid
    puts [format "eco_vt_round: step %d put back %d cells (setup %.1f to %.1f ps, hold FF %.1f to %.1f ps)" \
      $step [llength $chosen] $setup_before $setup_after $hold_before $hold_after]
    break
  }
  incr swapped [llength $chosen]
  puts [format "eco_vt_round: step %d swapped %d cells to SLVT, setup SS %.1f to %.1f ps, hold FF %.1f to %.1f ps" \
    $step [llength $chosen] $setup_before $setup_after $hold_before $hold_after]
}

# Write the stage, and extract its wires again
write_db $results/$output.odb
write_sdc -no_timestamp $results/$output.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$output.def
write_verilog $results/$output.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$output.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$output.spef
}
lassign [vt_slacks] setup hold
lassign [vt_share] slvt cells
puts [format "eco_vt_round: %d cells swapped; %s setup SS %.1f ps, hold FF %.1f ps, SLVT %d of %d cells (%.2f%%)" \
  $swapped $output $setup $hold $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
