# Stepping B metal respin

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(ECO_START)
set out_dir $::env(ECO_OUT)
set fault [expr {[info exists ::env(ECO_FAULT)] ? $::env(ECO_FAULT) : ""}]
file mkdir $out_dir
read_db $start
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stage [file rootname [file tail $start]]
puts "respin: start $start"

# Register map
# STATUS is register index 2, and column_short takes its bit 3.
set status_index 2
set status_bit 3
set index_bits 6

proc um {value} {
  format %.1f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc plain {name} {
  string map {\\ ""} $name
}

proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^${pattern}\$" [plain [$inst getName]]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "respin: stepping A has [llength $found] flops matching $pattern"
  }
  return [lindex $found 0]
}

proc state_net {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 915 "respin: [$inst getName] has no QN net"
  }
  return [$pin getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Judge the start database
set routed_nets 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
set routed [expr {$routed_nets > 0.9 * $signal_nets}]
puts "respin: $routed_nets of $signal_nets signal nets have wires"
if {!$routed} {
  puts "respin: $stage is not routed, so only the mapping and its checks run here;\
 routing and the wire check on M1 wait for the routed top"
}

# Stitch the chains as the clock tree step does
# A placed top still has every scan input tied. The chains are stitched in
# this session only, so that the new flop has chains to join.
set tied 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [string match spare_* [$inst getName]] || [$si getNet] eq "NULL"} {
    continue
  }
  set source [driver [$si getNet]]
  if {$source ne "NULL" && [string match TIELO* [[[$source getInst] getMaster] getName]]} {
    incr tied
  }
}
if {$tied} {
  puts "respin: $tied scan inputs are still tied, stitching the chains in this session"
  source flow/common/chains.tcl
}

# Record stepping A
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "respin: [dict size $cells_before] cells in stepping A"

# Collect the clock network
# Every net from the clk and reg_clk ports through buffers, inverters and
# clock gates must keep its connections.
proc clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach port {clk reg_clk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        set output [output_net [$iterm getInst]]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $nets
}
set clocks_before [clock_nets]
puts "respin: [dict size $clocks_before] clock nets recorded"

# Read the cell functions
# Liberty functions become Tcl expressions over truth tables held as
# integers, one bit a minterm of the leaf nets.
proc cell_function {master} {
  global functions
  if {[info exists functions($master)]} {
    return $functions($master)
  }
  set result {}
  set cell [sta::find_liberty_cell $master]
  if {$cell ne "" && $cell ne "NULL"} {
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      set text [$port function]
      if {$text eq "" || [string match *IQ* $text]} {
        continue
      }
      regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$in(&)} text
      set text [string map {! ~ * & + |} $text]
      lappend result [$port bus_name] $text
    }
  }
  set functions($master) $result
  return $result
}

proc set_leaves {nets} {
  global leaf table mask
  array unset leaf
  array unset table
  set count [llength $nets]
  set mask [expr {(1 << (1 << $count)) - 1}]
  for {set i 0} {$i < $count} {incr i} {
    set size [expr {2 << $i}]
    set bits [expr {((1 << (1 << $i)) - 1) << (1 << $i)}]
    while {$size < (1 << $count)} {
      set bits [expr {$bits | ($bits << $size)}]
      set size [expr {2 * $size}]
    }
    set leaf([[lindex $nets $i] getId]) $bits
  }
}

proc truth {net {depth 0}} {
  global leaf table mask
  set id [$net getId]
  if {[info exists leaf($id)]} {
    return $leaf($id)
  }
  if {[info exists table($id)]} {
    return $table($id)
  }
  set table($id) ""
  set source [driver $net]
  if {$source eq "NULL" || $depth > 12} {
    return ""
  }
  set inst [$source getInst]
  set function [cell_function [[$inst getMaster] getName]]
  set pin [[$source getMTerm] getName]
  if {![dict exists $function $pin]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      return ""
    }
    set value [truth [$iterm getNet] [expr {$depth + 1}]]
    if {$value eq ""} {
      return ""
    }
    set in([[$iterm getMTerm] getName]) $value
  }
  set table($id) [expr "([dict get $function $pin]) & \$mask"]
  return $table($id)
}

proc popcount {value} {
  string length [string map {0 ""} [format %llb $value]]
}

# Find the nets that the leaves reach
proc reached {leaves levels} {
  global table
  set known $leaves
  set frontier $leaves
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set output [output_net [$iterm getInst]]
        if {$output ne "NULL" && $output ni $known && [truth $output] ne ""} {
          lappend known $output
          lappend next $output
        }
      }
    }
    set frontier $next
  }
  return $known
}

