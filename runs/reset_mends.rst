Mends at reset and init, the top's grid within M7, and scan_en timing
======================================================================

Commits 20cd0e3 to fc425e1. Three faults at reset and init were mended in
the RTL of the top, the top's grid was brought within its layers, and
scan_en was given timing in the shift mode. Both partitions were then
rebuilt by make from an empty build folder (runs lane-16 and split-16),
and the top was laid out on them (run top-37). The figures below are from
the logs of those runs and of the checks named with them.

The three faults
----------------

CONTROL.init and a held first beat. A beat taken in the cycle after an
early tlast, while no half is free, waits in the input port's hold
register. The generation waited for both halves and the quiet timer but
not for that register, and load_grant was blocked while init_busy was 1,
so the held column waited through the generation and was computed with
the new tables, while STATUS.busy read 0. The input port now passes its
hold flag to the sequencer (beat_held): a held beat gets a free half
whatever init_busy is, and it counts in STATUS.busy. No flop is added.

A second reg_rst_n soon after a first. armed, which records that reg_req
was seen low, was cleared only in the first cycle of the released reset.
That reset rises two reg_clk edges after reg_rst_n, so a pulse that began
within about two cycles of the previous one was taken for the same reset,
and a read held through it was performed when it ended. The register port
now samples reg_rst_n through a sync_2ff of its own and finds each pulse's
first edge there. Four flops are added and one removed. Two pulses with no
rising reg_clk edge between them cannot be told apart, so the interface
guide asks for one reg_clk period between pulses.

rst_n while a read's acknowledge crosses back. read_data was cleared at
the first clk edge after rst_n fell, while an acknowledge already in the
synchronizer still raised reg_ack, which then carried 0. read_data now
keeps its value through rst_n. No flop is added.

The tests
---------

The bench gained three tests, written from the interface guide, which run
inside the runs registers (init_held_beat), reset_core
(read_across_reset) and reset_reg (reg_reset_twice), because the sign-off
bench takes at most 12 runs.

=================  ==================================  ==============
run                RTL before the mends (4622102)       mended RTL
=================  ==================================  ==============
registers, 4       FAIL (1,027 errors in each part)     PASS
reset_core, 5      FAIL (59 of 194 reads across rst_n)  PASS
reset_reg, 6       FAIL (62 of 227 reg_rst_n steps)     PASS
=================  ==================================  ==============

