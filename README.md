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

![routed top-37 (make at d04e97e), its ECO stage: four lanes and the split over the 83 um strip](runs/fft_engine_route.png)

## Status

**The design is not signed off.** signoff/pending lists every open item
with its best figure and its cause.

The RTL of both steppings holds the three mends at reset and init, each
with a test that fails without it (init_held_beat, reg_reset_twice and
read_across_reset). A first beat held after an early tlast loads with the
old tables before a pending generation and counts in STATUS.busy, every
reg_rst_n pulse that a rising reg_clk edge sees cancels the request that
is high at its first edge, and read data keeps its value through rst_n.
The function checks pass on every level. The top's grid and supply pins
end on M7, and scan_en is timed in the shift mode at every level.

Both partitions sign off (lane-16 and split-16). The top's last finished
layout is top-37, and its sign-off fails on routing alone: two M5 signal
wires run 0.048 um from the clock trunks lane_clk[0] and lane_clk[2],
where the LEF's spacing table asks 0.072 um beside the trunk rule's
0.072 um wire (record Mends at reset and init, section Sign-off of
top-37). The detailed router does not keep a non-default rule's spacing
where the table asks more than the layer's minimum, so the flow and ECO
give the trunk rule the layer's own width on M4 to M7, where the table
asks only the minimum, and stop with FLW-925 or FLW-926 where it would
ask more (flow/fft_engine/trunk_rule.tcl). No finished layout of the top
has this rule, so neither stepping has a signed-off layout of the
current design, and no hand-off views or release run exist of it.

The build folder holds every database, and it has been empty at the
start of each of the last three working sessions. From an empty folder
the work left takes about 18 hours in one chain: the partitions' flows
and ECOs about 4 hours, the top's flow and ECO about 5 hours, its
sign-off about 4 hours, the respin 40 minutes and stepping B's sign-off
about 3 hours. A working session lasts 8 hours, so the top has not been
laid out again since the rule changed. A trial of the top's flow on the
partitions' floorplan views (run top-38t) applied the rule's new widths
with no stop and routed globally with no overflow, but its detailed route
did not end, so the rule's spacing beside the trunks is untested. The run
records on the clock trunk rule's width and on the partitions made a
third time give the figures.

| level | last finished layout | commits | sign-off |
|---|---|---|---|
| fft_lane | lane-16, rebuilt by make from an empty build folder | flow and ECO files last changed at e441366, sign-off fc425e1 | SIGNOFF PASS (28 checks); setup +4.4 ps at SS, hold +11.6 ps at FF, shift mode with scan_en timed +2,593.9 ps |
| fft_split | split-16, rebuilt by make from an empty build folder | flow and ECO files last changed at e441366, sign-off fc425e1 | SIGNOFF PASS (28 checks); setup +2.9 ps, hold +11.2 ps, shift mode +3,589.9 ps |
| fft_engine, stepping A | top-37, laid out on lane-16 and split-16 with the trunk rule before b229560 | flow and ECO by make at d04e97e, sign-off a25a191 | SIGNOFF FAIL: 28 checks pass, routing fails (2 M5 spacing violations beside lane_clk[0] and lane_clk[2]); setup +10.3 ps at SS, hold +2.5 ps at FF, shift mode +696.8 ps, drop 1.40% within M7, 405.3 mW; the last SIGNOFF PASS is top-36 at 22d179c, the RTL before the mends with M8 and M9 straps |
| fft_engine, stepping B | top-36b, the respin of top-36, the RTL before the mends | make respin and sign-off at 22d179c | SIGNOFF PASS at 22d179c; not made on the mended stepping A; `make eco-rtl` passes on the mended RTL (15 bench runs and the lane gate probe) |

Open (signoff/pending):

- top_layout: top-37's sign-off fails on routing (above). The next
  layout of the top needs about 5 hours (flow 2 h 10 min and ECO
  2 h 50 min on 12 threads) once the partitions are built, and its
  sign-off about 4 hours at -j 4. Every other check passes on top-37, and
  so do the own checks: floorplan, SLVT, spares, four-state, scan shift
  and idle power. Flat timing misses skew at FF (core_skew).
- stepping_b: stepping B has not been made on the mended stepping A. The
  respin starts from stepping A's routed database, so it waits for the
  top's layout, and its sign-off's [frozen] except list follows the
  names that the respin prints.
- core_skew: flat timing on top-37 reads 94.2 ps at SS and 100.3 ps at
  FF against 100 ps.
- partition_skew: the lane's skew is 51.3 ps and the split's 66.6 ps on
  lane-16 and split-16, against the plan's 50 ps. Sign-off does not judge
  it.
- split_utilization: the split routes at 55.5%, over the floorplan
  check's 53% to 54%.

Weaknesses that are not misses:

- Hold at FF on top-37 is +2.5 ps in sign-off, under the ECO's 12 ps
  margin (top-36: +1.3 ps, on a scan stitch with no cell between two
  flops).
