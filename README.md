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

![routed top-35 (commit 741d7cb), whose cells and wires top-36 keeps: four lanes and the split over the 83 um strip](runs/fft_engine_route.png)

## Status

**The design is not signed off.** A design with an open item is not
signed off, and signoff/pending lists every open item with its best
figure and its cause. Each level's own `signoff run` gives SIGNOFF PASS:

| level | run | commits | sign-off |
|---|---|---|---|
| fft_lane | lane-14 (rebuilt byte for byte as lane-15) | flow 2136593, ECO c6ec7f4, sign-off e1b2e80 | SIGNOFF PASS; setup +4.4 ps at SS, hold +11.6 ps at FF |
| fft_split | split-15 | flow 1e7fdab, ECO 9a93f82, sign-off 064b7c4 | SIGNOFF PASS, also with `--release`; setup +2.9 ps, hold +11.2 ps |
| fft_engine, stepping A | top-36 (top-35 with the flat threshold round) | flow 6e9f404, ECO rounds 1bd4b23, route repair 741d7cb, hold, threshold and flat threshold rounds 22d179c | SIGNOFF PASS at 22d179c (29 checks); setup +10.9 ps, hold +1.3 ps |
| fft_engine, stepping B | top-36b, `make respin` on top-36 | respin and sign-off 22d179c | SIGNOFF PASS at 22d179c (30 checks, [frozen] against top-36 among them); setup +10.8 ps, hold +1.3 ps, head of column 2 cycles |

