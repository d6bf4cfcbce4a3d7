# Flat threshold round of the top: apply the swaps to the routed database

# Reads the swaps that flow/fft_engine/eco_flat_select.tcl chose and kept
# (ECO_FLAT_SWAPS), gives each listed top cell its new master, and writes
# the stage. A swap keeps the cell's footprint and pins, which this script
# checks, so no cell and no wire moves. It stops on a listed cell that is
# missing or has another master, and on an SLVT share over ECO_VT_SLVT_MAX.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
if {$input eq $output} {
  utl::error FLW 970 "eco_flat_apply: the round would overwrite its input $input"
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

# Worst setup slack at SS and hold slack at FF in the top's own view, in ps
proc flat_apply_slacks {} {
  list [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
}

# Standard cells and those in SLVT, counted as the top's threshold round does
proc flat_apply_share {} {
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

# The names of a master's pins with their directions
proc flat_apply_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [list [$mterm getName] [$mterm getIoType]]
  }
  lsort $pins
}

lassign [flat_apply_slacks] setup hold
puts [format "eco_flat_apply: from %s, top view setup SS %.1f ps, hold FF %.1f ps" $input $setup $hold]
set swaps_file $::env(ECO_FLAT_SWAPS)
if {![file readable $swaps_file]} {
  utl::error FLW 971 "eco_flat_apply: missing $swaps_file"
}
set source [open $swaps_file]
set lines [split [read $source] "\n"]
close $source
set swapped 0
foreach line $lines {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {[llength $line] != 3} {
    utl::error FLW 972 "eco_flat_apply: unparsed line in $swaps_file: $line"
  }
  lassign $line name from to
  # The database keeps a bus bit's brackets escaped where the netlist did
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 973 "eco_flat_apply: no instance $name in $input"
  }
  set old [$inst getMaster]
  if {[$old getName] ne $from} {
    utl::error FLW 974 "eco_flat_apply: $name is a [$old getName] in $input, not a $from"
  }
  set new [[ord::get_db] findMaster $to]
  if {$new eq "NULL"} {
    utl::error FLW 975 "eco_flat_apply: no master $to"
  }
  if {[$new getWidth] != [$old getWidth] || [$new getHeight] != [$old getHeight]
      || [flat_apply_pins $new] ne [flat_apply_pins $old]} {
    utl::error FLW 976 "eco_flat_apply: $to does not have the footprint and pins of $from"
  }
  $inst swapMaster $new
  incr swapped
  puts "eco_flat_apply: $name $from to $to"
}
sta::delays_invalid

lassign [flat_apply_share] slvt cells
set share [expr {100.0 * $slvt / $cells}]
if {$share > $::env(ECO_VT_SLVT_MAX)} {
  utl::error FLW 977 [format "eco_flat_apply: SLVT share %.2f%% over %s%%" $share $::env(ECO_VT_SLVT_MAX)]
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
lassign [flat_apply_slacks] setup hold
puts [format "eco_flat_apply: %d cells swapped; %s top view setup SS %.1f ps, hold FF %.1f ps, SLVT %d of %d cells (%.2f%%)" \
  $swapped $output $setup $hold $slvt $cells $share]
