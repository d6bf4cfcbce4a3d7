Swordfish FFT engine integration guide
======================================

The engine is one hardened block, fft_engine, which the chip places 16
times. Inside it, four lane partitions (fft_lane) and one split partition
(fft_split) stand in a row, west to east in data-flow order, over a strip
of top-level logic along the south edge. Columns enter on a 256-bit
AXI4-Stream port on the west edge, spectra leave on a matching port on the
east edge, and software configures the engine over a 32-bit register port
on its own clock, on the south edge. This guide gives what you need to
place, connect, power and time the block. What the ports and registers do
is in the interface guide, and the transform, the clocking and the
floorplan are derived in the Swordfish FFT engine specification.

Figures that move with each closure run (outline, pin spans, insertion
delays, slacks, drops) stand only in the table under Current figures, and
the text refers to them by name.

Placement
---------

The block was built, timed and signed off in R0. Its outline is the die
size in Current figures, with the supply straps running north to south.
The abstract (fft_engine.lef) obstructs M1 to M7 over the whole block, so
chip wires on those layers go around it, and M8 and M9 are free for your
own wires and grid. Leave room on the west and east edges for the two
streams and on the south edge for the register port, clocks, resets and
scan.

======================  ====================================================  =====  =====
group                   ports                                                 layer  edge
======================  ====================================================  =====  =====
input stream            s_axis_tdata[255:0], s_axis_tvalid, s_axis_tlast,     M4     west
                        s_axis_tready
output stream           m_axis_tdata[255:0], m_axis_tvalid, m_axis_tlast,     M4     east
                        m_axis_tready
clocks and resets       clk, rst_n, reg_clk, reg_rst_n                        M5     south
register port           reg_req, reg_write, reg_addr[7:0], reg_wdata[31:0],   M5     south
                        reg_ack, reg_rdata[31:0]
scan                    scan_en, scan_in[23:0], scan_out[23:0]                M5     south
supplies                VDD, VSS                                              M7     straps
======================  ====================================================  =====  =====

Each stream's pins run from south to north at the height of the strip,
tdata[0] first and then tdata[255], tvalid, tlast and tready, 96 nm apart.
The south pins form one group below lane 1, from west to east: clk, rst_n,
reg_clk, reg_rst_n, scan_en, reg_req, reg_write, reg_addr, reg_wdata,
reg_ack, reg_rdata, and the top's own scan_in and scan_out. Each
partition's eight scan pins (its scan_in and scan_out) sit on the south
edge below that partition. The pin spans are in Current figures and the exact places in the abstract. Every stream and register port is driven by
or captured in a flip-flop next to its pin.

Clocks
------

=========  ==========  ================  ============  ===================================
clock      port        functional        shift         drives
=========  ==========  ================  ============  ===================================
clk        clk         909 ps (1.1 GHz)  10 ns         everything but the register port's
                                                       capture and response registers
reg_clk    reg_clk     4.0 ns (250 MHz)  10 ns         register port capture and response
=========  ==========  ================  ============  ===================================

The two clocks are asynchronous in both modes, and every path between them
crosses through a two-flop synchronizer or is held stable under a
synchronized request. You can stop reg_clk between accesses, because the
streams and the core do not use it. The block's timing assumes 30 ps of setup and 8 ps of
hold uncertainty on both clocks, and 5% on-chip variation early and late.
The mean clock arrival at the registers, with the SDC's BUFx4 driving the
clock port, is given at each corner in Current figures, and the timing
models carry the spread from the port as min_clock_tree_path and
max_clock_tree_path. Balance your clock tree so that your flops at the
stream ports are clocked at the engine's mean arrival, because the port
budgets below count from it.

Resets
------

Both resets are active low and asserted asynchronously, and each is
released through a reset synchronizer in its own domain.

=========  ============  ===========  ==============================================
reset      domain        minimum low  effect
=========  ============  ===========  ==============================================
rst_n      clk           40 ns        core, both streams (s_axis_tready and
                                      m_axis_tvalid low), and reg_ack held low
reg_rst_n  reg_clk       40 ns        register port only; the streams go on
=========  ============  ===========  ==============================================

The 40 ns cover the other domain's synchronizer release and one handshake
round trip. Drive each reset from your own reset controller at least that
long. The SDC bounds only the wire from each reset port to its
synchronizer (909 ps), so the release needs no timing against the engine's
clocks.

Modes and scan
--------------

=====  =====================  =============================  ===================
mode   clocks                 held                           SDC
=====  =====================  =============================  ===================
func   clk 909 ps,            scan_en = 0                    fft_engine_func.sdc
       reg_clk 4.0 ns
