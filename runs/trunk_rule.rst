The clock trunk rule's width, and the partitions made again
==========================================================

Commits b229560 onward. Top-37's sign-off failed on routing alone, with
two signal wires 0.048 um from M5 clock trunks (record Mends at reset and
init, section Sign-off of top-37). This round finds why the router put
them there, mends the trunk rule in the top's flow and ECO, and makes the
partitions again from an empty build folder, which the new machine
started with. The top has not been laid out again in this round.

The rule and the router
-----------------------

The rule clock_trunk (flow/fft_engine/clock_routes.tcl) was three times
the layer's minimum wide on M5 to M7 (0.072 um on M5, 0.096 um on M6 and
M7) at twice the minimum spacing (0.048 and 0.064 um). The technology
LEF's spacing table asks 0.072 um beside a wire 0.025 um wide or wider on
M4 and M5, and 0.033 um or wider on M6 and M7.

A probe, outside the repository, routed the platform's gcd design through
the flow's global and detailed route (6 iterations, 2 threads) with a
third of its signal nets on a rule of the same widths, in three forms of
the rule, and measured every other net's M5 to M7 shapes against the
rule's with flow/fft_engine/trunk_spacing_probe.tcl::

  form                                    rule's M5 width and spacing  shapes too near  router's count
  top-37's (twice the minimum spacing)    0.072, 0.048 um              1 (0.048 um)     19
  spacing at the table's                  0.072, 0.072 um              1 (0.048 um)     19
  the table's spacing, hard spacing set   0.072, 0.072 um              1 (0.048 um)     19
  the layer's own width on M5 to M7       0.024, 0.048 um              0                0

The first three forms gave the same route: req_msg[9] at (4.896, 8.304) um,
0.048 um from an M5 wire of resp_msg[9], which the rule's 0.072 um width
puts under the table's 0.072 um. The router does not keep other nets at
the rule's spacing, hard or not, where that is over the layer's minimum,
which is also why the route repair of top-37's ECO put both wires back in
each of three attempts. At the layer's own width the table asks the
layer's minimum beside the rule's wire, which the router keeps.

The mend (commit b229560): the rule takes the layer's own width on M4 to
M7, keeps twice the width on M2 and M3 (which have no spacing table), and
keeps twice the minimum spacing everywhere (flow/fft_engine/trunk_rule.tcl,
sourced by clock_routes.tcl in the flow and by eco_trunk_rule.tcl in the
ECO). The script stops the flow with FLW-925 where the table asks more
beside the rule's width than the layer's minimum spacing, and with
FLW-926 where the rule's spacing is under the table's at its width. On
the probe's database it stopped with FLW-925 at the old widths ("on M5 the
table asks 0.072 um beside the rule's width 0.072 um, more than the
layer's minimum 0.024 um") and with FLW-926 once M5's spacing was set to
0.018 um, and passed at the new widths.

A trunk at the layer's own width has three times the resistance of one
at three times the width. With the trunk repeaters every 100 um
(CLOCK_TRUNK_PITCH) an M5 segment is about 1.9 kOhm and 17 fF at the
platform's layer values, about 15 to 20 ps slower than the wide one by an Elmore estimate, and the
difference varies with each partition's distance. The clock tree stage
balances the trunks on the platform's clock wire estimate (0.0514
kOhm/um, more than M5's 0.0193 at its own width), and the ECO trims the
trunks' delay buffers on the routed parasitics, so the new balance is
read only on the next layout of the top.

The partitions made again
-------------------------

The build folder was empty at the start of this round, so ``make
fft_lane-final fft_lane-eco`` and the split's ran from the committed
files at four threads each, the inputs of lane-16 and split-16. Their
flows ended with the router at 0 violations; the lane's detailed route
took 5,711 s (lane-16: 5,920 s) and the split's 3,477 s (split-16:
3,550 s). The ECOs then ran (lane 56 minutes, split 55 minutes) and all
four stamps were written. ``signoff run signoff/fft_lane.toml --only
slack`` and the split's, each with its own --out (so SIGNOFF PARTIAL, not
a sign-off), read the same slack as lane-16's and split-16's sign-offs::

  fft_lane   setup_slack_ns=0.004398 hold_slack_ns=0.011633
  fft_split  setup_slack_ns=0.002877 hold_slack_ns=0.011179

and the ECOs' SLVT counts equal theirs (17,294 of 64,311 cells in the
lane, 14,624 of 53,426 in the split). The other checks were not run on
these databases in this round; the partitions stand on lane-16's and
split-16's sign-offs at fc425e1, from the same inputs.

What was not run
----------------

The top's layout with the mended rule, its sign-off and own checks,
stepping B's respin and sign-off, the hand-off views and the
``--release`` runs. The new rule's effect on the trunks' balance and on
the core domain's skew is unmeasured.
