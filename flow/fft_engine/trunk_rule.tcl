# Layer widths of the clock trunk rule, and the check of its spacing
# (sourced by clock_routes.tcl in the flow and eco_trunk_rule.tcl in the ECO)
#
# Widths: the rule takes the layer's own width on M4 to M7 and twice the
# width on M2 and M3. On M4 to M7 the technology LEF's spacing table asks
# 0.072 um beside a wire 0.025 um wide or wider (M4, M5) or 0.033 um or
# wider (M6, M7), more than the layer's minimum of 0.024 um (M4, M5) and
# 0.032 um (M6, M7). The detailed router keeps other nets at a non-default
# rule's spacing only where the table asks no more than the layer's
# minimum beside the rule's width, so a wider trunk on these layers would
# let signal wires stand under the table's spacing, where the sign-off's
# routing check fails and the router's own check does not. The flow's
# KLayout deck also breaks a wire whose width is an even multiple of the
# layer's minimum on M4 to M7 (M4.W.3 to M7.W.3). M2 and M3 have no
# spacing table.
#
# Spacing: twice the layer's minimum on every layer of the rule.
#
# trunk_rule_widths sets the widths, then fails with FLW-925 where the
# table asks more beside the rule's width than the layer's minimum
# spacing, and with FLW-926 where the rule's spacing is under the table's
# at its width. It returns the number of layers whose width changed.

set trunk_rule_multiples {M4 1 M5 1 M6 1 M7 1}

proc trunk_rule_widths {rule multiples caller} {
  set tech [ord::get_db_tech]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set changed 0
  foreach {layer_name multiple} $multiples {
    set tech_layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $tech_layer]
    if {$layer_rule eq "NULL"} {
      utl::error FLW 923 "$caller: clock_trunk has no rule on $layer_name"
    }
    set width [expr {$multiple * [$tech_layer getWidth]}]
    if {[$layer_rule getWidth] != $width} {
      puts [format "%s: clock_trunk on %s from width %.3f to %.3f" $caller $layer_name \
        [expr {[$layer_rule getWidth] / double($units)}] [expr {$width / double($units)}]]
      $layer_rule setWidth $width
      incr changed
    }
  }
  foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set tech_layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $tech_layer]
    if {$layer_rule eq "NULL"} {
      utl::error FLW 924 "$caller: clock_trunk has no rule on $layer_name"
    }
    set width [$layer_rule getWidth]
    set need [$tech_layer getSpacing $width 0]
    if {$need > [$tech_layer getSpacing]} {
      utl::error FLW 925 [format "%s: on %s the table asks %.3f um beside the rule's width %.3f um, more than the layer's minimum %.3f um, which the router does not keep" \
        $caller $layer_name [expr {$need / double($units)}] [expr {$width / double($units)}] \
        [expr {[$tech_layer getSpacing] / double($units)}]]
    }
    if {[$layer_rule getSpacing] < $need} {
      utl::error FLW 926 [format "%s: on %s the rule's spacing %.3f um is under the table's %.3f um at its width" \
        $caller $layer_name [expr {[$layer_rule getSpacing] / double($units)}] [expr {$need / double($units)}]]
    }
  }
  return $changed
}