# Cover a product term with existing nets
# Each chosen net is true wherever the target is, and together they are false
# everywhere else. A net may serve in either polarity. Ties go to the net
# that needs no inversion, then to the one whose driver is nearest the anchor.
proc better {key best} {
  if {$best eq ""} {
    return 1
  }
  foreach a $key b $best {
    if {$a != $b} {
      return [expr {$a > $b}]
    }
  }
  return 0
}

proc cover {target candidates anchor label} {
  global mask
  set outside [expr {$mask & ~$target}]
  set chosen {}
  while {$outside != 0} {
    set best {}
    set best_key {}
    foreach net $candidates {
      set value [truth $net]
      foreach polarity {pos neg} {
        set function [expr {$polarity eq "pos" ? $value : $mask & ~$value}]
        if {($target & ~$function & $mask) != 0} {
          continue
        }
        set gain [popcount [expr {$outside & ~$function & $mask}]]
        if {$gain == 0} {
          continue
        }
        set source [driver $net]
        set far [expr {$source eq "NULL" ? 0 : [distance [pin_xy $source] $anchor]}]
        set key [list $gain [expr {$polarity eq "pos"}] [expr {-$far}]]
        if {[better $key $best_key]} {
          set best [list $net $polarity $function]
          set best_key $key
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 902 "respin: no net of stepping A helps to form $label"
    }
    lassign $best net polarity function
    lappend chosen [list $net $polarity]
    set outside [expr {$outside & $function}]
  }
  puts "respin: $label from [join [lmap item $chosen {format %s%s [expr {[lindex $item 1] eq "neg" ? "~" : ""}] [[lindex $item 0] getName]}] {, }]"
  return $chosen
}

# Plan two-input gates for a product
# Positive inputs meet in pairs in NAND2 and negative ones in NOR2, so that
# the tree alternates, and the last gate gives the polarity asked for.
proc gate {kind inputs label} {
  global plan net_count
  incr net_count
  set output [odb::dbNet_create [ord::get_db_block] eco_b_${label}_$net_count]
  lappend plan [list $kind $inputs $output]
  return $output
}

proc reduce {nets polarity want label} {
  if {[llength $nets] == 1} {
    return [expr {$polarity eq $want ? [lindex $nets 0] : [gate INV $nets $label]}]
  }
  if {[llength $nets] == 2} {
    if {$polarity eq "pos"} {
      set kind [expr {$want eq "pos" ? "AND2" : "NAND2"}]
    } else {
      set kind [expr {$want eq "neg" ? "OR2" : "NOR2"}]
    }
    return [gate $kind $nets $label]
  }
  if {[llength $nets] % 2} {
    set first [gate [expr {$polarity eq "pos" ? "AND2" : "OR2"}] [lrange $nets 0 1] $label]
    set nets [linsert [lrange $nets 2 end] 0 $first]
  }
  set next {}
  foreach {a b} $nets {
    lappend next [gate [expr {$polarity eq "pos" ? "NAND2" : "NOR2"}] [list $a $b] $label]
  }
  reduce $next [expr {$polarity eq "pos" ? "neg" : "pos"}] $want $label
}

proc conjoin {items want label} {
  set positive [lmap item $items {expr {[lindex $item 1] eq "pos" ? [lindex $item 0] : [continue]}}]
  set negative [lmap item $items {expr {[lindex $item 1] eq "neg" ? [lindex $item 0] : [continue]}}]
  if {![llength $negative]} {
    return [reduce $positive pos $want $label]
  }
  if {![llength $positive]} {
    return [reduce $negative neg $want $label]
  }
  if {[llength $positive] == 1 && [llength $negative] == 1} {
    set inverted [gate INV $negative $label]
    return [gate [expr {$want eq "pos" ? "AND2" : "NAND2"}] [list [lindex $positive 0] $inverted] $label]
  }
  if {[llength $positive] == 1} {
    set rest [reduce $negative neg pos $label]
    return [gate [expr {$want eq "pos" ? "AND2" : "NAND2"}] [list [lindex $positive 0] $rest] $label]
  }
  set product [reduce $positive pos neg $label]
  set rest [expr {[llength $negative] == 1 ? [lindex $negative 0] : [reduce $negative neg neg $label]}]
  gate [expr {$want eq "pos" ? "NOR2" : "OR2"}] [list $product $rest] $label
}

# Find stepping A's registers
set lane_enable_flop [register {u_sequencer/lane_clock_enable\$_.*}]
set valid_flop [register {u_input_port/valid_q\$_.*}]
set reset_flop [register {u_core_reset/rst_n_sync\$_.*}]
set pending_flop [register {u_register_file/access_pending\$_.*}]
set write_flop [register {u_register_file/access_write\$_.*}]
set data_flop [register "u_register_file/access_data\\\[$status_bit\\\]\\\$_.*"]
set read_flop [register "u_register_file/read_data\\\[$status_bit\\\]\\\$_.*"]
set index_flops {}
for {set bit 0} {$bit < $index_bits} {incr bit} {
  lappend index_flops [register "u_register_file/access_index\\\[$bit\\\]\\\$_.*"]
}
set short_event [$block findNet column_short_event]
if {$short_event eq "NULL" || [driver $short_event] eq "NULL"} {
  utl::error FLW 903 "respin: stepping A has no driven net column_short_event"
}
set lane_gates {}
for {set lane 0} {$lane < 4} {incr lane} {
  set gate_cell [$block findInst u_lane_gate$lane/u_cell]
  if {$gate_cell eq "NULL" || [$gate_cell findITerm ENA] eq "NULL"} {
    utl::error FLW 904 "respin: stepping A has no clock gate u_lane_gate$lane/u_cell"
  }
  lappend lane_gates $gate_cell
}

# Free spares by kind
# A spare is free while every input is on its group's tie net and its output
# drives nothing. The groups beside the root gates and the valid register
# (spare_groups.tcl) are kept for the gate enable, and the rest of the
# logic takes grid spares.
set group_labels {lane_gate0 lane_gate1 lane_gate2 lane_gate3 split_gate input_valid}
set free {}
set groups {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_} [$inst getName]]} {
    continue
  }
  set in_use 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set in_use 1
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE}
        && ($net eq "NULL" || ![string match spare_*_zero_* [$net getName]])} {
      set in_use 1
    }
  }
  if {$in_use || ![regexp {^(SDFH|NAND2|NOR2|AND2|OR2|INV|BUF)x} [[$inst getMaster] getName] -> kind]} {
    continue
  }
  if {[regexp "^spare_([join $group_labels |])_\[a-z0-9\]+_0\$" [$inst getName] -> label]} {
    dict set groups $label $kind $inst
  } else {
    dict lappend free $kind $inst
  }
}
puts "respin: free spares [join [lmap {kind cells} $free {format "%s %d" $kind [llength $cells]}] {, }]"
puts "respin: free respin groups [join [dict keys $groups] {, }]"

