# swordfish-fft

Swordfish is the packed complex-extension FFT engine of a Mersenne-31 STARK
prover, built in ASAP7 for a 1.1 GHz core clock. It takes a column of 8,192
field elements on a 256-bit AXI4-Stream port, packs adjacent rows as 4,096
points of CM31, runs a radix-4 transform over four lanes in lockstep, and
returns the spectrum in pair order on a second stream, one column every
4,608 cycles. Software configures it over a request/acknowledge register
port on its own clock. The engine has three levels: the top (fft_engine)
over four lane partitions (fft_lane) and one split partition (fft_split),
with 46 SRAM banks in all.

![routed top-33 at its outline (ECO stage, commit 909c769): four lanes and the split over the 83 um strip](runs/fft_engine_route.png)

The design is **not signed off**. At RTL freeze the locked limits give
every level a die-area goal, and the levels are being redrawn at those
outlines (records Redrawn outlines, and ECO rounds and the clock tree
stage). Each partition takes a fixed outline and builds its clock tree to
one planned insertion delay, and the top's flow balances its register tree
and the five root-gate trunks both ways, taps the channel risers at the
clock tree stage, repairs at global route, and closes in one ECO round.

Where the redrawn levels stand (runs lane-14, split-15, top-32 and
top-33; the lane's flow at commit 2136593, its ECO rounds at c6ec7f4 and
its sign-off at e1b2e80, rebuilt byte for byte at f5ad969 by run lane-15;
split-15's flow is split-13's at 1e7fdab, its ECO stage at 9a93f82 and its
sign-off at 064b7c4; top-32's flow at f5ad969, its ECO stage and sign-off
at 0af5147; top-33's flow at c1938f3 and its ECO stage at 909c769):

- fft_lane, 93.528 x 234.36 um, routes at 53.7% utilization and is
  **signed off** at its outline: run lane-14 gives SIGNOFF PASS, with
  setup +4.4 ps at SS and hold +11.6 ps at FF after two ECO rounds. Run
  lane-15 rebuilt it through make's own targets at f5ad969 and gave the
  same databases byte for byte. Its clock skew, 51.3 ps, is over the 50 ps
  that the plan allows inside a partition, which sign-off does not judge
  (pending partition_skew).
- fft_split, 67.932 x 234.36 um, is **signed off** at its outline: run
  split-15 gives SIGNOFF PASS, also with `--release` (29 checks passed),
  with setup +2.9 ps at SS and hold +11.2 ps at FF. Its two repair rounds
  rebuilt split-13's databases byte for byte, and a new threshold round,
  which moves no cell and no wire, swapped 22 cells on the worst paths to
  SLVT (setup -4.3 to +2.9 ps, SLVT 27.37% to 27.41%). It routes at 55.5%,
  over the floorplan check's 53% to 54% band (pending
  split_utilization), and its clock skew, 66.6 ps, is over the plan's
  50 ps (pending partition_skew); sign-off judges neither. split-15 ran in
  a scratch folder at this ECO stage's commit, and its databases and
  stamps were copied into build/, where they are up to date at this
  commit.