Closed in the latest runs (records in runs/): flat setup. The top's ECO
stage now ends with a flat threshold round, which times the top flat with
the partitions and swaps top cells on the flat setup paths to SLVT, with
no cell or wire moved (record The top's flat threshold round). On top-35's
stage it swapped four buffers on u_sequencer/seq_init's path into the
split: that endpoint went from -25.4 to +50.5 ps, and flat timing on
top-36 passes setup and hold in both modes at both corners (setup +2.9 ps
at SS, hold +5.2 ps func and +1.3 ps shift at FF). The flat check still
fails at FF, on skew alone (core_skew). The round's rerun of the hold and
threshold rounds gave top-35's database byte for byte, so top-36 is top-35
with four new masters. On top-36, sign-off passes with the figures of
top-35 (port skew 21.3 ps against 45.45 ps, the drop at 1.59% VDD and
1.77% VSS against 2%, 405.4 mW), four-state reset passes, and idle power
passes at 12.12% (busy 189.70 mW, idle 22.99 mW). Stepping B was made
again from top-36 (top-36b: the same 37 nets changed, 17 spares, 0
violations after the second route iteration, every held net's wire
unchanged) and signs off. Not run on top-36 or top-36b: scan shift (run
on top-34's netlist, whose chains top-36 keeps, and on top-35d), stepping
B's own checks (flat timing, four-state, scan shift and idle power ran on
top-35d), the hand-off views (written from top-35 and top-35d), and the
`--release` runs (passed on top-35 and top-35d). Earlier: the respin
holds every net of stepping A that it does not change as a FIXED wire
(record Stepping B with stepping A's nets held), and the top at its
outline signs off (record The top's route repair, and the own checks on
the routed top).

Open (signoff/pending):

- flat_timing_b: stepping B's flat timing and other own checks were last run on
  top-35d, not on top-36b.
- core_skew: the core domain spreads 99.4 ps at SS (within 100 ps) and
  107.8 ps at FF on top-36 (stepping B, top-35d: 99.1 and 107.6 ps). It is
  the only miss of the flat timing check on top-36.
- partition_skew: the lane's skew is 51.3 ps and the split's 66.6 ps,
  against the plan's 50 ps. Sign-off does not judge it.
- split_utilization: the split routes at 55.5%, over the floorplan
  check's 53% to 54%.
- top_rebuild: make has not rebuilt the top from a clean checkout. top-35
  was built stage by stage at the commits above; top-36's last stage ran
  by make at 22d179c on it. A clean rebuild of the partitions was started
  in a folder of its own: the split's flow reproduced split-15's routed
  database byte for byte (same MD5 of 6_final.odb), and the lane's
  detailed route was stopped twice by the kernel's out-of-memory killer
  while the top's sign-offs ran beside it.

Weaknesses that are not misses:

- Hold at FF on the top is +1.3 ps, on a scan stitch from
  u_output_port/buffer_data[9][57] to buffer_data[5][58] with no cell
  between them. That is under the ECO's 12 ps margin. The hold threshold
  round has nothing to swap there.
- The mutants check passes on the top with 3 survivors (its run at
  commit c8d08cc, with the bench run test=head_window): radix4_kernel
  first_valid (valid stuck at 1), fft_lane read_mask[1] stuck at 1, and
  the split gate's SE inverted. The run on top-35's sign-off had a fourth,
  a constant bit of the sequencer's half_timer, which test=head_window now
  kills. The three left change no output under the specification: the
  kernel's results register is read only under context flags that reset
  clears; the extra bank 1 reads reach no valid word; and an always-open
  split gate only costs power, since every valid bit in the split stays 0
  while it would be closed. These are listed here and have no test.
  Stepping B's draw keeps the fourth as well (survivor 28, the
  half_timer bit): its bench expects the first beat at E + 2 on both
  sides of the open-gate window, because stepping B's gates open on the
  valid input. Whether that bit changes any output of stepping B was not
  looked into.
- Bank timing rests on the kit's typical-only bank view, so paths through
  the banks are estimates.

`signoff run --release`: fft_lane gives SIGNOFF PASS (29 checks) and
fft_split SIGNOFF PASS (29 checks) on lane-14 and split-15, both started
at commit e3d0d58, before the bench gained test=head_window (commit
4d7ce0e). fft_engine gives SIGNOFF PASS (30 checks) on top-35 from the
tree of commit 3b3c3ea, with test=head_window, and stepping B SIGNOFF
PASS (31 checks) on top-35d from the tree of commit 14806b9 (records in
build/signoff/*_release; record Stepping B with stepping A's nets held).
These release runs were not repeated on top-36 and top-36b. Release 1.0 is not declared, because the items above stay open, and make
has not rebuilt the top from a clean checkout.

## Targets and results

Figures name their run (runs/README.rst). The partitions' figures come from
lane-14 and split-15, and the top's from top-36 (sign-off, flat timing,
four-state reset and idle power at 22d179c; the other own checks on
top-35 at 741d7cb, and scan shift on top-34's netlist at f0eee5f).
Stepping B's come from top-36b (make respin and sign-off at 22d179c) and
its own checks from top-35d (3b3c3ea, idle power at c5e729b).

| target | specification | measured | source |
|---|---|---|---|
| column interval | at most 4,608 cycles | 4,608 | signoff bench, test=workload |
| head of column | stepping A first beat at E + 3 on an idle engine, stepping B at E + 2 | 3 cycles idle, and 2 in stepping B; test=head_window also holds the RTL's measured open-gate window (E + 2 at 58 cycles after the lanes' last work, E + 3 at 73) | bench test=head and test=head_window, make eco-rtl |
| core clock at SS | 0.909 ns, no negative slack | lane-14 +4.4 ps; split-15 +2.9 ps; top-36 +10.9 ps (sign-off); flat over all levels +2.9 ps on top-36 (-25.4 ps on top-35) | signoff slack; flat_timing.sh |
| hold at FF | no negative slack | lane-14 +11.6 ps; split-15 +11.2 ps; top-36 +1.3 ps; flat +5.2 ps (func), +1.3 ps (shift) on top-36 | signoff slack; flat_timing.sh |
| scan shift at 100 MHz | timed | shift mode setup +698.2 ps at SS on top-35; all chains of every level shift in simulation on the routed netlists | signoff slack (shift), scan_shift.py |
| SLVT share | at most 28% a level | lane-14 26.9%; split-15 27.4%; top-35 16.1% | slvt_share.py |
| partition utilization | 54% (the floorplan check holds 53% to 54%) | lane-14 53.7%; split-15 55.5% (open) | check_floorplan.py |
| die area | at most 21,920 (lane), 15,930 (split), 165,300 um2 (top) | lane 21,919 um2, split 15,921 um2, top 165,170 um2 (517.536 x 319.14 um) | signoff goals |
| top shape | 1.6:1, channels at most 12 um | 1.622:1 within the check's 3%, channels 10.01 um, the control cluster 117 um | floorplan check |
| pin sides | input west, output east, register port and clocks south | every port on its edge | floorplan check |
| routing layers | partitions M1-M6, top M1-M7 | signal wires within M2-M7 on top-35, within M2-M6 on the partitions | floorplan check |
| static IR drop | 3% (2% top, 1% partition) | lane-14 0.45%; split-15 0.29%; top-35 VDD 1.59%, VSS 1.77%, with each partition's own power at its instance | signoff ir |
| skew | within 100 ps over the core domain, 50 ps in a partition | flat 99.4 ps at SS and 107.8 ps at FF on top-36 (open); lane-14 51.3 ps, split-15 66.6 ps (open); port skew 21.3 ps on top-35 against 45.45 ps | flat_timing.sh, signoff clocks |
| idle power | at most 15% of full load | 12.12% on top-36 (busy 189.70 mW, idle 22.99 mW); 12.12% on stepping B (top-35d) | idle_power.py |
| power | reported | 405.4 mW at TT on the workload (top-36, partitions' own runs included) | signoff power |
| spare cells | 2% of cell area, 30 um coverage | lane 2.45%, 21.4 um; split 2.47%, 21.3 um; top 2.58%, 23.5 um | spare_coverage.py |
| DRC and LVS | clean | every level: DRC deck and LVS pass, router 0 violations (top-35 after the route repair) | signoff drc, lvs, routing |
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
| `make ci` | the test command: reference model, function checks with coverage and mutants on every level, the lane through global placement and the split through its floorplan, each with its early sign-off and floorplan check, the check seen to fail on a bad setting and a narrow outline, and the top synthesized on the floorplanned partitions' views with its early sign-off (1,026 s on a clean clone of commit 9caf7c5 with an empty HOME) |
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

runs/signoff.csv is written by `signoff run --record`. The documents are in
doc/: the specification (plan.rst), the interface guide (interface.rst),
the review table (design_review.rst), the implementation notes
(implementation.rst) and the integration guide (integration.rst).