``signoff run signoff/fft_engine.toml --only lock,design,bench,coverage,mutants``
passes on the mended RTL (bench 16 of 16 items, coverage 3 of 3, mutants
2 of 2). A first run with the tests as three runs of their own failed the
design check (``bench/runs: 15 runs (at most 12)``). The mutants draw left
four survivors: the three known ones (radix4_kernel first_valid,
fft_lane read_mask[1], the split gate's SE) and survivor 100,
``'!reg_ack' stuck at 1 in 'acknowledge_valid && request && !reg_ack'``
in the register port. That mutant recaptures reg_rdata while reg_ack is
1. read_data changes only on a new access, which cannot start while
reg_ack is 1, and now keeps its value through rst_n, so the mutant changes
no value at the ports while reg_rdata is valid. Before the mend, the
cleared read_data under a late acknowledge would have shown it. It has no
test. ``make eco-rtl`` passes with the stepping B patch re-based on the
mended RTL and bench.

The top's grid within M7
------------------------

The top drew 1.6 um M8 and M9 straps over the whole die and put its
supply pins on M9. The grid now ends on its M7 straps (0.544 um, 10.8 um
pitch for each net), which carry the pins, and the abstract obstructs M1
to M7. Sign-off feeds a rail over its pins on their highest layer, so the
drop that it reports will run from the M7 straps down. The top has not
been routed with this grid (see below), so the drop within M7 is not yet
measured.

scan_en timing
--------------

No sign-off mode timed scan_en, because both held it constant. The shift
mode now leaves it free at every level. At the top it takes the scan
ports' 40% of each clock's period against clk and against reg_clk, and
the copy on the other clock is bounded by the capturing clock's period. A
first version made those copies false, and the early sign-off in make ci
failed it::

    FAIL  constrained  18 of 19 items passed, 143 s
            fail crossings/shift: reg_clk to clk: no bound on the paths to u_lane0/rst_n, u_lane1/rst_n and 8 more

With the bound, the same early run passes constrained, exceptions and
sdc. The partitions' timing views for the top now keep scan_en's setup
arcs.

The rebuild
-----------

The build folder was empty at the start of this round, so make ran each
partition's flow and ECO from the committed files at four threads.

Each partition's stamps read only its own RTL, which this round did not
change, and the flow and ECO files that its stamps read last changed at
e441366. ``make fft_lane-final fft_lane-eco`` and the split's ran from an
empty build folder (runs lane-16 and split-16). The lane's detailed route
took 5,920 s and the split's 3,550 s. ``signoff run signoff/fft_lane.toml
-j 4 --record`` and the split's (``-j 3``), at fc425e1::

  SIGNOFF PASS fft_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS fft_split: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  =============  =============
figure                     lane-16        split-16
=========================  =============  =============
setup, func, SS            +4.398 ps      +2.877 ps
hold, func, FF             +11.633 ps     +11.179 ps
setup, shift, SS           +2,593.9 ps    +3,589.9 ps
timed endpoints            22,996         13,029
exceptions                 2              2
clock skew                 51.3 ps        66.6 ps
IR drop                    0.45%          0.29%
power, TT, workload        83.48 mW       41.06 mW
wire length                353,588 um     270,441 um
=========================  =============  =============

Every figure but the timed endpoints and the exception count equals
lane-14's and split-15's. The shift mode's worst setup path now starts at
scan_en (into u_multiplier.right_sum[17] in the lane and
u_twiddle_table.bank_write_data[0] in the split), with 2.59 ns and 3.59
ns to spare at the 10 ns shift period. The timed endpoints grow by the
partitions' 4,384 and 2,483 scan flops (18,612 and 10,546 before), and
the exceptions figure reads 2 where it read 3 with scan_en held by case
analysis. The databases were not compared byte for byte with lane-14's
and split-15's, which the empty build no longer held.

The own checks on the two ECO stages (``check_floorplan.py``,
``slvt_share.py``, ``spare_coverage.py``)::

  fft_lane    utilization              PASS  53.7% (7624 um2 of cells and taps over 14193 um2 free, 53.0 to 54.0% routed)
  fft_lane    slvt share               PASS  26.9% of 64311 cells (L 14487, R 32530, SL 17294), 25.8% of 7537 um2, at most 28.0% by count
  fft_lane    spare share              PASS  2.45% (187.0 um2 of spares without their ties in 7624 um2 of standard cells, at least 2.0%)
  fft_split   utilization              FAIL  55.5% (6136 um2 of cells and taps over 11059 um2 free, 53.0 to 54.0% routed)
  fft_split   slvt share               PASS  27.4% of 53426 cells (L 18573, R 20207, SL 14646), 27.3% of 6059 um2, at most 28.0% by count
  fft_split   spare share              PASS  2.47% (151.5 um2 of spares without their ties in 6136 um2 of standard cells, at least 2.0%)

The other items of the floorplan check pass on both (8 of 8 and 7 of 8).
The split's utilization is the open item split_utilization.

``scripts/scan_shift.py --level fft_lane`` and ``--level fft_split`` on
the two ECO stages' netlists::

  scan_shift: fft_lane: chain 0 passes, 258 bits out after 1039 cycles, inverted
  scan_shift: fft_lane   PASS
  scan_shift: fft_split: chain 3 passes, 257 bits out after 576 cycles, not inverted
  scan_shift: fft_split  PASS

Every one of the four chains of each partition passes.

The top's layout (top-37)
-------------------------

``make fft_engine-final`` and ``make fft_engine-eco`` at d04e97e, on
lane-16's and split-16's views, on 12 threads (the top now runs alone).
The placed top came first, in the previous build at the same inputs, for
the project's IR run (``make fft_engine-ir``, 40 um bump pitch on the M7
straps): with the top's own cells alone it read 1.84% on VDD and 1.64% on
VSS. With the partitions at their vectorless cell power (about 307 mW a
lane) it read 21.84% and 19.60%, against 7.41% and 7.98% on top-19 with the
M8 and M9 straps; that cell load is 3.7 times the lane's workload
power, and sign-off feeds the grid over its pins instead of bumps.