shift  both at 10 ns          rst_n = 1, reg_rst_n = 1       fft_engine_shift.sdc
       (100 MHz)
=====  =====================  =============================  ===================

Hold both resets high while you shift, because the reset synchronizers are
not on the chains and would clear the flops that they feed. scan_en also
opens the five root clock gates, so the partitions' clocks run in shift.
Capture cycles run with scan_en at 0 under the functional mode's timing.
The shift mode does not hold scan_en. It comes straight from its port, and
its rise before shift and its fall before capture are timed against both
clocks at the shift period, to every scan flop's SE, the root clock gates'
test enable and the partitions' reset ORs.

The block has 24 chains, which never mix clocks:

==============  ==============  =======
ports           chains of       clock
==============  ==============  =======
scan_in[3:0]    lane 0          clk
scan_in[7:4]    lane 1          clk
scan_in[11:8]   lane 2          clk
scan_in[15:12]  lane 3          clk
scan_in[19:16]  split           clk
scan_in[22:20]  top             clk
scan_in[23]     top             reg_clk
==============  ==============  =======

Each chain runs from scan_in[k] to scan_out[k]. The chain lengths are in
Current figures. Every scan flip-flop has only an inverted output, so the
data inverts once at each flop, and your test program must take each
chain's parity from the netlist.

Port budgets
------------

Each budget is the time outside the block, counted from the engine's mean
clock arrival at its registers. The minimum is 0 for every port, so your
side must hold its data until that arrival.

=================  ========================================  ========  ==================  ==================
interface          ports                                     clock     func                shift
=================  ========================================  ========  ==================  ==================
input stream       s_axis_* (in and out)                     clk       360 ps              360 ps
output stream      m_axis_* (in and out)                     clk       410 ps              410 ps
register port      reg_* (in and out)                        reg_clk   2.0 ns              2.0 ns
scan, clk          scan_in[22:0], scan_out[22:0]             clk       364 ps (40%)        4.0 ns (40%)
scan, reg_clk      scan_in[23], scan_out[23]                 reg_clk   1.6 ns (40%)        4.0 ns (40%)
scan enable        scan_en                                   clk and   held at 0           4.0 ns (40%)
                                                             reg_clk                       against each
=================  ========================================  ========  ==================  ==================

The inputs are timed with a BUFx4_ASAP7_75t_R driving them and the outputs
with 10 fF of load. The registers on the port paths are clocked within
5% of the period (45.45 ps on clk) of the mean arrival at every corner,
and the port skew in Current figures gives what the block reaches.

Power
-----

VDD and VSS are the block's M7 straps, 0.544 um wide, running the full
height of the block every 10.8 um for each net, with VSS and VDD 5.4 um
apart. The abstract gives each strap as a pin. Run your M8 and M9 grid
across them and drop vias onto every strap.

Sign-off feeds each rail over all of its M7 straps with ideal supplies,
and counts the top's own cells and each partition's own power at its
instance. The project's own drop run of the top (run top-19, not repeated
on top-35) adds the partitions' load and assumes the chip's bumps:

* bumps on a 40 um pitch for each of VDD and VSS, on one checkerboard with
  the VSS bumps 20 um from the VDD bumps in x and y, each modelled as its
  16 um pad footprint on the M7 straps rather than as one point
* 0.7 V supply at the typical corner, with the workload's activity
* 3 mW for each of the 46 banks

The 3% that the chip allows on each rail is shared as 2% from the bumps to
the partitions' supply pins, which the top's own grid takes, and 1% inside
each partition, because the drops add. A coarser bump pitch, or bumps that
do not stand over the block, leaves the top's 2% unproven. The drops and
the block's power are in Current figures.

Views
-----

``make handoff`` writes the views from the signed-off databases into
build/handoff, one folder for each level and stepping: fft_lane,
fft_split, fft_engine_a and fft_engine_b. Run it after ``make signoff``,
whose extraction it copies, and after ``make respin`` and stepping B's own
sign-off (``signoff run signoff/fft_engine_b.toml``). You need only the
fft_engine folders to place the block. The partitions' folders serve a
flat timing run of your own. build/handoff/MANIFEST.txt lists every item that was
written, its source, whether it passed, and each file's SHA-256.

==================  =============================  ===================================================
file                corners or modes               contents
==================  =============================  ===================================================
NAME.gds            none                           layout, with the partitions merged at the top; the
                                                   banks (fakeram_256x64) are empty cells, as the kit
                                                   ships them, so your GDS merge must supply them
NAME.lef            none                           abstract: pins, and obstructions on M1 to M7
NAME.v              none                           gate netlist without fill, taps, decap or supplies;
                                                   the top's instantiates fft_lane and fft_split
