# Route repair on a routed level
#
# The ECO's detailed routes stop at DETAILED_ROUTE_END_ITERATION, seven at
# the top, to bound their run time. On top-34 the second round's route of
# the nets that it changed stopped there with 209 violations (58 shorts and
# 76 spacing violations on M2, 60 spacing violations on M1, and 15 on cuts
# and line ends), among them clock nets against the M2 supply rails.
# Sign-off's routing and DRC checks passed that database, because they ran
# on a sample of its tiles and windows. This stage clears what a route left.
#
# It reads the router's report of the last route (ECO_DRC_REPORT), takes the
# wires off every signal net that a violation names and off every signal
# net of a cell that one names, and routes them again, with the rest's wires
# kept, for up to ECO_REPAIR_ITERATIONS iterations. Where violations remain
# it repeats that on the new report, up to ECO_REPAIR_ATTEMPTS times, and
# stops with an error if any remain then. It adds, moves and resizes no
# cell, so the netlist is its input's.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set report $::env(ECO_DRC_REPORT)
set iterations $::env(ECO_REPAIR_ITERATIONS)
set attempts $::env(ECO_REPAIR_ATTEMPTS)
if {$input eq $output} {
  utl::error FLW 970 "eco_route_repair: the stage would overwrite its input $input"
}
if {![file exists $report]} {
  utl::error FLW 971 "eco_route_repair: the router's report $report is missing"
}
foreach extension {odb sdc def v spef gds} {
  file delete $results/$output.$extension
}
read_db $results/$input.odb
set block [ord::get_db_block]

# Cells that are not fill, to show at the end that none was added or removed
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}
set cells_before [cell_count]

# Find a net by the name that the router's report prints
proc report_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

proc report_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $name]]
  }
  return $inst
}

# Count a report's violations and gather the signal nets that they name
# A source that is a cell gives the signal nets on its pins. Supply nets
# keep their wires, since they are the supply grid's.
proc report_nets {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set count [regexp -all {violation type} $text]
  set nets [dict create]
  set unknown 0
  foreach {line sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [report_net $name]
        if {$net eq "NULL"} {
          incr unknown
          continue
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        set inst [report_inst $name]
        if {$inst eq "NULL"} {
          incr unknown
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  if {$unknown} {
    utl::error FLW 972 "eco_route_repair: $unknown sources of $path name no net or cell of the database"
  }
  list $count [dict values $nets]
}

lassign [report_nets $report] violations nets
puts "eco_route_repair: $input has $violations violations in $report, naming [llength $nets] signal nets"

# The router works without the fill, as the ECO's own route does
remove_fillers
source $::env(FASTROUTE_TCL)

set route_args [list -verbose 1 -droute_end_iter $iterations]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1

set attempt 0
while {$violations > 0} {
  incr attempt
  if {$attempt > $attempts} {
    utl::error FLW 973 "eco_route_repair: $violations violations remain after $attempts attempts"
  }
  if {![llength $nets]} {
    utl::error FLW 974 "eco_route_repair: $violations violations name no signal net to route again"
  }
  set taken 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  puts "eco_route_repair: attempt $attempt takes the wires off $taken of [llength $nets] nets"
  set drc $reports/${output}_drc_$attempt.rpt
  tee -file $reports/${output}_route_$attempt.log \
    [list detailed_route {*}$route_args -output_drc $drc]
  if {![file exists $drc]} {
    utl::error FLW 975 "eco_route_repair: the router wrote no report $drc"
  }
  lassign [report_nets $drc] violations nets
  puts "eco_route_repair: attempt $attempt leaves $violations violations"
}

# Repair antennas on the nets routed again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args -output_drc $reports/${output}_drc_antenna.rpt
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/${output}_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 976 "eco_route_repair: the design has unrouted nets"
}
if {$antenna_rounds} {
  lassign [report_nets $reports/${output}_drc_antenna.rpt] left
  if {$left} {
    utl::error FLW 977 "eco_route_repair: the antenna repair's route left $left violations"
  }
}

# Fill, and check that no cell was added or moved
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {[cell_count] != $cells_before} {
  utl::error FLW 978 "eco_route_repair: [cell_count] cells that are not fill against $cells_before before"
}

# Write the stage, and extract its wires
write_db $results/$output.odb
write_sdc -no_timestamp $results/$output.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$output.def
write_verilog $results/$output.v -remove_cells [find_physical_only_masters]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$output.spef

# Time the repaired route
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$output.spef
}
set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}]
set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
puts [format "eco_route_repair: %s routed with 0 violations and %d antenna nets left in %d attempts; setup SS %.1f ps, hold FF %.1f ps" \
  $output $antenna_nets $attempt $setup $hold]
report_checks -path_delay max -scenes slow -digits 1
report_checks -path_delay min -scenes fast -digits 1
