# Layer widths of the clock trunk rule, and the check of its spacing
# (sourced by clock_routes.tcl in the flow and eco_trunk_rule.tcl in the ECO)
#
# Widths: on M4 to M7 the flow's KLayout deck breaks a wire whose width is
# an even multiple of the layer's minimum (M4.W.3 to M7.W.3), and on top-32
# the double-width M4 wires into the first repeaters left six Rect Only
# violations, so M4 took the layer's own width from then on.
#
# Spacing: the technology LEF's spacing table asks 0.072 um beside a wire
# 0.025 um wide or wider on M4 and M5, and 0.033 um or wider on M6 and M7,
# where the layer's minimum is 0.024 um (M4, M5) and 0.032 um (M6, M7).
# Top-37's trunks were three times the minimum wide on M5 to M7 (0.072 and
# 0.096 um) at twice the minimum spacing, and its sign-off's routing check
# found two signal wires 0.048 um from M5 trunks; the router's own check
# found neither. A probe on the platform's gcd design, routed with a third
# of its nets on this rule at those widths (outside the repository, in
# session 18), gave the same route three times: at the rule's spacing of
# twice the minimum, at the table's 0.072 um, and at 0.072 um with the
# rule's hard spacing set, a signal wire stood 0.048 um from a 0.072 um M5
# wire of the rule each time. At the layer's own width on M5 to M7 no wire
# of it was nearer than the table asks. The router keeps other nets at the
# rule's spacing only where the table asks no more than the layer's
# minimum, so the rule takes the layer's own width on M4 to M7 and keeps
# twice the minimum spacing there; M2 and M3, which have no spacing table,
# keep twice the width and spacing.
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
