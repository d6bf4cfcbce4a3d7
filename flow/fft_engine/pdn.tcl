# Top power grid

# global connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell rails and top straps
# The grid and its pins end on M7, the top's last layer, so that the chip
# can run its own M8 and M9 grid over the engine.
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 straps carry the rails up to M7. On top-30 the rails
# stacked straight from M2 to the 0.544 um M7 straps, and those stacks took
# the M3 and M4 tracks over every cell under a strap: the flow's route kept 33
# M3 violations against them, and both pins that the ECO's route found
# without access (DRT-1231) lay under a strap. A 0.12 um M5 strap's stack
# covers less than a quarter of that width. They repeat every 5.4 um, as in
# the partitions: at 10.8 um (run top-32) the top's own cells on top-32's
# placement read 1.12% (VDD) and 2.11% (VSS) in the placed drop analysis of
# make fft_engine-ir, and at 5.4 um with the partitions' halo below 0.48%
# and 0.51%, against 0.75% and 0.63% with the stacks straight to M7.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 cuts at 78 nm, because the default array puts V6 cuts
# 34 nm apart and breaks the kit's V6 spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# partitions
# Feed each partition's M6 supply pins from the M7 straps that cross it. The
# cuts are spaced at 78 nm, because pdngen's default 34 nm breaks V6 spacing.
# The halo is 0.5 um: at 1.0 um the M5 straps stopped short of the strip's
# top rail, 1.08 um below the partitions, and its VSS cells were fed along
# the rail from the channels (2.11% on top-32's placement, 1.15% at 0.5 um).
define_pdn_grid -name partitions -macro -cells {fft_lane fft_split} -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
