# Constraints of the top's last ECO round

# The flow's constraints, with slew repaired to 300 ps in place of the
# flow's 200 ps aim. The first round's whole-top route on top-32 left 21
# pins past sign-off's 320 ps. Repaired to 200 ps on its extraction, the
# last round would change the nets of 284 pins over that aim (top-32),
# each of which its route of the changed nets alone must draw again. The
# round writes these constraints with its stage (7_eco.sdc), so stepping
# B's respin repairs its own nets to 300 ps too.
source constraints/fft_engine_flow.sdc
set_max_transition 300 [current_design]
