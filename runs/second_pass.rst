Second pass: head of column, top clock tree, routed ECO
=======================================================

This pass changes stepping A's RTL once more (review S7), rebuilds the top
with a new clock tree and scan order, and adds a scripted ECO stage on the
routed partitions. Runs top-18 and top-19 start from the same synthesis,
floorplan and placement (6 threads); top-18 was stopped in detailed
routing once top-19's tree proved better.

Head of column
--------------

The input port now raises tready on a granted column once the lane gates'
enable (lane_clock_enable) is high, and the stepping B patch moves that
input onto the new gate enable with the gates. On an idle engine stepping A
still takes the first beat at E + 3 (bench test=head). Stepping B's bench
and lane gate probe (``make eco-rtl``) read::

  FIGURE head_gate_cycles 1
  FIGURE head_cycles 2
  PROBE PASS: 2 openings
  run_rtl: stepping B bench and lane gate probe pass

The top's function checks pass on the new RTL (``signoff run ... --only
lock,design,bench,coverage,mutants``: bench 15 of 15, coverage 3 of 3,
mutants 2 of 2). The respin script now also moves every input port gate
that reads lane_clock_enable (one pin, ``u_input_port/_6770_/A``) onto the
new enable and checks it, and ``respin_ready.py`` checks that tready reads
lane_clock_enable (6 of 6 pass).

Root gate trunks
----------------

In top-17 each root gate drove the wire to its partition's clock pin alone
(up to 364 um, 0.52 ns of slew at SS), and the lanes' registers arrived
between 541 and 697 ps while the top's spread from 547 to 730 ps. Each gate
is now an ICGx4 with BUFx12 repeaters every 100 um, and BUFx2 delay cells
ahead of it bring its partition's registers (pin arrival plus the mean of
the view's minimum and maximum clock tree path) to the top registers' mean
at SS. On top-19's tree, from the flow's log::

  trunks: top registers' mean clock arrival 603.4 ps
  trunks: u_lane0 registers at 598.6 ps (pin 378.3, view 220.3) after 6 delay buffers
  trunks: u_lane3 registers at 616.3 ps (pin 396.0, view 220.3) after 2 delay buffers
  trunks: u_split registers at 626.4 ps (pin 410.8, view 215.6) after 1 delay buffers

The trunks' slew at the partitions' pins is 24 to 32 ps at SS.

Register tree
-------------

top-18 kept the builder's tree over the whole die. Its arrivals at SS,
estimated after the tree (``4_cts.odb``), by region:

===========================  ==============  ================
registers                    top-18 (ps)     top-19 (ps)
===========================  ==============  ================
strip, all logic             581 to 811      580 to 662
strip, x from 500 um         611 to 812      592 to 622
channels, logic (88)         588 to 670      548 to 616
channels, spares (141)       591 to 870      547 to 762
tree depth (buffers)         11 to 12        8 to 9
hold after repair            -38.8 ps        +10.0 ps (margin)
hold buffers                 3,703, stopped  1,651
===========================  ==============  ================

The late east registers of top-18 followed the tree's branch points, which
the builder put in the channel between lanes 2 and 3 (x 335 um, y 164 to
283 um) and then ran back to the strip through long wires. It sized the
tree for the bounding box of all its sinks, and 219 flops stand above the
strip, most of them spares in the channels. top-19 takes those flops off
the clock before the builder runs and hangs each channel's flops on a riser
of two BUFx16f steps (125 um apart) fed one level above the nearest leaf.
The highest spares remain the latest registers of the top (762 ps).

Scan chains
-----------

The top's chains now run in rows that loop out from the scan pins and back.
On top-18's placement the last flops stand 14 to 75 um from scan_out
(columns left them up to 385 um away), for 43,905 um of chain wire against
26,553.

Partition ECO
-------------

The partitions' routed databases go through ``flow/common/eco.tcl``
(``make fft_lane-eco``, ``fft_split-eco``, stage ``7_eco``), recorded in
``eco.rst``. With the script as committed, sign-off reads the lane at
setup SS +3.4 ps, hold FF +8.8 ps (under the 10 ps that flat timing needs
inside a block), no slew miss and 26.8% SLVT, and the split at +5.5 ps,
+11.5 ps and 27.3%, both with DRC and LVS passing. Both partitions'
detailed routes were stopped by the machine's memory limit more than once
while the top routed beside them (the top's router peaked at 36 GB). Only one
detailed route of the top, or two of the partitions, fit in memory at a
time.

Routed top
----------

top-19's detailed route took 60 minutes on 6 threads (16,106 violations
after the first iteration, 2,747 after the second, 0 at the end) and peaked
at 36.5 GB. An earlier attempt at the same route was stopped by the memory
limit after 71 minutes with 23 violations left. signoff on the routed top,
without DRC and before any ECO (run ``build/signoff/top19``)::

  fail setup/func/SS: -0.082036 ns (at least 0), u_crossbar/out_valid[3]$_SDFF_PN0_/QN to u_crossbar/pair_in_data[76]$_DFFE_PP_/D; 310 of 16169 endpoints miss, by 7.314 ns in all
  fail hold/func/FF: -0.012431 ns (at least 0), u_lane0/xbar_out_data[115] to u_crossbar/out_data[115]$_DFFE_PP_/D; 201 of 16165 endpoints miss, by 0.9991 ns in all
  fail hold/func/TT: -0.004679 ns (at least 0), u_sequencer/compute_butterfly[3]$_SDFFE_PP0P_/QN to u_sequencer/compute_butterfly[4]$_SDFFE_PP0P_/SI; 1 of 16165 endpoints miss
  fail slew/func/SS: 238 pins over; worst u_crossbar/place17794/A 0.5097 ns (at most 0.32)
  fail cells: 35023 cells (at most 33000), buffers and ties aside; 22000 planned
  fail slew/func/TT: 223.95 ps (at most 60), spare_5_6_sdfh_1/CLK; 151 of 7540 pins over
  PASS  crossings    6 of 6 items passed