- The trunks at the layer's own width on M5 to M7 have three times the
  resistance of top-37's: about 15 to 20 ps more a 100 um segment by an
  Elmore estimate, varying with each partition's distance. The ECO trims
  the trunks on routed parasitics, but the core domain's skew with the
  new rule has not been read on a layout built on the signed-off
  partitions.
- The detailed router does not keep other nets at a non-default rule's
  spacing where that is over the layer's minimum, hard spacing or not,
  and its own check does not report the table's wide-wire spacing there
  (record The clock trunk rule's width). The flow avoids such widths.
  This is a weakness of the router, not a sign-off item.
- The mutants check passes on the top with 4 survivors (its run at commit
  57dafb9, and again on top-37 at a25a191): radix4_kernel first_valid (valid stuck at 1), fft_lane
  read_mask[1] stuck at 1, the split gate's SE inverted, and the register
  port's recapture of reg_rdata while reg_ack is 1 (survivor 100). None
  changes an output under the specification: the kernel's results
  register is read only under context flags that reset clears; the extra
  bank 1 reads reach no valid word; an always-open split gate only costs
  power, since every valid bit in the split stays 0 while it would be
  closed; and read_data changes only on a new access, which cannot start
  while reg_ack is 1, and keeps its value through rst_n. These are listed
  here and have no test. Stepping B's last draw (on top-35d) also kept
  survivor 28, a half_timer bit; whether it changes any output of
  stepping B was not looked into.
- A pending table generation can wait behind back-to-back early-tlast
  columns, since each held first beat loads before it. This was reasoned
  from the RTL and not simulated.
- The register port's reset detector (the reg_rst_n synchronizer and its
  delayed copy) has no reset, since it samples the reset itself. After
  power-up it is unknown for up to three reg_clk edges, so a request held
  high through the first reg_rst_n pulse may be taken or cancelled. This
  was read in the RTL and not simulated.
- Bank timing rests on the kit's typical-only bank view, so paths through
  the banks are estimates.

Release: release 1.0 is not declared, and no `--release` run exists of
the current design, because the top and stepping B have no layout of it.
The earlier release runs (lane-14, split-15, top-35, top-35d) were on
the RTL before the mends.

## Targets and results

Figures name their run (runs/README.rst). The partitions' figures come
from lane-16 and split-16 (make from an empty build folder; sign-off at
fc425e1, with the same figures as lane-14 and split-15). The top's come
from top-37 where they are marked so (make at d04e97e; its sign-off,
which fails on routing alone, idle power and scan shift at a25a191; flat
timing, the floorplan, SLVT, spare and four-state checks at d04e97e), and
otherwise from earlier runs, laid out before the RTL mends with
M8 and M9 straps. Stepping B's come from top-36b (make
respin and sign-off at 22d179c) and its own checks from top-35d (3b3c3ea,
idle power at c5e729b).

