# Hold threshold round on a routed level
#
# The mirror of the threshold round (flow/common/eco_vt_round.tcl): a cell
# that takes another threshold flavour keeps its footprint and its pins, so
# this round changes no placement and no wire either. It swaps cells on the
# worst hold paths at FF to the next slower flavour (SLVT to RVT, RVT to
# LVT) until the worst hold slack reaches ECO_HOLD_VT_MARGIN. Each step
# takes, on each path under the margin, the ECO_HOLD_VT_CELLS fastest data
# stages that are not LVT and not on a clock. A step stays only where the
# worst hold slack at FF rises and the worst setup slack at SS stays at or
# above ECO_SETUP_MARGIN, or where it already stood under it, does not fall.
#
# On top-34 the route repair (flow/common/eco_route_repair.tcl) routed 162
# nets again, clock nets among them, and hold at FF went from +1.3 to
# -0.7 ps on the input port's registers (s_axis_tdata[233] into
# u_input_port/data_q[226]), whose clock stood 67 ps after the port's
# reference. The hold buffers on those paths are RVT.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$input eq $output} {
  utl::error FLW 965 "eco_hold_vt: the round would overwrite its input $input"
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

set margin $::env(ECO_HOLD_VT_MARGIN)
set per_path $::env(ECO_HOLD_VT_CELLS)
set setup_margin $::env(ECO_SETUP_MARGIN)
set steps [expr {[info exists ::env(ECO_HOLD_VT_STEPS)] ? $::env(ECO_HOLD_VT_STEPS) : 12}]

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

# A cell that may take a slower flavour: not LVT, not fixed, and no pin on a clock
proc hold_candidate {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {_75t_(SL|R)$} [$master getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc slower_master {name} {
  if {[string match *_75t_SL $name]} {
    return [regsub {_75t_SL$} $name _75t_R]
  }
  return [regsub {_75t_R$} $name _75t_L]
}

lassign [vt_slacks] setup hold
puts [format "eco_hold_vt: from %s, setup SS %.1f ps, hold FF %.1f ps" $input $setup $hold]
set swapped 0
for {set step 1} {$step <= $steps} {incr step} {
  lassign [vt_slacks] setup_before hold_before
  if {$hold_before >= $margin} {
    break
  }
  set chosen {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set stages {}
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[hold_candidate $inst]} {
          lappend stages [list $inst [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    foreach stage [lrange [lsort -real -increasing -index 1 $stages] 0 [expr {$per_path - 1}]] {
      if {[lsearch -exact $chosen [lindex $stage 0]] < 0} {
        lappend chosen [lindex $stage 0]
      }
    }
  }
  if {![llength $chosen]} {
    puts "eco_hold_vt: no cell left to swap on the paths under $margin ps"
    break
  }
  set old {}
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    lappend old [list $inst $master]
    set slower [[ord::get_db] findMaster [slower_master $master]]
    if {$slower eq "NULL"} {
      utl::error FLW 966 "eco_hold_vt: no slower flavour of $master"
    }
    $inst swapMaster $slower
  }
  sta::delays_invalid
  lassign [vt_slacks] setup_after hold_after
  set setup_floor [expr {min($setup_before, $setup_margin)}]
  if {$hold_after <= $hold_before || $setup_after < $setup_floor} {
    foreach item $old {
      [lindex $item 0] swapMaster [[ord::get_db] findMaster [lindex $item 1]]
    }
    sta::delays_invalid
    puts [format "eco_hold_vt: step %d put back %d cells (hold FF %.1f to %.1f ps, setup SS %.1f to %.1f ps)" \
      $step [llength $chosen] $hold_before $hold_after $setup_before $setup_after]
    break
  }
  incr swapped [llength $chosen]
  puts [format "eco_hold_vt: step %d swapped %d cells to a slower flavour, hold FF %.1f to %.1f ps, setup SS %.1f to %.1f ps" \
    $step [llength $chosen] $hold_before $hold_after $setup_before $setup_after]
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
puts [format "eco_hold_vt: %d cells swapped; %s setup SS %.1f ps, hold FF %.1f ps" $swapped $output $setup $hold]
report_checks -path_delay min -scenes fast -digits 1