The port skew of top-17 (52 ps at three output port registers) is gone,
but the risers brought a new clock slew miss: each BUFx16f step drives up
to 125 um of wire and its flops, and 151 clock pins in the channels see up
to 224 ps at TT against 60 ps.

Against top-17, hold at FF improves from -22.8 to -12.4 ps and the trunks'
slew misses are gone; the slew misses left are data nets in the crossbar,
which the repair at global route (skipped) would have taken. Setup is no
better, because the crossbar's paths into the pair bus still miss without
that repair. Both are the routed ECO's work, which has not run on the top.

Flat timing over all levels (``flat_timing.sh``, top-19 with the split's
ECO stage and the lane's first pass)::

  flat_timing: mode=func corner=slow wns_ps=-118.0 tns_ps=-11986.5 hold_ps=9.0 skew_ps=189.3 registers=27486
  flat_timing: mode=func corner=fast wns_ps=130.6 tns_ps=0.0 hold_ps=-21.4 skew_ps=156.7 registers=27486
  flat_timing: func slow: clock arrival top 506.2 to 695.5 ps (7459 pins)
  flat_timing: func slow: clock arrival u_lane0 551.4 to 607.6 ps (4375 pins)
  flat_timing: func slow: clock arrival u_lane3 599.7 to 655.9 ps (4375 pins)
  flat_timing: func slow: clock arrival u_split banks 588.4 to 641.3 ps (6 pins)

The skew at SS stays near 190 ps. Its ends are now the top's own flops: the
channel risers' lowest step at 506 ps and their highest spares at 696 ps.
The lanes, balanced within 18 ps by the trunk script at placement, arrive
up to 48 ps apart once routed, so the trunk delay must be set again on the
routed database. The riser steps must be balanced rather than chained.

Respin of the routed top
------------------------

The respin script (``flow/eco/respin.tcl``, run as ``make respin`` but on 8
threads) took top-19's ``6_final.odb`` to stepping B. From its log::

  respin: u_input_port/_6770_/A moves to the new gate enable
  respin: spare_0_7_sdfh_1 joins the chain of scan_in[20] after u_register_file/access_index\[0\]$_DFFE_PP_ (5.7 um), ahead of u_register_file/read_data\[16\]$_SDFFE_PN0P_/SI
  respin: 27 nets changed, 15 of them had wires
  respin: detailed route done, 23 other nets rerouted, 0 violations left
  respin: 12 spares, farthest join 113.0 um
  respin: PASS lane gate enables, column_short next state and STATUS read as the patch gives them
  respin: PASS no cell added, removed, moved or resized (279463 cells)
  respin: PASS clock network unchanged (893 nets)
  respin: PASS no changed net on M1 (50 nets with wires, 193 V1 vias onto pins)
  u_lane_gate3/u_cell/ENA (ICGx4_ASAP7_75t_R)  916.4 1051.8 -135.4 (VIOLATED)

The router's pass over the whole top took 17 minutes on 8 threads (172
violations after it, 0 after three more). A first attempt on 3 threads was
stopped after 20 minutes at 20% of that pass. Both changes reach stepping
A's nets in top-level metal alone, so RTL freeze is declared at commit
178c044. The new gate enable misses setup at SS by 135 ps, because the
spares that form it stand far from valid_q and the gates; stepping B is
not signed off.

Other checks on top-19
----------------------

``idle_power.py`` on the routed levels (top-19 with the split's ECO stage
and the lane's first pass)::

  idle_power: busy_mw=185.73 idle_mw=22.43 ratio_pct=12.08 limit_pct=15 parasitics=3_of_3_levels result=PASS

Its first run stopped because the netlist simulation had no model of the
ICGx4 root gates; the cell models now cover ICGx1 to ICGx5. The spare check
passes (3.28% of the standard-cell area, every row point within 27.4 um of
a spare flop). The floorplan check passes 13 of 14 items and fails the
control cluster (263 um across, at most 150 um): its pattern u_split_gate*
also takes the trunk repeaters and delay buffers, which trunks.tcl names
after the gates and places along the strip. The SLVT share of the top is
20.3%.

Not run on top-19 at this commit: signoff's DRC, the scan shift simulation
(about 95 minutes), the four-state reset simulation, the routed ECO, and
the IR run with the partitions' load.