The flow (placement, clock tree, global route, detailed route, fill)
took 2 h 10 min. The global route left no overflow (M7 at 0.69% of its
resource), and the detailed route took 66 minutes at 19.5 GB to no
violation. On 6_final the ECO's first reading was setup -53.7 ps at SS
(TNS -643.6 ps) and hold +3.2 ps at FF.

``signoff run`` with ``--only power,ir`` on a copy of the configuration
that names 6_final (so SIGNOFF PARTIAL, not a sign-off)::

  PASS  power        4 of 4 items passed, 331 s
  PASS  ir           2 of 2 items passed, 926 s
          note: static, with ideal supplies: VDD over its 47 pin shapes on M7; VSS over its 48 pin shapes on M7
  figures: power_mw=404.57

The drop within M7 reads 1.25% on VDD and 1.40% on VSS (9.77 mV) against
the top's 2%. The ECO changes no supply wire, but this is not the signed
figure of the ECO stage.

``make fft_engine-eco`` then ran every stage from 04:30 to 07:18 (2 h
48 min). Its own readings (OpenROAD on its own extraction, the top's
paths with the partitions' views)::

  round 1  start    setup SS -53.7 ps (TNS -643.6 ps), hold FF 3.2 ps
  round 1  repaired setup SS +12.7 ps, hold FF +12.0 ps
  round 1  routed   setup SS -112.5 ps (TNS -878.3 ps), hold FF -5.0 ps   (whole top, 0 violations, 79 min)
  round 2  repaired setup SS +11.1 ps, hold FF +12.0 ps
  round 2  routed   setup SS -27.0 ps (TNS -226.5 ps), hold FF +2.5 ps    (390 changed nets, 0 violations, 55 min)
  route repair      0 violations to repair, 7_eco_3 as 7_eco_2
  hold round        0 cells swapped
  threshold round   11 cells to SLVT, setup SS -27.0 to +10.3 ps, hold FF +2.5 ps
  flat round        6 top buffers to SLVT: flat setup +2.9 ps at SS, flat hold +6.6 ps (func) and +2.5 ps (shift) at FF; shift setup +798.0 ps
  7_eco             setup SS +10.3 ps, hold FF +2.5 ps, SLVT 9,538 of 58,712 top cells (16.25%)

As on top-33 to top-36, the route of each round takes back what its
repair gained, and the threshold rounds, which move no cell and no wire,
close setup. Hold at FF stands at +2.5 ps on the ECO's reading, under its
12 ps margin, as on top-36 (+1.3 ps).

The own checks on top-37's 7_eco, started when the ECO ended::

  check_floorplan.py --level fft_engine   14 passed, 0 failed (routing layers MIN M2 MAX M7; scan chains 4, 7,265 flops linked)
  slvt_share.py                           PASS  16.2% of 58712 cells
  spare_coverage.py                       PASS  2.57%, farthest row point 23.5 um
  four_state.py --view both               rtl PASS, gate PASS (54 of 54 signals known after reset)
  flat_timing.sh
    mode=func corner=slow  wns_ps=2.9   hold_ps=12.4 skew_ps=94.2  result=PASS
    mode=func corner=fast  wns_ps=160.2 hold_ps=6.6  skew_ps=100.3 result=FAIL (skew over 100 ps)
    mode=shift corner=slow wns_ps=696.8 hold_ps=12.4 skew_ps=94.2  result=PASS
    mode=shift corner=fast wns_ps=798.0 hold_ps=2.5  skew_ps=100.3 result=FAIL (skew over 100 ps)
  flat_timing.sh result: FAIL in 2 of 4 sessions, both on skew at FF

Idle power (its netlist simulation takes about half an hour) was still
running when the round ended and was stopped; it has no result on top-37
from that round. The skew at FF is the open item core_skew, 7.5 ps less
than on top-36.

Sign-off of top-37
------------------

``signoff run signoff/fft_engine.toml -j 4 --record`` at a25a191 on
top-37's 7_eco, 14:19 to 18:15 (the DRC deck's 333 windows took most of
it)::

  PASS  slack        33 of 33 items passed
  PASS  power        4 of 4 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 47 pin shapes on M7; VSS over its 48 pin shapes on M7
  PASS  mutants      2 of 2 items passed   (survivors 4, 8, 13 and 100, as on the RTL check)
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M5: 2 in routing/violations.txt: lane_clk[0] and net35328 at 68.880 66.300 um,
               lane_clk[2] and u_crossbar/net34351 at 194.880 42.852 um
  SIGNOFF FAIL fft_engine (not signed off): 28 passed; failed: routing

