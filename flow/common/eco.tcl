# ECO on a routed partition

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Stages read and written
# A round reads ECO_INPUT (the routed 6_final unless named) and writes
# ECO_OUTPUT (7_eco unless named), so that a second round can start from the
# first one's routed and extracted result.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_final"}]
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "7_eco"}]
if {$input eq $output} {
  utl::error FLW 953 "eco: the round would overwrite its input $input"
}
foreach extension {odb sdc def v spef gds} {
  file delete $results/$output.$extension
}
read_db $results/$input.odb
set block [ord::get_db_block]
set design [$block getName]
set started [clock seconds]
puts "eco: $design from $results/$input.odb to $output"

# Margins
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set swap_margin $::env(ECO_SWAP_MARGIN)
set slvt_target $::env(ECO_SLVT_TARGET)

# Read the extracted parasitics of the final stage
# The kit has one set of extraction rules, so both corners read the same file.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$input.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc picoseconds {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc violations {corner check} {
  sta::redirect_string_begin
  report_check_types -$check -violators -scenes $corner
  regexp -all {VIOLATED} [sta::redirect_string_end]
}

proc counted {master} {
  expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
    && ![regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)} [$master getName]]}
}

proc slvt_count {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[counted $master]} {
      incr total
      if {[string match *_75t_SL [$master getName]]} {
        incr slvt
      }
    }
  }
  list $slvt $total
}

proc report_state {label} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  lassign [slvt_count] slvt total
  set area 0.0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isFiller]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    }
  }
  puts [format "eco: %-8s setup SS %s ps (TNS %s ps), hold SS %s ps, hold FF %s ps" $label \
    [picoseconds [sta::worst_slack_scene $slow max]] [picoseconds [sta::total_negative_slack_scene_cmd $slow max]] \
    [picoseconds [sta::worst_slack_scene $slow min]] [picoseconds [sta::worst_slack_scene $fast min]]]
  puts [format "eco: %-8s slew over SS %d FF %d, capacitance over SS %d FF %d" $label \
    [violations slow max_slew] [violations fast max_slew] [violations slow max_capacitance] [violations fast max_capacitance]]
  puts [format "eco: %-8s SLVT %d of %d cells (%.2f%%), standard-cell area %.1f um2" $label \
    $slvt $total [expr {100.0 * $slvt / $total}] $area]
}

report_state start

# Footprint of a master
# A cell that takes a master of the same footprint keeps every pin where it
# was, so it need not move. The kit's Vt flavours of a cell differ only in
# their implant layers.
proc footprint {master} {
  global footprints
  if {![info exists footprints($master)]} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend shapes [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set footprints($master) [zlib crc32 $shapes]
  }
  return $footprints($master)
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

# Swap SLVT cells to LVT by slack
# The swap runs first, while every net has its extracted parasitics. A cell
# of a batch whose slack fell under the swap margin goes back to SLVT. The
# delays are computed afresh after each set of swaps, because the
# incremental update read up to -687.5 ps after a batch that the next full
# update read at +10.2 ps. The clock tree's own loads keep their flavour,
# because their input capacitance sets its balance.
proc output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc flavour {inst vt} {
  set name [regsub {_75t_S?L$|_75t_R$} [[$inst getMaster] getName] _75t_$vt]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 950 "eco: no master $name for [$inst getName]"
  }
  $inst swapMaster $master
}

set swapped 0
for {set batch 1} {$batch <= 20} {incr batch} {
  lassign [slvt_count] slvt total
  set needed [expr {$slvt - int(floor($slvt_target / 100.0 * $total))}]
  if {$needed <= 0} {
    break
  }
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[counted $master] && [string match *_75t_SL [$master getName]] && ![$inst isDoNotTouch] && ![on_clock $inst]} {
      set slack [output_slack $inst]
      if {$slack >= $swap_margin + $setup_margin} {
        lappend candidates [list $inst $slack]
      }
    }
  }
  if {![llength $candidates]} {
    puts "eco: batch $batch finds no SLVT cell with [expr {$swap_margin + $setup_margin}] ps of setup slack"
    break
  }
  set chosen [lrange [lsort -real -decreasing -index 1 $candidates] 0 [expr {$needed + $needed / 4 + 50}]]
  foreach item $chosen {
    flavour [lindex $item 0] L
  }
  sta::delays_invalid
  set late {}
  foreach item $chosen {
    if {[output_slack [lindex $item 0]] < $swap_margin} {
      lappend late $item
    }
  }

  # Put back the late cells in halves, least slack first
  # Cells of one path share its loss, so half of them back often lifts the
  # path over the margin and lets the other half stay.
  set returned 0
  for {set round 1} {[llength $late] && $round <= 4} {incr round} {
    set late [lsort -real -increasing -index 1 $late]
    set count [expr {$round == 4 ? [llength $late] : max(1, [llength $late] / 2)}]
    foreach item [lrange $late 0 [expr {$count - 1}]] {
      flavour [lindex $item 0] SL
    }
    incr returned $count
    sta::delays_invalid
    set still {}
    foreach item [lrange $late $count end] {
      if {[output_slack [lindex $item 0]] < $swap_margin} {
        lappend still $item
      }
    }
    set late $still
  }
  set kept [expr {[llength $chosen] - $returned}]
  incr swapped $kept
  puts "eco: batch $batch swaps [llength $chosen] of [llength $candidates] candidates to LVT and puts $returned back"
  if {$kept == 0} {
    break
  }
}
puts "eco: $swapped cells swapped from SLVT to LVT"
report_state swap

