# Probe: signal wires too near the clock trunks on a routed top
#
# Not part of make or CI. Run it on a routed top database:
#   openroad -no_init -threads 1 -exit with a script that does
#   read_db build/fft_engine/results/asap7/fft_engine/base/7_eco.odb,
#   sources this file, calls trunk_rule_spacing and then trunks_too_near.
#
# Until top-37 the clock tree stage gave the trunks the rule clock_trunk
# (clock_routes.tcl) on M5 to M7 at three times the layer's minimum width,
# 0.072 um on M5 and 0.096 um on M6 and M7, at twice the layer's minimum
# spacing, 0.048 um on M5 and 0.064 um on M6 and M7. The technology LEF's
# spacing table asks 0.072 um beside a wire wider than 0.025 um on these
# layers. The router's own report does not show the difference.
#
# On top-37's 7_eco (a first form that returned the nets) and on its
# 7_eco_2 (this form, inside the route repair stage) it names the same two
# wires as sign-off's routing check: net35328 0.048 um from lane_clk[0]
# and u_crossbar/net34351 0.048 um from lane_clk[2], both on M5 (48 s).
#
# Two repairs built on it in the ECO's route repair stage did not clear
# them, and neither is in the flow:
# - taking the wires off the two signal nets, with the rule's spacing
#   raised to the table's: the router put both back 0.048 um from the
#   trunks in each of three attempts (41 minutes, the stage stopped with
#   FLW-0973);
# - taking the wires off the two trunks instead: the first attempt's route
#   had not ended after 2 h 25 min and was stopped.
#
# The flow now gives the rule the layer's own width on M4 to M7 and stops
# where the table asks more than the layer's minimum spacing beside it
# (trunk_rule.tcl); the probe measures a layout from before that change,
# or checks a new one.
#
# trunk_rule_spacing raises each layer rule's spacing of clock_trunk to the
# table's value at the rule's width where that is the larger.
# trunks_too_near measures every other net's wires, patches and via pads
# on the trunks' layers against every trunk shape, prints each shape too
# near, and returns the trunks that one comes nearer to than the table's
# spacing at the wider of the two widths.

proc trunk_rule_spacing {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$rule eq "NULL"} {
    utl::error FLW 980 "trunk_spacing: the database has no rule clock_trunk"
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set need [$layer getSpacing [$layer_rule getWidth] 0]
    if {[$layer_rule getSpacing] < $need} {
      puts [format "trunk_spacing: clock_trunk on %s at width %.3f from spacing %.3f to %.3f" [$layer getName] \
        [expr {[$layer_rule getWidth] / double($units)}] [expr {[$layer_rule getSpacing] / double($units)}] \
        [expr {$need / double($units)}]]
      $layer_rule setSpacing $need
    }
  }
}

# The shapes of a net's wire on the given layers, as {layer xMin yMin xMax yMax}
# A path segment and a patch are the wire's own shapes at their junction
# (their widths and end extensions included); a via gives its pads.
proc trunk_wire_shapes {net layers} {
  set block [ord::get_db_block]
  set wire [$net getWire]
  set shapes {}
  if {$wire eq "NULL"} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set layer NULL
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT
        || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
      set layer [$decoder getLayer]
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set layer [$decoder getLayer]
      lassign [$decoder getPoint] x y
      set name [$layer getName]
      if {$last ne "" && $name in $layers} {
        set shape [$wire getShape [$decoder getJunctionId]]
        lappend shapes [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set last [list $x $y]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {[$layer getName] in $layers} {
        set shape [$wire getShape [$decoder getJunctionId]]
        lappend shapes [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      lassign [$decoder getPoint] x y
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set boxes [[$decoder getTechVia] getBoxes]
      } else {
        set boxes [[$decoder getVia] getBoxes]
      }
      foreach box $boxes {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getType] eq "ROUTING" && [$box_layer getName] in $layers} {
          lappend shapes [list [$box_layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set layer [$decoder getLayer]
      set last [list $x $y]
    }
  }
  return $shapes
}

proc trunks_too_near {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set units [$block getDbUnitsPerMicron]
  set rule [$block findNonDefaultRule clock_trunk]
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 5 && [$layer getRoutingLevel] <= 7} {
      lappend layers [$layer getName]
    }
  }
  set trunks {}
  set trunk_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      incr trunk_nets
      foreach shape [trunk_wire_shapes $net $layers] {
        lappend trunks [list [$net getName] {*}$shape]
      }
    }
  }
  if {$trunk_nets < 5} {
    utl::error FLW 981 "trunk_spacing: $trunk_nets nets with clock_trunk, fewer than the five root gates' trunks"
  }
  if {![llength $trunks]} {
    utl::error FLW 982 "trunk_spacing: the trunks have no wire on [join $layers {, }]"
  }
  # The widest spacing that the table can ask, to skip far shapes quickly
  set reach 0
  foreach name $layers {
    set layer [$tech findLayer $name]
    set reach [expr {max($reach, [$layer getSpacing [expr {10 * [$layer getWidth]}] 0])}]
  }
  set found [dict create]
  set checked 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach shape [trunk_wire_shapes $net $layers] {
      incr checked
      lassign $shape name x1 y1 x2 y2
      foreach trunk $trunks {
        lassign $trunk trunk_net trunk_layer tx1 ty1 tx2 ty2
        if {$trunk_layer ne $name || $x1 > $tx2 + $reach || $tx1 > $x2 + $reach || $y1 > $ty2 + $reach || $ty1 > $y2 + $reach} {
          continue
        }
        set dx [expr {max(0, max($tx1 - $x2, $x1 - $tx2))}]
        set dy [expr {max(0, max($ty1 - $y2, $y1 - $ty2))}]
        set width [expr {max(min($x2 - $x1, $y2 - $y1), min($tx2 - $tx1, $ty2 - $ty1))}]
        set need [[$tech findLayer $name] getSpacing $width 0]
        if {$dx * $dx + $dy * $dy < $need * $need} {
          puts [format "trunk_spacing: %s on %s at %.3f %.3f um, %.3f um from %s (at least %.3f)" [$net getName] $name \
            [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] \
            [expr {sqrt($dx * $dx + $dy * $dy) / double($units)}] $trunk_net [expr {$need / double($units)}]]
          set trunk_handle [$block findNet $trunk_net]
          if {$trunk_handle eq "NULL"} {
            utl::error FLW 983 "trunk_spacing: the trunk $trunk_net is not a net of the database"
          }
          dict set found $trunk_net $trunk_handle
        }
      }
    }
  }
  puts "trunk_spacing: [llength $trunks] trunk shapes of $trunk_nets nets against $checked other shapes, [dict size $found] trunks with a net too near"
  return [dict values $found]
}