Figures from its report: setup +10.3 ps at SS, hold +2.5 ps at FF, shift
mode setup +696.8 ps at SS, drop 1.40% (9.77 mV), power 405.3 mW, clock
skew 88.7 ps, port skew 51.2 ps, 40,485 timed endpoints, wire 775,872 um.

The two violations have one cause. The trunks' rule clock_trunk
(clock_routes.tcl) is 0.072 um wide on M5 with 0.048 um spacing; the
LEF's spacing table asks 0.072 um beside a wire wider than 0.025 um. In
the routed DEF, lane_clk[0]'s M5 trunk runs at x = 68.940 um
(68.904 to 68.976 um) and net35328's M5 jog at x = 68.844 um (to
68.856 um), 0.048 um apart. The rule is also under the table on M6 and
M7 (0.064 um against 0.072 um), with no wire too near there. The router's
own report on the ECO's routes showed neither violation, so the route
repair had nothing to repair, and ``drt::check_drc`` over a box about
each trunk on the database did not report them either.

A probe (flow/fft_engine/trunk_spacing_probe.tcl) measures every net's
M5 to M7 shapes against the trunks' and names the same two wires, in
48 s. Two repairs built on it in the route repair stage were run and did
not clear them, so neither is in the flow and top-37 stands as laid out:

- the rule's spacing raised to the table's on M5 to M7, and the two
  signal nets' wires taken off and routed again: in each of three
  attempts the router put both back at the same place, 0.048 um from
  the trunks, and the stage stopped with FLW-0973 (41 minutes);
- the same, with the two trunks' wires taken off instead: the first
  attempt's route had not ended after 2 h 25 min and was stopped.

The next layout of the top needs the rule's spacing at the LEF's for its
width in clock_routes.tcl, or its M5 to M7 width at the layer's own, as
M4 has; either changes the trunks' routes and so the clock balance.

The own checks run beside the sign-off on top-37's 7_eco::

  idle_power.py      busy_mw=189.67 idle_mw=22.89 ratio_pct=12.07 limit_pct=15 parasitics=3_of_3_levels result=PASS
  scan_shift.py --level fft_engine   24 chains, fft_engine PASS

``make respin`` ran beside the sign-off on 6 threads and was killed out
of memory at 70% of its detailed route (the sign-off's routing tiles and
the respin's router together passed the machine's 47 GB); it was not run
again, so stepping B has no layout on the mended stepping A.

What was not run
----------------

Stepping B's respin and sign-off;
the hand-off views; and the ``--release`` runs. The respin script builds
stepping B's status bit at read_data[3], whose flop lost its reset term
in the third mend; it has not been run on a netlist with that change.
