# Clock trunk routes

# Give the trunks a rule of their own
# Each trunk sets its partition's clock arrival, which the clock tree stage
# balanced against the top's registers with the trunk estimated on M5. At
# double spacing the routed trunk keeps less coupling than a default wire,
# so the balance drifts less once routed; on M2 and M3 it is also twice as
# wide.
create_ndr -name clock_trunk -width {*2} -spacing {*2}
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  utl::error FLW 921 "clock_routes: the clock_trunk rule was not created"
}

# Widths that the kit's deck allows, at spacings that the router keeps
# The layer's own width on M4 to M7, twice the width on M2 and M3, and
# twice the spacing everywhere (trunk_rule.tcl says why, and checks it).
source [file join [file dirname [info script]] trunk_rule.tcl]
trunk_rule_widths $rule $trunk_rule_multiples clock_routes

# Walk each root gate's trunk to its partition's clock pin
# The last net, a short stub into the pin, keeps the default rule: with the
# wide rule on it the global router looped for 50 minutes at lane 2's pin.
set trunk_nets 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(lane|split)_gate[0-9]*/u_cell$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    $net setNonDefaultRule $rule
    incr trunk_nets
    set net $next
  }
}
if {$trunk_nets < 5} {
  utl::error FLW 922 "clock_routes: $trunk_nets trunk segments found for 5 root gates"
}
puts "clock_routes: $trunk_nets trunk nets take the clock_trunk rule"