proc group_spare {label kind} {
  global groups
  if {![dict exists $groups $label $kind]} {
    utl::error FLW 919 "respin: stepping A has no free $kind in the spare group $label"
  }
  return [dict get $groups $label $kind]
}

proc take_spare {kind anchor} {
  global free
  if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} {
    utl::error FLW 905 "respin: stepping A has no free spare $kind left"
  }
  set best {}
  set best_distance {}
  foreach inst [dict get $free $kind] {
    lassign [$inst getLocation] x y
    set gap [distance [list $x $y] $anchor]
    if {$best_distance eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  return $best
}

# Track every changed net
set changed {}
set used {}

proc reconnect {iterm net} {
  global changed
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $kept
  }
  dict set changed [$net getName] $net
  $iterm connect $net
}

# Begin the incremental global route
# A placed start is not routed here. Congestion is allowed, because the top
# already overflows in places.
# Each call sets it again, and with the flow's default of 50 congestion
# iterations the end of the incremental route had not come after 15 minutes.
source $::env(FASTROUTE_TCL)
set routing_options {-allow_congestion -congestion_iterations 5}
if {$routed} {
  global_route -start_incremental {*}$routing_options
}

# Open the lane gates on the valid register
# Each lane gate's own group ORs the gate's enable net, which carries
# lane_clock_enable, with valid_q next to its ENA pin. valid_q has only QN,
# so its true value comes from the inverter that stepping A already has
# behind it, and the valid group's AND2, with both inputs on it, drives that
# value along the strip.
set leaves [list [state_net $lane_enable_flop] [state_net $valid_flop]]
set_leaves $leaves
set lane_enable [expr {$mask & ~[truth [lindex $leaves 0]]}]
set stream_valid [expr {$mask & ~[truth [lindex $leaves 1]]}]
set gate_nets {}
foreach gate_cell $lane_gates {
  set gate_net [[$gate_cell findITerm ENA] getNet]
  if {[truth $gate_net] != $lane_enable} {
    utl::error FLW 907 "respin: [$gate_cell getName] ENA on [$gate_net getName] is not lane_clock_enable"
  }
  lappend gate_nets $gate_net
}
set valid_xy [pin_xy [$valid_flop findITerm QN]]
set valid_true {}
foreach net [reached [list [state_net $valid_flop]] 2] {
  set source [driver $net]
  if {[truth $net] == $stream_valid && $source ne "NULL"
      && ($valid_true eq "" || [distance [pin_xy $source] $valid_xy] < [distance [pin_xy [driver $valid_true]] $valid_xy])} {
    set valid_true $net
  }
}
if {$valid_true eq ""} {
  utl::error FLW 920 "respin: stepping A has no net with valid_q's true value"
}
puts "respin: valid_q's true value from [$valid_true getName]"