# Remove the fill
remove_fillers

# Record the routed state
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_signature $net]
  }
}

# Begin the incremental global route
source $::env(FASTROUTE_TCL)
global_route -start_incremental -allow_congestion

# Change the clock network where a level asks for it
if {[info exists ::env(ECO_CLOCK_TCL)] && $::env(ECO_CLOCK_TCL) ne ""} {
  source $::env(ECO_CLOCK_TCL)
  report_state clock
}

# Run a repair, and run it again where the resizer stops on a global route
# On the split's routed database the resizer stopped with RSZ-0074 when it
# built a buffered tree from the incremental global route of a net whose
# route reached only some of its loads. Keeping the net, or moving its
# cells, did not help. What the repair changed before it stopped is kept,
# and it runs again while each run gains slack (hold at FF for the hold
# repair, setup at SS for the others).
proc repair_step {label arguments} {
  global reports output
  if {$label eq "hold"} {
    set scene [sta::find_scene fast]
    set check min
  } else {
    set scene [sta::find_scene slow]
    set check max
  }
  for {set attempt 1} {$attempt <= 5} {incr attempt} {
    set log $reports/${output}_${label}_$attempt.log
    set before [sta::worst_slack_scene $scene $check]
    if {![catch {tee -file $log $arguments} message]} {
      return
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp {RSZ-0074\] [^\n]* net '([^']+)'} $text -> net]} {
      error $message
    }
    set after [sta::worst_slack_scene $scene $check]
    puts [format "eco: %s stopped with RSZ-0074 on net %s at %s ps (attempt %d)" \
      $label $net [picoseconds $after] $attempt]
    if {$after <= $before} {
      puts "eco: $label gained nothing on attempt $attempt and ends there"
      return
    }
  }
}

# Repair slew and capacitance
repair_step design [list repair_design -slew_margin 10 -cap_margin 10 -verbose]
report_state design

# Repair setup
# A level may hold the repair to some of its moves (ECO_SETUP_OPTIONS).
set setup_options [expr {[info exists ::env(ECO_SETUP_OPTIONS)] ? $::env(ECO_SETUP_OPTIONS) : ""}]
repair_step setup [list repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose {*}$setup_options]
report_state setup

# Repair hold
repair_step hold [list repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100 -verbose]
report_state hold

# Legalize the new and resized cells
# Every cell that kept its place and footprint is locked, so that only the
# new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [footprint [$inst getMaster]] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Count the changed nets
# A net changed where a pin joined or left it, or where a cell on it moved or
# took another footprint.
set changed 0
set changed_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_signature $net])} {
    incr changed
    lappend changed_nets $net
  }
}
puts "eco: [llength [$block getInsts]] cells against [dict size $cells_before] before,\
 [llength $locked] kept in place, $changed nets changed"

# Take the wires off the signal nets
# Routed around the old wires, the split stopped twice with DRT-1231 at a
# flop that the ECO never touched and kept 169 violations. From the guides,
# which the database keeps for every net, the flow's own route finished
# clean, and it takes a partition's router no longer. ECO_REROUTE = changed
# keeps the wires of every net that the ECO left alone, the clock tree's
# among them, so that the routed tree keeps the arrivals that were timed.
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute eq "all"} {
  set rerouted [$block getNets]
} elseif {$reroute eq "changed"} {
  set rerouted $changed_nets
} else {
  utl::error FLW 952 "eco: ECO_REROUTE is $reroute, not all or changed"
}
set destroyed 0
foreach net $rerouted {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires taken off $destroyed nets ($reroute)"

# Route the changed nets globally
global_route -end_incremental -allow_congestion

# Route in detail with the flow's settings
set route_args [list -output_drc $reports/${output}_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1

# Retry a route that stops on a pin without access
# The router can stop with DRT-1231 on a net that the ECO never touched.
# Routing again with that net's wire off lets it reach the pin.
proc route {arguments} {
  global reports output
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    set log $reports/${output}_route_$attempt.log
    if {![catch {tee -file $log [list detailed_route {*}$arguments]} message]} {
      return
    }
    set handle [open $log]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {![llength $pins]} {
      error $message
    }
    foreach {line pin} $pins {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL" || [$inst findITerm $term_name] eq "NULL" || [[$inst findITerm $term_name] getNet] eq "NULL"} {
        error $message
      }
      set net [[$inst findITerm $term_name] getNet]
      puts "eco: detailed route stopped at $inst_name/$term_name, taking the wire off [$net getName]"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "eco: detailed route stopped three times on pins without access"
}
route $route_args

# Repair antennas
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  route $route_args
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $reports/${output}_antennas.log]
if {![design_is_routed]} {
  utl::error FLW 951 "eco: the design has unrouted nets"
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the stage
write_db $results/$output.odb
write_sdc -no_timestamp $results/$output.sdc
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $results/$output.def
write_verilog $results/$output.v -remove_cells [find_physical_only_masters]

# Extract and time the routed stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/$output.spef
file delete $design.totCap
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $results/$output.spef
}
report_state routed

set violations 0
if {[file exists $reports/${output}_drc.rpt]} {
  set handle [open $reports/${output}_drc.rpt]
  set violations [regexp -all {violation type} [read $handle]]
  close $handle
}
puts "eco: routed with $violations DRC violations and $antenna_nets antenna nets left, $antenna_rounds antenna rounds"
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -violators
puts "eco: $design done in [expr {([clock seconds] - $started) / 60}] minutes"