NAME_CORNER.spef    SS, TT, FF                     parasitics of the level's own nets; the kit has one
                                                   set of extraction rules, so the three are one
                                                   extraction
NAME_CORNER.lib     SS, TT, FF                     timing model of the functional mode
NAME_MODE.sdc       func, shift                    the level's constraints, standing alone
spares.tsv          both steppings                 every spare cell of every level
respin/             none                           the respin script and the stepping B patch
==================  =============================  ===================================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). Sign-off times both modes at all three corners.

Each timing model is written in a session with its corner alone, because
with several corners loaded every model gets the slow corner's
clock-to-output, which hides hold at the next level. It is written without
the clock port's driving cell, which the timer would otherwise count into
every arc. The models describe the functional mode: scan_en carries no arc,
since it is held at 0, while the scan inputs and outputs keep their arcs
to the functional clocks.

The SDC files name no file of the build machine. Their port delays are
plain numbers against a -reference_pin, the register whose clock arrival
lies nearest the mean at all three corners, and ``make handoff`` reads
each in a fresh sta session with only the kit's Liberty, the partitions'
timing views and the netlist, and fails it on any warning. Because the
reference register is chosen over all three corners, a slack read with
these files can differ by a few ps from sign-off's, which chooses it at
each corner.

spares.tsv gives, for each spare, its level, group, cell, place (lower
left corner in the level's own frame; the partitions' origins at the top
head the file), orientation, clock and the leaf that drives it for flops,
and the nearest chain flop on the same clock, where a respin would stitch
it. The last columns say whether the respin script takes the spare by its
group's name, whether stepping B uses it and, for a flop, where it stands
in its chain. The partitions' spares are the same in both
steppings. scripts/spare_map.py writes the file, reading at run time which
spares flow/eco/respin.tcl takes and which ones stepping B's database uses.

respin/ holds copies of flow/eco/respin.tcl and eco/stepping_b.patch. From
the repository's root, ``make respin ECO_START=...`` with stepping A's
routed top writes stepping B's database and GDS under build/eco, and
``make eco-rtl`` runs the patched RTL's testbench. ``make handoff`` fails
stepping B's items when that database is missing or older than stepping
A's, and its GDS or parasitics when the respin or stepping B's sign-off
has not written them.

Stepping B
----------

Stepping B changes only the top's metal, with the clock network unchanged
and no cell added, moved or resized, and both partitions are stepping A's.
Its own sign-off holds the ports, placement, clock tree and the layers up
to M1 to stepping A, except on the nets of the spares that it joins. What
you can see at the ports:

* The lane clock gates open on the registered s_axis_tvalid, so on an idle
  engine the first beat of a column is accepted at edge E + 2 instead of
  E + 3 (E is the edge that first samples tvalid high).
* STATUS bit 3 becomes column_short: set when a column's tlast comes
  early, cleared by writing 1, and cleared by rst_n. In stepping A it
  reads 0.
* The sticky bit's flop is a spare on clk that joins the chain nearest
  it, so one chain of the top is one flop longer (Current figures).
* The gate enable and tready logic use the spare groups that stepping A
  placed beside the root gates and the input port's valid register.

Pin positions, supplies, port budgets and the partitions' views are the
same in both steppings.

Estimates
---------

The banks have only a typical timing view, so the block's timing takes
10% extra derate on them, and the figures below rest on that view and are
estimates:

* every setup and hold slack inside the lanes and the split, and the flat
  timing over all levels
* the block's power and every static drop, which assume 3 mW for each bank
* the partitions' insertion delays, which include the banks' clock pins on
  the leaves

The port arcs of the timing models do not pass through a bank, because
every port is registered at the top.

Current figures
---------------