proc join_spare {inst inputs output} {
  global used
  $inst setDoNotTouch 0
  foreach pin {A B} net $inputs {
    reconnect [$inst findITerm $pin] $net
  }
  reconnect [$inst findITerm Y] $output
  $inst setDoNotTouch 1
  lappend used $inst
}

set enable [odb::dbNet_create $block eco_b_stream_valid]
join_spare [group_spare input_valid AND2] [list $valid_true $valid_true] $enable
foreach gate_cell $lane_gates gate_net $gate_nets label {lane_gate0 lane_gate1 lane_gate2 lane_gate3} {
  set output [odb::dbNet_create $block eco_b_${label}_enable]
  join_spare [group_spare $label OR2] [list $gate_net $enable] $output
  reconnect [$gate_cell findITerm ENA] $output
}

# Set and clear column_short
# The flop holds the bit, QN gives it inverted. It sets on
# column_short_event ahead of a clearing write of 1 to STATUS bit 3, and the
# core reset clears it like column_done.
set leaves [list [state_net $reset_flop] [state_net $pending_flop] [state_net $write_flop] [state_net $data_flop]]
foreach index_flop $index_flops {
  lappend leaves [state_net $index_flop]
}
set_leaves $leaves
set running [expr {$mask & ~[truth [lindex $leaves 0]]}]
set pending [expr {$mask & ~[truth [lindex $leaves 1]]}]
set writing [expr {$mask & ~[truth [lindex $leaves 2]]}]
set data [expr {$mask & ~[truth [lindex $leaves 3]]}]
set status_read $mask
for {set bit 0} {$bit < $index_bits} {incr bit} {
  set index [expr {$mask & ~[truth [lindex $leaves [expr {4 + $bit}]]]}]
  set status_read [expr {$status_read & (($status_index >> $bit) & 1 ? $index : $mask & ~$index)}]
}
set status_read [expr {$status_read & $pending}]
set clearing [expr {$status_read & $writing & $data}]
set reading [expr {$status_read & $running}]

set points [list [pin_xy [$read_flop findITerm D]] [pin_xy [driver $short_event]]]
foreach register_flop [concat [list $pending_flop $write_flop $data_flop] $index_flops] {
  lappend points [pin_xy [$register_flop findITerm QN]]
}
set anchor [centroid $points]
set candidates [reached $leaves 4]
set plan {}
set steps {}
set net_count 0
set clear [conjoin [cover $clearing $candidates $anchor "the clearing write"] pos column_short_clear]
set read_bar [conjoin [cover $reading $candidates $anchor "the STATUS read"] neg column_short_read]
set reset [conjoin [cover $running $candidates $anchor "the core reset"] pos column_short_reset]
set short_bar [odb::dbNet_create $block eco_b_column_short_n]
set kept [gate NOR2 [list $short_bar $clear] column_short_keep]
set next [gate OR2 [list $short_event $kept] column_short_next]
set short_d [gate AND2 [list $reset $next] column_short_d]
set read_term [gate NOR2 [list $read_bar $short_bar] column_short_read]
set read_old [[$read_flop findITerm D] getNet]
set read_d [gate OR2 [list $read_old $read_term] read_data_d]
foreach step $plan {
  lappend steps [list {*}$step $anchor]
}