- fft_engine: run top-34 (flow at 6e9f404, ECO at 1bd4b23 with its
  threshold round at 2bf46b0, on split-15's views) gives **SIGNOFF PASS**
  at commit 2bf46b0 (29 checks passed; setup +10.4 ps at SS, hold +1.3 ps
  at FF; runs/signoff.csv renewed; record The top's register tree after
  the route, and the leaf window). The project's own checks have not run
  on it yet, so the design as a whole is still not signed off. The text
  below on top-32 and top-33 is kept for their history.
- fft_engine (top-32, top-33), 517.536 x 319.14 um (1.622:1, inside the 165,300 um2
  goal), is routed at its outline and is **not signed off**. Run top-32's sign-off (commit 0af5147) gave SIGNOFF FAIL with 23 checks
  passed: setup -97.0 ps, hold -1.4 ps at FF, 21 pins over the 0.32 ns
  slew limit, port skew 86.3 ps against 45.45 ps, the VSS drop 2.69%
  against 2%, one M3 spacing violation, and `levels` on the split's
  release report (record The top's supply mesh). Run top-33 rebuilds the
  top with the causes of those misses worked on: M5 and M6 straps every
  5.4 um with a 0.5 um halo (the top's own placed drop 0.46% on VDD and
  0.52% on VSS), the trunk rule's deck-legal widths from the clock tree
  stage, a port register window on the routed parasitics, and a second
  ECO round that routes only the nets that it changes. Its flow routed to
  no violation, and its first ECO round routed the whole top to none, with
  the port registers within 21.6 ps of their mean.
  Its second ECO round repaired to +12.3 ps setup and +12.0 ps hold at FF
  and routed the 1,068 nets that it changed to no violation. On the ECO's
  own extraction top-33 reads setup -23.5 ps at SS (TNS -47.8 ps, the
  crossbar's out_valid into pair_in_data, 65 ps of clock skew between
  them), hold +11.6 ps at FF, the port registers within 21.4 ps of their
  mean and no pin over 320 ps of slew (probes, record The port window).
  A sign-off run with `--only slack,clocks,electrical,ir,routing` at
  commit 9535ad3 on the same database gives SIGNOFF FAIL on slack alone:
  setup -23.5 ps at SS on 4 of 16,169 endpoints (TNS -47.9 ps), with hold
  +11.3 ps at FF, port skew 26.2 ps against 45.45 ps, no pin over the
  slew limits, the drop 1.59% on VDD and 1.77% on VSS against 2%, and no
  routing violation. The other checks of that sign-off (DRC, LVS, the
  bench, levels and the rest) have not run on top-33, nor have flat
  timing, scan shift, four-state reset and idle power.
  top-33 is built on split-13's views, so the top is built again on
  split-15's before it can pass `levels`.

`make ci` passes on a clean clone with an empty HOME in 14 minutes (commits
db8ddb7 and 989d56b), in 32.8 minutes on commit 661c193, where the lane's
global placement took about 25 minutes for a cause not found, and in 12.5
minutes (751 s) in the CI run of the landing at commit 1e7fdab, and in
14 min 51 s on a clean clone of commit 0af5147 with an empty HOME, and in
1106 s on a clean clone of commit 9535ad3 with an empty HOME while the top's
ECO routed beside it. Every open
item stands in signoff/pending, and a level with an open item is not
signed off.

`signoff run --release`: fft_lane gives SIGNOFF PASS with 29 checks
passed (commit a3a25ce), and fft_split SIGNOFF PASS with 29 passed on run
split-15 (commit 064b7c4). The top has not been run with `--release`,
since its sign-off fails.

**RTL freeze** is declared at commit 178c044 (specification, section RTL freeze).
Stepping A now places a spare group within 10 um of each root gate's enable
and beside the input port's valid register, which the respin script takes
for stepping B's gate enable; on top-32 each group stands within 1.0 um,
and the enable's estimate reads +68.2 ps at SS (+76.0 ps on top-33). The respin has not been
run, since stepping A does not sign off.

The top's flow stamp is that of commit 78ad6fa, whose flow-stage files
top-33 ran. Since then the clock tree stage's port window, which changed
nothing on top-33, has left the top's flow, and the split's databases are
split-15's, so `make` at this commit writes the top's views from split-15
and runs the top again; the top's figures above come from the commits
named for top-33.

## Targets and results

Figures name their run (runs/README.rst). The redrawn partitions are runs
lane-14 (lane flow at commit 2136593, ECO rounds at c6ec7f4, sign-off at
e1b2e80) and split-15 (split-13's flow at 1e7fdab, ECO stage at 9a93f82,
sign-off at 064b7c4). The top's are run top-32 at the new outline (flow at
f5ad969, ECO stage at 0af5147, sign-off and own checks at 0af5147), which
fails sign-off, and run top-33 where named (its flow and ECO stage at 909c769). The integration
guide's figures stay top-26's until a top at the new outline signs off.
Bank timing rests on the kit's typical-only bank view, so paths through the
banks are estimates.

| target | specification | measured | source |
|---|---|---|---|
| column interval | at most 4,608 cycles | 4,608 | signoff bench, test=workload |
| head of column | stepping A first beat at E + 3 on an idle engine, stepping B at E + 2 | 3 cycles, and 2 in stepping B | bench test=head, make eco-rtl |
| core clock at SS | 0.909 ns, no negative slack | lane-14 +4.4 ps (sign-off); split-15 +2.9 ps (sign-off); top-32 -97.0 ps on 13 endpoints (sign-off, fails); top-33 -23.5 ps on 4 endpoints (sign-off --only, fails); flat over all levels on top-32 -97.0 ps (the crossbar's out_tag into pair_in_data) | signoff slack; flat_timing.sh |
| hold at FF | no negative slack | lane-14 +11.6 ps; split-15 +11.2 ps; top-32 -1.4 ps on one endpoint (fails); top-33 +11.3 ps (sign-off --only); flat on top-32 -2.6 ps | signoff slack; flat_timing.sh |
| scan shift at 100 MHz | timed | shift mode setup +4,643 ps on lane-14; all 24 chains of top-32 shift in simulation on the routed netlists (2,653 cycles) | signoff slack (shift), scan_shift.py |
| SLVT share | at most 28% a level | lane-14 26.9%; split-15 27.4%; top-32 16.3%; top-33 15.9% | slvt_share.py |
| partition utilization | 54% (the floorplan check holds 53% to 54%) | lane-14 53.7% routed (every floorplan item passes); split-15 55.5% (open, every other floorplan item passes) | check_floorplan.py |
| die area | at most 21,920 (lane), 15,930 (split), 165,300 um2 (top) | lane 21,919 um2, split 15,921 um2; top 165,170 um2 (517.536 x 319.14 um, top-32) | signoff goals |
| top shape | 1.6:1, channels at most 12 um | 1.622:1 within the check's 3%, channels 10.01 um, the control cluster 117 um (top-32) | floorplan check |
| pin sides | input west, output east, register port and clocks south | every port on its edge (top-32) | floorplan check |
| routing layers | partitions M1-M6, top M1-M7 | signal wires within M2-M6 on lane-14 and split-13 (split-15 keeps its wires) | floorplan check |
| static IR drop | 3% (2% top, 1% partition) | lane-14 0.45%; split-15 0.29%; top-32 VSS 2.69% against the top's 2% (fails; the strip's top row, which the M5 straps miss at the partitions' 1.0 um halo), VDD within it; top-33 VDD 1.59%, VSS 1.77% (sign-off --only, passes), with each partition's own power at its instance | signoff ir |
| skew | within 100 ps over the core domain, 50 ps in a partition | lane-14 51.3 ps and split-15 66.6 ps (open), port skew 27.7 ps (lane-14) and 21.6 ps (split-15); top-32 port skew 86.3 ps against 45.45 ps (fails); top-33 port skew 26.2 ps (sign-off --only, passes); flat on top-32 143.1 ps at SS and 128.5 ps at FF (open) | signoff clocks, flat_timing.sh |
| idle power | at most 15% of full load | 11.93% on top-32 | idle_power.py |
| spare cells | 2% of cell area, 30 um coverage | lane-14 2.45%, 21.4 um; split-13 2.47%, 21.3 um (split-15 places the same cells); top-32 2.60%, 23.5 um; top-33 2.56%, 23.5 um | spare_coverage.py |
| DRC and LVS | clean | lane-14 and split-15 DRC (deck) and LVS pass, router 0 violations; top-32 DRC (333 of 1,664 windows) and LVS pass, router 1 M3 spacing violation (fails); top-33 router 0 violations (sign-off --only routing), DRC deck and LVS not run | signoff drc, lvs, routing |
| bench, coverage, mutants | all runs pass; 90% lines and branches | every bench run; coverage and mutants pass on every level | signoff on every level |
| cells (estimates) | top 11,000, lane 24,000, split 20,000; planned top 18,000 at RTL freeze | top 35,023 at synthesis, buffers and ties aside (top-32), within sign-off's 54,000 for the planned 36,000; lane 55,548, split 45,165 at synthesis | signoff size |

Open misses are listed in signoff/pending with their figures and causes.

## Using the repository

The build machine needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`,
asap7 platform), Yosys with slang, OpenSTA (`sta`), Verilator, Icarus
Verilog, KLayout, ImageMagick, Python 3 with NumPy, and the `signoff`
command, which is the project's sign-off. Make `build/` a link to a cache
folder if you want runs to survive a new checkout: the long stages (each
partition's flow and ECO, the top's views, flow and ECO round) carry
content stamps in `build/stamps`, so a new checkout reruns only the stages
whose files, settings or tools changed (scripts/stage.py).

| command | what it does |
|---|---|
| `make ci` | the test command: reference model, function checks with coverage and mutants on every level, the lane through global placement and the split through its floorplan, each with its early sign-off and floorplan check, the check seen to fail on a bad setting and a narrow outline, and the top synthesized on the floorplanned partitions' views with its early sign-off (14 minutes on a clean clone with an empty HOME, commit 989d56b) |
| `make bench` | the top-level testbench runs |
| `make bench256` | the same bench at 256 points a lane |
| `make unit` | unit tests of the multiplier, lane, split and a top-level smoke run |
| `make reference` | the reference model's checks against a direct transform |
| `make fft_lane-final` (also `fft_split-`) | a partition from RTL to GDS |
| `make fft_lane-eco` (also `fft_split-`, `fft_engine-`) | the scripted ECO on a routed level (stage 7_eco). Each partition's runs two repair rounds, the second on the first one's extraction (7_eco_1); the split's then ends with a threshold round that moves no cell and no wire (7_eco_2 to 7_eco). The top's runs two rounds: each trims the trunks' delay buffers on the routed parasitics and brings the port registers into the skew window before its repairs; the first routes every net again, and the second, with slew held to 300 ps, only the nets that it changed (7_eco_1 to 7_eco) |
| `scripts/route_picture.sh LEVEL [STAGE]` | the small layout picture of a routed level under runs/ |
| `make fft_engine-final` | the partitions' views, then the top from RTL to GDS |
| `make signoff` | every level to GDS, stepping B's respin, `signoff run` on each level and on stepping B, the project's own checks (floorplan, flat timing, idle power, scan shift, four-state reset, respin readiness, SLVT share, spares), and the hand-off views |
| `make eco-rtl`, `make respin` | stepping B's patch run on a copy of the RTL, and its metal respin of the top |
| `make handoff` | GDS, abstract, netlist, SPEF and Liberty models at SS, TT and FF for each level and both steppings, stand-alone SDC for both modes, and the spare map (build/handoff) |

runs/signoff.csv is written by `signoff run --record`. The documents are in
doc/: the specification (plan.rst), the interface guide (interface.rst),
the review table (design_review.rst), the implementation notes
(implementation.rst) and the integration guide (integration.rst).
