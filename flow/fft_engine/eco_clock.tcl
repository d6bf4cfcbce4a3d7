# Clock steps of the top's ECO

# The register tree's early branches, ahead of the trunk trim so that the
# partitions follow the top's new mean (eco_leaf_window.tcl)
source [file join [file dirname [info script]] eco_leaf_window.tcl]
leaf_window_balance eco_leaf_window $::env(ECO_LEAF_SPAN) $::env(ECO_LEAF_LATE) $::env(ECO_LEAF_ROUNDS) \
  $::env(ECO_LEAF_BUFFER) {sta::delays_invalid}
source [file join [file dirname [info script]] eco_trunks.tcl]
source [file join [file dirname [info script]] eco_limits.tcl]

# The route's leftover violations, before the repairs so that the
# legalisation places the moved cells
source [file join [file dirname [info script]] eco_leftover.tcl]

# Trunk rule widths that the kit's deck allows, after the leftover step so
# that its Rect Only narrowing and this step agree on M4
source [file join [file dirname [info script]] eco_trunk_rule.tcl]