Refresh this table from the runs named in its last column when a run
replaces them. The top has not been laid out with the current RTL, grid and
constraints, so its rows still come from runs with the M8 and M9 straps and
the RTL before the register port, register file and sequencer changes of
the interface guide's Where requests meet. The top's figures are from run top-35, which signs off at
the redrawn outline on the partitions of runs lane-14 and split-15 (record
The top's route repair, and the own checks on the routed top). Its slacks,
port skew, static drop and power are sign-off's, and the flat timing is the
project's own run on the same database. The idle power was measured on
top-34, whose netlist top-35 keeps unchanged. The outline, pins, partition
origins, supply straps and scan chains were read from top-35's routed
database and netlists. The mean clock arrivals were measured on it in one
STA session for each corner, with that corner's Liberty, the partitions'
timing views, sign-off's parasitics and propagated clocks, and they agree
with sign-off's own means to 0.1 ps. The partitions' figures are from runs
lane-14 and split-15. Stepping B's are from run top-35d, make respin on
top-35, and its sign-off (record Stepping B with stepping A's nets held).
The spares are counted in the hand-off's spare map from these databases.
One row, the drop of the top with the partitions, has not been refreshed,
and its source says so.

==================================  ==============================================  ===================
figure                              value                                           source
==================================  ==============================================  ===================
die size                            517.536 x 319.14 um                             top-35
partition origins (R0)              u_lane0 (17.760, 83.700), u_lane1 (121.296,     top-35
                                    83.700), u_lane2 (224.832, 83.700), u_lane3
                                    (328.368, 83.700), u_split (431.904, 83.700)
partition outlines                  lane 93.528 x 234.36 um, split 67.932 x         lane-14, split-15
                                    234.36 um
input stream pins                   x = 0, y 30.05 to 54.84 um                      top-35
output stream pins                  x = 517.536, y 29.95 to 54.74 um                top-35
south pins                          y = 0, x 129.79 (clk) to 138.17 um, and         top-35
                                    eight scan pins below each partition (x 68.45
                                    to 470.23 um in all)
supply straps                       51 VDD, 52 VSS; VSS at x = 2.78 + 10k um,       top-35
                                    VDD at x = 7.78 + 10k um (left edges)
clk mean arrival at registers       SS 653.4 ps, TT 485.3 ps, FF 388.8 ps           top-35, STA at each
                                                                                    corner
reg_clk mean arrival at registers   SS 68.1 ps, TT 49.4 ps, FF 39.0 ps              top-35, STA at each
                                                                                    corner
port skew                           21.3 ps at SS against 45.45 ps                  top-35 sign-off
setup slack at SS                   top +10.9 ps (top-35), lane +4.4 ps, split      sign-off
                                    +2.9 ps (split-15)
hold slack at FF                    top +1.3 ps (top-35), lane +11.6 ps, split      sign-off
                                    +11.2 ps
flat timing over all levels         setup +2.9 ps at SS (-25.4 ps on top-35         top-36, flat_timing
                                    before the flat threshold round), hold at
                                    FF +5.2 ps in func and +1.3 ps in shift
core clock skew, flat               99.4 ps at SS, 107.8 ps at FF, against 100 ps   top-35, flat_timing
scan chain lengths (flops)          lanes 1,039 to 1,040, split 575 to 576, top     top-35
                                    2,396, 2,396 and 2,397 on clk, 75 on reg_clk
stepping B chain change             scan_in[20] grows from 2,396 to 2,397 flops     top-35d
static drop, top                    VDD 1.59%, VSS 1.77% (the top's cells, and      top-35 sign-off
                                    each partition's own power at its instance)
static drop, top with partitions    VDD 1.33%, VSS 1.62% (bump footprints)          top-19, own run,
                                                                                    not yet refreshed
static drop, partitions             lane 0.45%, split 0.29%                         lane-14, split-15
power (workload, TT)                405.4 mW, idle 12.12% of full load              top-35 sign-off,
                                                                                    idle on top-34
spares                              lane 1,575, split 1,274, top 1,740 (ties        spare map of
                                    aside); stepping B uses 17 of the top's         top-35 and top-35d
stepping B enable setup at SS       +262.8 ps, the respin's own estimate on         top-35d, respin
                                    top-35d (lane gate 3); +89.2 ps estimated on
                                    stepping A before the respin
stepping B sign-off                 setup +10.8 ps at SS, hold +1.3 ps at FF, port  top-35d sign-off
                                    skew 21.3 ps, drop VDD 1.59% and VSS 1.77%,
                                    405.4 mW
==================================  ==============================================  ===================

Open items
----------

The block is not signed off, and these items stand open:

* Flat timing over all levels passes setup and hold on top-36, top-35
  with the top's flat threshold round (four buffers on
  u_sequencer/seq_init's path to SLVT). Every other figure below is
  top-35's, which top-36 repeats in sign-off. Stepping B's flat timing
  was measured on top-35d (-25.9 ps on that endpoint), not on top-36b.
* The core clock skew over all levels is 107.8 ps at FF against 100 ps
  (99.4 ps at SS). The lane's own skew is 51.3 ps and the split's
  66.6 ps, against the plan's 50 ps.
* The split routes at 55.5% utilization against the floorplan check's
  53% to 54%.
* The top (run top-35) signs off, but make has not rebuilt it from a
  clean checkout.
* Hold at FF on the top is +1.3 ps, on a scan stitch with no cell between
  two flops.
* Stepping B (run top-35d) signs off, but the flat timing and the core
  skew above hold for it too (setup -25.9 ps on the same endpoint, skew
  107.6 ps at FF), since it cannot change a cell.