# Map the gates onto spares
foreach step $steps {
  lassign $step kind inputs output anchor
  set inst [take_spare $kind $anchor]
  $inst setDoNotTouch 0
  foreach pin {A B} net $inputs {
    if {$net ne ""} {
      reconnect [$inst findITerm $pin] $net
    }
  }
  reconnect [$inst findITerm Y] $output
  $inst setDoNotTouch 1
  lappend used $inst
}
# Move the input port's reads of the gate enable
# tready rises on a granted column once the gates' enable is high, so the
# input port's gates that read lane_clock_enable take the same OR of
# lane_clock_enable and valid_q, from the valid group's OR2.
set_leaves [list [state_net $lane_enable_flop] [state_net $valid_flop]]
set ready_pins {}
foreach inst [$block getInsts] {
  if {![string match u_input_port/* [plain [$inst getName]]] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [string match eco_b_* [[$iterm getNet] getName]]} {
      continue
    }
    set value [truth [$iterm getNet]]
    if {$value eq ""} {
      continue
    }
    if {$value == $lane_enable} {
      lappend ready_pins $iterm
    } elseif {$value == ($mask & ~$lane_enable)} {
      utl::error FLW 917 "respin: [$inst getName] reads lane_clock_enable inverted"
    }
  }
}
if {![llength $ready_pins]} {
  utl::error FLW 918 "respin: no input port gate reads lane_clock_enable"
}
set ready_enable [odb::dbNet_create $block eco_b_ready_enable]
join_spare [group_spare input_valid OR2] [list [[lindex $ready_pins 0] getNet] $valid_true] $ready_enable
set ready_old {}
foreach iterm $ready_pins {
  puts "respin: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves to the new gate enable"
  lappend ready_old [$iterm getNet]
  reconnect $iterm $ready_enable
}
reconnect [$read_flop findITerm D] $read_d

# Use the spare flop nearest the register file
set short_flop [take_spare SDFH $anchor]
reconnect [$short_flop findITerm D] $short_d
reconnect [$short_flop findITerm QN] $short_bar
lappend used $short_flop

# Trace a pin back to a port
# The trace passes buffers, inverters and clock gates, and returns the port
# with the cells passed.
proc port_behind {iterm} {
  set net [$iterm getNet]
  set cells {}
  for {set hops 0} {$hops < 30 && $net ne "NULL"} {incr hops} {
    if {[llength [$net getBTerms]]} {
      return [list [[lindex [$net getBTerms] 0] getName] $cells]
    }
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^(BUF|CKBUF|HB|INV|CKINV|ICG)} [[[$source getInst] getMaster] getName]]} {
      break
    }
    lappend cells [[[$source getInst] getMaster] getName]
    set next [[$source getInst] findITerm A]
    if {$next eq "NULL"} {
      set next [[$source getInst] findITerm CLK]
    }
    set net [$next getNet]
  }
  return [list "" $cells]
}

# Check the flop's clock and scan enable
# The flop must already hang on the ungated core clock tree and on scan_en.
lassign [port_behind [$short_flop findITerm CLK]] port cells
if {$port ne "clk" || [lsearch -glob $cells ICG*] >= 0} {
  utl::error FLW 908 "respin: spare flop [$short_flop getName] is not on the ungated clk tree"
}
puts "respin: [$short_flop getName] is on clk through [llength $cells] clock buffers"
lassign [port_behind [$short_flop findITerm SE]] port cells
if {$port ne "scan_en"} {
  utl::error FLW 909 "respin: spare flop [$short_flop getName] SE is not on scan_en"
}

# Walk the scan chains
# A chain runs from scan_in through each flop's SI and QN, past buffers, to
# scan_out. A link is the SI pin or the scan_out port that a flop feeds,
# tagged iterm or bterm.
proc next_links {net} {
  set links {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend links [list bterm $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links [list iterm $iterm]
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend queue [output_net $inst]
      }
    }
  }
  return $links
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [plain [$bterm getName]] -> bit] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set links [next_links [$bterm getNet]]
  set members {}
  while {[llength $links] == 1 && [lindex $links 0 0] eq "iterm"} {
    set link [lindex $links 0 1]
    set inst [$link getInst]
    lappend members [list $inst $link]
    set links [next_links [state_net $inst]]
  }
  if {[llength $members] && [llength $links] == 1} {
    dict set chains $bit [list $members [lindex $links 0]]
  }
}
puts "respin: [dict size $chains] scan chains traced at the top"

# Join the nearest chain on clk
# The flop goes in after the nearest chain flop on a chain clocked from clk,
# ahead of the link that flop fed.
set flop_xy [pin_xy [$short_flop findITerm SI]]
set best {}
dict for {bit chain} $chains {
  lassign $chain members tail
  if {[lindex [port_behind [[lindex $members 0 0] findITerm CLK]] 0] ne "clk"} {
    continue
  }
  for {set i 0} {$i < [llength $members]} {incr i} {
    set member [lindex $members $i 0]
    set gap [distance [pin_xy [$member findITerm QN]] $flop_xy]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set link [expr {$i + 1 < [llength $members] ? [list iterm [lindex $members [expr {$i + 1}] 1]] : $tail}]
      set best [list $gap $bit $member $link]
    }
  }
}
if {$best eq ""} {
  utl::error FLW 911 "respin: no scan chain on clk found"
}
lassign $best gap bit previous link
lassign $link kind pin
set link_net [$pin getNet]
dict set changed [$link_net getName] $link_net
if {$kind eq "bterm"} {
  $pin disconnect
  $pin connect $short_bar
  set link_name [$pin getName]
} else {
  reconnect $pin $short_bar
  set link_name "[[$pin getInst] getName]/SI"
}
reconnect [$short_flop findITerm SI] $link_net
puts "respin: [$short_flop getName] joins the chain of scan_in\[$bit\] after [$previous getName] ([um $gap] um), ahead of $link_name"

# Take the stepping A wiring off the changed nets
# Tie nets of the spares are among them, because their spare inputs left.
set rewired 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
if {$routed} {
  global_route -end_incremental {*}$routing_options
}
puts "respin: [dict size $changed] nets changed, $rewired of them had wires"

# Route the changed nets in detail
# Every net that the respin did not change is held for the route: its wire's
# paths take the type FIXED, which the router routes around and writes back
# as it was, and take their own types again after it. Routed with those nets
# open, the respin of top-35 moved 40 of them, clock nets among them, and put
# 43 new V1 vias with their M1 landings on stepping A's nets, against the
# freeze below V1. Each held net's raw wire stream, path types aside, is
# compared with its stepping A stream after each step, so that a net that
# the router moved, or that the rewrite changed, fails the respin.
source [file join [file dirname [info script]] wire_type.tcl]
proc wire_shape {net} {
  zlib crc32 [wire_raw [$net getWire]]
}

set rerouted {}
set unrestored 0
if {$routed} {
  set wires_before {}
  foreach net [$block getNets] {
    dict set wires_before [$net getName] [wire_shape $net]
  }
  set held {}
  set rewritten 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    dict set held [$net getName] [list $net [wire_path_types [$net getWire]]]
    wire_retype $net FIXED
    if {[wire_shape $net] ne [dict get $wires_before [$net getName]]
        || [lsort -unique [wire_path_types [$net getWire]]] ne "FIXED"} {
      incr rewritten
    }
  }
  if {$rewritten} {
    utl::error FLW 917 "respin: $rewritten held nets' wires changed when written as FIXED"
  }
  puts "respin: [dict size $held] nets held as FIXED for the detailed route, each wire's raw stream unchanged"
  detailed_route -output_drc $out_dir/respin_drc.rpt -verbose 1
  dict for {name item} $held {
    lassign $item net types
    if {[$net getWire] ne "NULL" && [llength [wire_path_types [$net getWire]]] == [llength $types]} {
      wire_retype $net $types
    }
  }
  set restored 0
  dict for {name item} $held {
    lassign $item net types
    if {[$net getWire] ne "NULL" && [wire_path_types [$net getWire]] eq $types} {
      incr restored
    }
  }
  puts "respin: $restored of [dict size $held] held nets back to their own path types"
  set unrestored [expr {[dict size $held] - $restored}]
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $changed $name] && [dict exists $wires_before $name]
        && [dict get $wires_before $name] ne [wire_shape $net]} {
      dict set rerouted $name $net
    }
  }
  set violations 0
  if {[file exists $out_dir/respin_drc.rpt]} {
    set handle [open $out_dir/respin_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
  }
  puts "respin: detailed route done, [dict size $rerouted] other nets rerouted, $violations violations left"
} else {
  puts "respin: NOT RUN detailed route, because $stage is not routed"
}

# Report the spares used
# A spare's distance to a net of stepping A is measured to that net's own
# pins, and to a new net's other pins.
puts "respin: spares used"
puts [format "  %-26s %-20s %-5s %-32s %s" spare cell pin net "um to the nearest pin"]
set farthest 0
foreach inst $used {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set here [pin_xy $iterm]
    set nearest {}
    set existing [expr {![string match eco_b_* [$net getName]]}]
    foreach other [$net getITerms] {
      if {$other ne $iterm && !($existing && [$other getInst] in $used)} {
        set gap [distance $here [pin_xy $other]]
        set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      set gap [distance $here [list $x $y]]
      set nearest [expr {$nearest eq "" ? $gap : min($nearest, $gap)}]
    }
    set shown [expr {$nearest eq "" ? "-" : [um $nearest]}]
    if {$nearest ne "" && [[$iterm getMTerm] getName] ni {CLK SE}} {
      set farthest [expr {max($farthest, $nearest)}]
    }
    puts [format "  %-26s %-20s %-5s %-32s %s" [$inst getName] [[$inst getMaster] getName] \
      [[$iterm getMTerm] getName] [$net getName] $shown]
  }
}
puts "respin: [llength $used] spares, farthest join [um $farthest] um"

# Report the changed nets
puts "respin: changed nets"
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  puts [format "  %-40s %3d pins" $name [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]]
}
puts "respin: [dict size $rerouted] other nets rerouted[join [lmap name [lsort [dict keys $rerouted]] {format "\n  %s" $name}] {}]"

# Print the frozen exceptions
# Sign-off's [frozen] check names each net whose M1 shapes or V1 vias
# changed, so signoff/fft_engine_b.toml lists the changed nets. Rerouted
# nets are left out, because stepping B must not move them.
puts "respin: frozen except = \[[join [lmap name [lsort [dict keys $changed]] {format {"%s"} $name}] {, }]\]"

# Plant a fault for the checks
switch -- $fault {
  "" {}
  moved {
    set inst [lindex $used 0]
    $inst setPlacementStatus PLACED
    $inst setLocation {*}[lmap value [$inst getLocation] {expr {$value + 54}}]
    puts "respin: fault moved, [$inst getName] shifted by one site"
  }
  resized {
    set inst [lindex $used 0]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster NAND2x1p5_ASAP7_75t_L]
    puts "respin: fault resized, [$inst getName] swapped to NAND2x1p5"
  }
  ready {
    reconnect [lindex $ready_pins 0] [lindex $ready_old 0]
    puts "respin: fault ready, [[[lindex $ready_pins 0] getInst] getName] back on lane_clock_enable"
  }
  m1 {
    set net [dict get $changed [$enable getName]]
    set wire [$net getWire]
    set encoder [odb::dbWireEncoder]
    if {$wire eq "NULL"} {
      $encoder begin [odb::dbWire_create $net]
    } else {
      $encoder append $wire
    }
    lassign [pin_xy [driver $net]] x y
    $encoder newPath [$tech findLayer M1] ROUTED
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + 2000}] $y
    $encoder end
    puts "respin: fault m1, a 2 um M1 wire added to [$net getName]"
  }
  default {
    utl::error FLW 913 "respin: unknown fault $fault"
  }
}

set failures 0
# Check that the route held stepping A's other nets
if {$unrestored} {
  incr failures
  puts "respin: FAIL $unrestored held nets did not take their own path types again"
}
if {[dict size $rerouted]} {
  incr failures
  puts "respin: FAIL [dict size $rerouted] nets that the respin did not change have other wires than in stepping A"
} elseif {$routed} {
  puts "respin: PASS every net that the respin did not change has its stepping A wire"
}
# Check the new logic
# The new enables and next states are computed from the cells as connected
# now, over the registers and nets that they read.
set leaves [list [state_net $lane_enable_flop] [state_net $valid_flop]]
set_leaves $leaves
set lane_enable [expr {$mask & ~[truth [lindex $leaves 0]]}]
set stream_valid [expr {$mask & ~[truth [lindex $leaves 1]]}]
set wrong 0
foreach gate_cell $lane_gates {
  if {[truth [[$gate_cell findITerm ENA] getNet]] != ($lane_enable | $stream_valid)} {
    incr wrong
    puts "respin: FAIL [$gate_cell getName] ENA is not lane_clock_enable | valid_q"
  }
}
foreach iterm $ready_pins {
  if {[truth [$iterm getNet]] != ($lane_enable | $stream_valid)} {
    incr wrong
    puts "respin: FAIL [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on lane_clock_enable | valid_q"
  }
}
set leaves [list [state_net $reset_flop] [state_net $pending_flop] [state_net $write_flop] [state_net $data_flop]]
foreach index_flop $index_flops {
  lappend leaves [state_net $index_flop]
}
lappend leaves $short_event $short_bar $read_old
set_leaves $leaves
set value {}
foreach net $leaves {
  lappend value [truth $net]
}
lassign $value running pending writing data
set status_read [expr {$mask & ~$pending}]
for {set bit 0} {$bit < $index_bits} {incr bit} {
  set index [lindex $value [expr {4 + $bit}]]
  set status_read [expr {$status_read & (($status_index >> $bit) & 1 ? $mask & ~$index : $index)}]
}
lassign [lrange $value end-2 end] event short old
set short [expr {$mask & ~$short}]
set clearing [expr {$status_read & ~$writing & ~$data & $mask}]
set expected [expr {~$running & ($event | ($short & ~$clearing)) & $mask}]
if {[truth [[$short_flop findITerm D] getNet]] != $expected} {
  incr wrong
  puts "respin: FAIL the column_short flop's D is not the sticky bit's next state"
}
set expected [expr {$old | (~$running & $status_read & $short & $mask)}]
if {[truth [[$read_flop findITerm D] getNet]] != $expected} {
  incr wrong
  puts "respin: FAIL read_data\[$status_bit\] D does not add column_short to the STATUS read"
}
if {$wrong} {
  incr failures
} else {
  puts "respin: PASS lane gate enables, column_short next state and STATUS read as the patch gives them"
}

# Time the new paths
# Routed nets are estimated from the global route. A placed start has ideal
# clocks, so its figures leave out the insertion delay at valid_q
# (scripts/respin_timing.py allows for it).
read_sdc [expr {[file exists [file rootname $start].sdc] ? "[file rootname $start].sdc" : $::env(SDC_FILE)}]
if {$routed || [string match 4_* $stage] || [string match 5_* $stage]} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics [expr {$routed ? "-global_routing" : "-placement"}]
foreach {what pins} [list \
    "lane gate enables" [lmap gate_cell $lane_gates {get_pins [$gate_cell getName]/ENA}] \
    "column_short D" [get_pins [$short_flop getName]/D] \
    "read_data\[$status_bit\] D" [get_pins [$read_flop getName]/D]] {
  puts "respin: setup at the slow corner into $what"
  report_checks -to $pins -path_delay max -corner slow -format end -digits 1
}
puts "respin: setup at the slow corner from column_short"
report_checks -from [get_pins [$short_flop getName]/CLK] -path_delay max -corner slow -format end -digits 1

# Check the cells
set cells_after {}
foreach inst [$block getInsts] {
  dict set cells_after [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set added [lmap name [dict keys $cells_after] {expr {[dict exists $cells_before $name] ? [continue] : $name}}]
set removed [lmap name [dict keys $cells_before] {expr {[dict exists $cells_after $name] ? [continue] : $name}}]
set moved {}
set resized {}
dict for {name before} $cells_before {
  if {![dict exists $cells_after $name]} {
    continue
  }
  set after [dict get $cells_after $name]
  if {[lindex $before 0] ne [lindex $after 0]} {
    lappend resized $name
  }
  if {[lrange $before 1 end] ne [lrange $after 1 end]} {
    lappend moved $name
  }
}
foreach {what names} [list added $added removed $removed moved $moved resized $resized] {
  if {[llength $names]} {
    incr failures
    puts "respin: FAIL [llength $names] cells $what: [lrange $names 0 9]"
  }
}
if {![llength [concat $added $removed $moved $resized]]} {
  puts "respin: PASS no cell added, removed, moved or resized ([dict size $cells_after] cells)"
}

# Check the clock tree
set clocks_after [clock_nets]
if {$clocks_after ne $clocks_before} {
  incr failures
  puts "respin: FAIL the clock network changed"
} else {
  puts "respin: PASS clock network unchanged ([dict size $clocks_after] nets)"
}

# Check the layers of the changed nets
# Every changed or rerouted net is read from its wires. A V1 via onto a cell
# pin is allowed, a wire or patch on M1 is not. Guides say nothing here,
# because the global router puts one on M1 over every pin.
set m1 [$tech findLayer M1]
set touching {}
set vias 0
set wired 0
dict for {name net} [dict merge $changed $rerouted] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_TECH_VIA} {
      set last [$decoder getPoint]
      incr vias [expr {[[$decoder getTechVia] getBottomLayer] eq $m1}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set last [$decoder getPoint]
      incr vias [expr {[[$decoder getVia] getBottomLayer] eq $m1}]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      if {[$decoder getLayer] eq $m1 && $last ne "" && $last ne $point} {
        lappend touching $name
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_RECT && [$decoder getLayer] eq $m1} {
      lappend touching $name
    } elseif {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    }
  }
}
set touching [lsort -unique $touching]
if {[llength $touching]} {
  incr failures
  puts "respin: FAIL [llength $touching] changed nets on M1: [lrange $touching 0 9]"
} elseif {$routed} {
  puts "respin: PASS no changed net on M1 ($wired nets with wires, $vias V1 vias onto pins)"
} else {
  puts "respin: NOT RUN wire check on M1, because $stage is not routed"
}

# Write stepping B
# A placed start is written for inspection, but the respin is not complete.
if {$failures} {
  utl::error FLW 914 "respin: $failures checks failed, nothing written"
}
write_db $out_dir/${stage}_b.odb
write_verilog $out_dir/${stage}_b.v
puts "respin: wrote $out_dir/${stage}_b.odb"

# Write the DEF where the GDS step streams it
# flow/common/eco_gds.mk reads 7_eco.def in the respin's own results folder,
# because the KLayout technology file finds its LEFs relative to the DEF.
write_def $::env(RESULTS_DIR)/7_eco.def
if {!$routed} {
  utl::error FLW 916 "respin: INCOMPLETE, $stage is not routed, so detailed routing and the M1 wire check did not run"
}
puts "respin: stepping B done"