| target | specification | measured | source |
|---|---|---|---|
| column interval | at most 4,608 cycles | 4,608 | signoff bench, test=workload |
| head of column | stepping A first beat at E + 3 on an idle engine, stepping B at E + 2 | 3 cycles idle, and 2 in stepping B; test=head_window also holds the RTL's measured open-gate window (E + 2 at 58 cycles after the lanes' last work, E + 3 at 73) | bench test=head and test=head_window, make eco-rtl |
| core clock at SS | 0.909 ns, no negative slack | lane-16 +4.4 ps; split-16 +2.9 ps; top-37 +10.3 ps (sign-off); flat over all levels +2.9 ps on top-37 | signoff slack; flat_timing.sh |
| hold at FF | no negative slack | lane-16 +11.6 ps; split-16 +11.2 ps; top-37 +2.5 ps (sign-off); flat +6.6 ps (func), +2.5 ps (shift) on top-37 | signoff slack; flat_timing.sh |
| scan shift at 100 MHz | timed | scan_en timed in the shift mode at every level: lane-16 +2,593.9 ps and split-16 +3,589.9 ps at SS (from scan_en); top-37 +696.8 ps at SS; all chains of every level shift in simulation on the routed netlists (the top's 24 chains on top-37) | signoff slack (shift), scan_shift.py |
| SLVT share | at most 28% a level | lane-16 26.9%; split-16 27.4%; top-37 16.2% | slvt_share.py |
| partition utilization | 54% (the floorplan check holds 53% to 54%) | lane-16 53.7%; split-16 55.5% (open) | check_floorplan.py |
| die area | at most 21,920 (lane), 15,930 (split), 165,300 um2 (top) | lane 21,919 um2, split 15,921 um2, top 165,170 um2 (517.536 x 319.14 um) | signoff goals |
| top shape | 1.6:1, channels at most 12 um | 1.622:1 within the check's 3%, channels 10.01 um, the control cluster 117 um | floorplan check |
| pin sides | input west, output east, register port and clocks south | every port on its edge | floorplan check |
| routing layers | partitions M1-M6, top M1-M7, supply included | signal wires within M2-M7 on top-35, within M2-M6 on the partitions; supply grid and pins within M6 in the partitions; top-37's signal wires within M2-M7 (floorplan check), and its grid and pins end on M7 (top-35 and top-36 had M8 and M9 straps); sign-off's routing check on top-37 finds no open, short or wire outside the die, and 2 M5 spacing violations (top_layout) | floorplan check, signoff routing |
| static IR drop | 3% (2% top, 1% partition) | lane-16 0.45%; split-16 0.29%; top-37 1.40% (9.77 mV) within M7, each partition's own power at its instance | signoff ir |
| skew | within 100 ps over the core domain, 50 ps in a partition | flat 94.2 ps at SS and 100.3 ps at FF on top-37 (open; top-36 99.4 and 107.8 ps); lane-16 51.3 ps, split-16 66.6 ps (open); sign-off's clocks check passes on top-37 (clock skew 88.7 ps, port skew 51.2 ps) | flat_timing.sh, signoff clocks |
| idle power | at most 15% of full load | 12.07% on top-37 (busy 189.67 mW, idle 22.89 mW); 12.12% on stepping B (top-35d) | idle_power.py |
| power | reported | 405.3 mW at TT on the workload (top-37, partitions' own runs included) | signoff power |
| spare cells | 2% of cell area, 30 um coverage | lane 2.45%, 21.4 um; split 2.47%, 21.3 um; top-37 2.57%, 23.5 um | spare_coverage.py |
| DRC and LVS | clean | DRC deck and LVS pass on every level; router 0 violations on the partitions; top-37's routing check fails on 2 M5 spacing violations (top_layout) | signoff drc, lvs, routing |
| bench, coverage, mutants | all runs pass; 90% lines and branches | every bench run; coverage and mutants pass on every level | signoff on every level |
| cells (estimates) | top 11,000, lane 24,000, split 20,000; planned top 18,000 at RTL freeze | top 39,156 synthesized cells in sign-off's count (35,023 buffers and ties aside on top-32), within sign-off's ceiling for the planned 36,000; lane 55,548, split 45,165 at synthesis | signoff size |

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
| `make ci` | the test command: reference model, function checks with coverage and mutants on every level, the lane through global placement and the split through its floorplan, each with its early sign-off and floorplan check, the check seen to fail on a bad setting and a narrow outline, and the top synthesized on the floorplanned partitions' views with its early sign-off (1,538 s on a clean clone of commit cee403c with an empty HOME, beside a partition ECO and a trial route of the top) |
| `make bench` | the top-level testbench runs |
| `make bench256` | the same bench at 256 points a lane |
| `make unit` | unit tests of the multiplier, lane, split and a top-level smoke run |
| `make reference` | the reference model's checks against a direct transform |
| `make fft_lane-final` (also `fft_split-`) | a partition from RTL to GDS |
| `make fft_lane-eco` (also `fft_split-`, `fft_engine-`) | the scripted ECO on a routed level (stage 7_eco). Each partition's runs two repair rounds, the second on the first one's extraction (7_eco_1); the split's then ends with a threshold round that moves no cell and no wire (7_eco_2 to 7_eco). The top's runs two rounds: each trims the trunks' delay buffers on the routed parasitics and brings the port registers into the skew window before its repairs; the first routes every net again, and the second, with slew held to 300 ps, only the nets that it changed (7_eco_1, 7_eco_2). A route repair then routes again the nets that the second round's route left in violation (7_eco_3), a hold threshold round and a threshold round swap flavours without moving a cell or wire (7_eco_4, 7_eco_5), and a flat threshold round swaps top cells on the flat setup paths over all levels to SLVT (7_eco). The rounds, the repair and the stages after it carry stamps of their own |
| `scripts/route_picture.sh LEVEL [STAGE]` | the small layout picture of a routed level under runs/ |
| `make fft_engine-final` | the partitions' views, then the top from RTL to GDS |
| `make signoff` | every level to GDS, stepping B's respin, `signoff run` on each level and on stepping B, the project's own checks (floorplan, flat timing, idle power, scan shift, four-state reset, respin readiness, SLVT share, spares), and the hand-off views |
| `bash scripts/own_checks_b.sh` | flat timing, scan shift, four-state reset and idle power on stepping B, from its sign-off's netlist and parasitics (build/signoff/fft_engine_b) |
| `make eco-rtl`, `make respin` | stepping B's patch run on a copy of the RTL, and its metal respin of the top |
| `make handoff` | GDS, abstract, netlist, SPEF and Liberty models at SS, TT and FF for each level and both steppings, stand-alone SDC for both modes, and the spare map (build/handoff) |

flow/fft_engine/trunk_spacing_probe.tcl is outside make and CI. On a
routed top it lists every other net's wire that comes nearer to a clock
trunk than the LEF's spacing table asks, which the router's own check
does not report. It ran on top-37's databases at commit 6179dd8. The
trial route top-38t, whose detailed route did not end, was not probed.

runs/signoff.csv is written by `signoff run --record`. The documents are in
doc/: the specification (plan.rst), the interface guide (interface.rst),
the review table (design_review.rst), the implementation notes
(implementation.rst) and the integration guide (integration.rst).
