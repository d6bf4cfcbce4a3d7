Third pass: the top's routed ECO, a riser trial and the DRC windows
===================================================================

This pass takes top-19's routed database through the top's ECO stage
(``make fft_engine-eco``), tries a new riser design at the clock tree stage,
and runs sign-off with ``--record`` on every level. The partitions' views
and GDS now come from their ECO stage (``PARTITION_STAGE = 7_eco``): their
LEFs are unchanged and their Liberty views were rewritten, one corner a
session. RTL, synthesis, floorplan, placement and tree are top-19's (RTL at
178c044, flow at 21dd6fb); the first three ECO rounds run the flow at
commit edf53a9 on 8 threads, the fourth at d353dd6 on 6 threads.

Runs:

* top-20: ECO round 1 on top-19 (stage ``7_eco_1``).
* top-21: a trial of the register tree with spine risers, stopped at the
  clock tree stage and not adopted.
* top-22: ECO round 2 on top-20 (stage ``7_eco_2``).
* top-23: ECO round 3 on top-22, with taps on the risers (stage
  ``7_eco_3``), signed off in full.
* top-24: ECO round 4 on top-23, with delay ahead of the output buffer's
  late registers (stage ``7_eco``), the top that this pass hands on.

ECO rounds
----------

Each round is ``flow/common/eco.tcl``: repair of slew, setup and hold on the
extracted parasitics of its input, legalization of the new cells alone, the
wires taken off every changed net (``ECO_REROUTE = changed``, so that the
clock tree keeps its routed wires), incremental global route, detailed
route, fill, and extraction. From the rounds' logs::

  top-20  eco: start    setup SS -82.0 ps (TNS -6989.0 ps), hold SS 9.0 ps, hold FF -14.7 ps
  top-20  eco: start    slew over SS 242 FF 60, capacitance over SS 0 FF 0
  top-20  eco: 60984 cells against 59698 before, 42572 kept in place, 2955 nets changed
  top-20  eco: routed   setup SS -117.2 ps (TNS -15483.3 ps), hold SS 25.9 ps, hold FF 7.6 ps
  top-20  eco: routed   slew over SS 34 FF 0, capacitance over SS 0 FF 0
  top-22  eco: 61000 cells against 60984 before, 44005 kept in place, 178 nets changed
  top-22  eco: routed   setup SS -30.4 ps (TNS -1517.7 ps), hold SS 28.2 ps, hold FF 12.0 ps
  top-22  eco: routed   slew over SS 24 FF 0, capacitance over SS 0 FF 0
  top-23  eco_risers: 50 taps on 12 riser steps
  top-23  eco: 61055 cells against 61000 before, 44042 kept in place, 157 nets changed
  top-23  eco: routed   setup SS -28.1 ps (TNS -906.3 ps), hold SS 28.3 ps, hold FF 12.0 ps
  top-23  eco: routed   slew over SS 24 FF 0, capacitance over SS 0 FF 0

Round 1 closed hold and most slew misses, but its setup repair, which read
+9.7 ps on the estimated wires of its new cells, routed at -117 ps: the
crossbar's repair buffers and a cloned OR2 on the m_axis_tready fan-out got
longer wires than the incremental global route gave them. Round 2 repaired
on round 1's own extraction, and 178 changed nets took setup from -117.6 to
-30.4 ps. Its buffering moves failed (RSZ-0075 on the m_axis_tready nets);
resizing and pin swaps did the work. Each round's detailed route took 27
to 31 minutes on 8 threads and ended with no violation.

Round 4 (top-24, ``flow/fft_engine/eco_ports.tcl``) reads top-23, where
every setup miss ended at an output buffer data register reached from
m_axis_tready::

  top-24  eco: start    setup SS -30.7 ps (TNS -1150.1 ps), hold SS 28.3 ps, hold FF 10.5 ps
  top-24  eco_ports: 228 delay buffers ahead of 148 of 248 registers
  top-24  eco: clock    setup SS 8.0 ps (TNS 0.0 ps), hold SS -11.9 ps, hold FF -11.4 ps
  top-24  eco: hold     setup SS 8.0 ps (TNS 0.0 ps), hold SS 28.2 ps, hold FF 12.0 ps
  top-24  eco: 61517 cells against 61055 before, 44101 kept in place, 766 nets changed
  top-24  eco: routed   setup SS 8.6 ps (TNS 0.0 ps), hold SS 25.9 ps, hold FF 9.7 ps
  top-24  eco: routed   slew over SS 23 FF 0, capacitance over SS 0 FF 0

Those registers were clocked 539 to 583 ps at SS, ahead of the mean arrival
that the port budgets count from; their data inputs kept at least 31.9 ps
of hold at FF and their outputs 191.8 ps of setup (a timing query on
top-23's routed database). The delay broke hold on their data inputs by
up to 11.9 ps, which the round's hold repair mended with 234 buffers.

The riser taps (``flow/fft_engine/eco_risers.tcl``) split each riser step's
flops into clusters of up to six within 30 um and drive each cluster from a
BUFx4 at its centre, so that a step drives the next step and its taps.

A first start of round 2 stopped on a variable that a procedure could not
see; it was fixed and the round run again. During that second start the
script file was edited, and the round ended with a Tcl error after it had
written and extracted its stage (the final report lines did not run); its
figures above are from its own log lines before the error, and round 3 and
sign-off read its output afresh.

Spine risers (top-21, not adopted)
----------------------------------

top-21 rebuilt the tree on top-19's placement with risers of a BUFx16f
spine (a step every 40, then every 82 um) and BUFx8 taps of up to eight
flops, the lower taps delayed to the highest and the spine fed from the
ancestor net of the nearest leaf whose arrival came nearest the other
registers' mean. At 82 um, from the tree stage's log::

  risers: riser 0 highest tap from each feed: clknet_6_17__leaf_clk_regs 755.3, clknet_5_8_0_clk_regs 707.8, ..., clk_regs 608.2 ps
  risers: riser 0 fed from clk_regs, taps 604.4 to 623.7 ps after 10 delay buffers (target 602.1 ps)
  trunks: top registers' mean clock arrival 698.7 ps

A spine and its taps take about 215 ps from their feed, so only the
register tree's root net (clk_regs) and its first levels were early enough,
and their wires to the channel mouths, 100 to 260 um away, loaded the
tree's upper nets. Its arrivals, estimated on the tree stage's database:

  arr top    n  7240 min 670.6 max 752.5 mean 700.5
  arr riser  n   219 min 615.9 max 681.6 mean 643.3

The strip's registers came about 100 ps later than on top-19's tree and
spread over 82 ps, so the trial was stopped and the ECO's riser taps took
its place. Feeding a riser properly needs its own repeated feed from the
tree's root and a tree that is delayed as a whole to meet it; that is not
built.

Sign-off
--------

``signoff run ... --record`` on the partitions' ECO stage, lane-8 and
split-8 (3 cores each)::

  SIGNOFF PASS fft_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS fft_split: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

On top-23 (``build/signoff/fft_engine``, 8 cores)::

  OPEN  size         1 of 2 items passed
        fail cells: 35023 cells (at most 33000), buffers and ties aside; 22000 planned
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 24 pins over; worst u_crossbar/_13596_/Y 0.3343 ns (at most 0.32), u_crossbar/place18278/A 0.3333 ns (at most 0.32)
  FAIL  slack        32 of 34 items passed
        fail pending/hold/*: nothing fails under the pending row fft_engine:slack:hold/*: remove the row
        fail setup/func/SS: -0.027735 ns (at least 0), m_axis_tready to u_output_port/m_axis_tdata[106]$_DFFE_PP_/D; 86 of 16169 endpoints miss, by 0.8754 ns in all

and, further down the same run::

  PASS  drc          3 of 3 items passed, 3677 s
        note: the deck ran on 368 of the die's 1836 windows; --seed draws others
        note: 362035 markers lie in 19 rules that stock blocks break too, and are not judged
  SIGNOFF FAIL fft_engine (not signed off): 25 passed; failed: slack; open: size, clocks, electrical

Hold passes at every corner, and the pending row for hold, written before
the ECO, failed the run as stale; it is removed. A run without DRC and with
the row removed (``build/signoff/top23_nodrc``) reads slack as open. The
clock slew at the risers is down from 225 ps on 151 pins to 77.5 ps on two
pins at TT (u_register_file/columns_out[16], not on a riser). The remaining setup misses are the
m_axis_tready fan-out into the output buffer's data registers, which are
clocked about 90 ps ahead of the mean arrival that the port's budget counts
from, and the crossbar's paths into the pair bus.

On top-24, the same command (8 cores, ``build/signoff/fft_engine``)::

  PASS  slack: setup at SS +9.8 ps, hold at FF +9.7 ps and at TT +16.2 ps (worst over the path groups of the timing reports)
  FAIL  slack        33 of 34 items passed
        fail pending/setup/func/SS: nothing fails under the pending row fft_engine:slack:setup/func/SS: remove the row
  FAIL  clocks       13 of 16 items passed
        fail port_skew/func/SS/clk: 0.0539 ns (at most 0.04545), u_output_port/m_axis_tdata[234]$_DFFE_PP_/CLK at 0.5957, mean 0.5418; 4 of 521 port registers over
        fail slew/func/TT: 77.505 ps (at most 60), u_register_file/columns_out[16]$_SDFFE_PN0P_/CLK; 2 of 7540 pins over
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 23 pins over; worst u_crossbar/_13596_/Y 0.3343 ns (at most 0.32)

  PASS  drc          3 of 3 items passed, 3936 s
        note: the deck ran on 368 of the die's 1836 windows; --seed draws others
  SIGNOFF FAIL fft_engine (not signed off): 25 passed; failed: slack, clocks; open: size, electrical

(the first line is read from the run's setup and hold reports, the others
are the run's own). With the stale setup row removed and a row for the
port skew added, ``--only slack,clocks,electrical,size``
(``build/signoff/top24_open``) reads slack PASS (33 of 33) and size,
clocks and electrical OPEN, each miss under its pending row. Setup now passes, and its pending row is removed. The
fourth round bought it with the output buffer registers' clocks, and four
of them now stand beyond sign-off's port window: sign-off holds every
register on a port path within 5% of the period of the mean arrival of
all registers (541.8 ps at SS), and those registers stood at 539 to 583 ps
before the round, so the latest had almost no room. Two later starts of
the fourth round (top-25, stopped at its clock step and not kept) capped
the delays by a mean taken in the ECO's own timing: that of the top's own
registers (575.2 ps) and that of the 515 registers on the streams' port
paths (579.4 ps). Neither is sign-off's 541.8 ps, and the second trimmed a
single buffer, so neither would have held the window. The setup from m_axis_tready is a matter for the load enable's
fan-out in the output buffer, not for its clocks.

DRC windows
-----------

The deck's own window reports carry markers of rules that stock blocks do
not break (GCUT.AUX.1, M4.W.5, M2.A.1, V1.M2.EN.2, M1.A.1; 162, 46, 19, 19
and 5 of them in the first 74 windows of top-20), which the first pass
record left unexplained. They lie on lines of x about 11.05 um apart. In
the window files that sign-off cuts from the GDS the layers end at
different edges: in one window of top-20 the gate layer stops at x 127.33
um while GCUT runs on to 125.82 um, so a GCUT shape there has no gate
beside it, and wires end in slivers. The kit's deck run on whole clips of
the same GDS (x 120 to 145, 145 to 170, 292 to 317 and 468 to 496 um over
the strip, one KLayout session each) found none of them, and sign-off does
not judge them: its DRC passes on top-23.

Other checks on top-23 and top-24
---------------------------------

On top-24::

  flat_timing: mode=func corner=slow wns_ps=-44.6 tns_ps=-186.3 hold_ps=25.9 skew_ps=125.5 registers=27486 parasitics=annotated unannotated_drivers=0 result=FAIL
  flat_timing: mode=func corner=fast wns_ps=150.3 tns_ps=0.0 hold_ps=3.4 skew_ps=109.5 registers=27486 parasitics=annotated unannotated_drivers=0 result=FAIL
  scan_shift: fft_engine PASS
  four_state: rtl      PASS
  four_state: gate     PASS
  respin_ready: 6 of 6 checks pass
  slvt: fft_engine  slvt share  PASS  19.7% of 46266 cells
  spares: fft_engine  spare share  PASS  3.21%; spare reach PASS, farthest row point 27.4 um from a spare flop

Flat setup at SS misses by 44.6 ps on the crossbar's pair bus into the
split's input registers and on m_axis_tready into the output buffer;
sign-off, which times the partitions through their views, passes both.
The idle power check on top-24 (3 threads)::

  idle_power: busy_mw=186.45 idle_mw=22.90 ratio_pct=12.28 limit_pct=15 parasitics=3_of_3_levels result=PASS

On top-23:

::

  flat_timing: mode=func corner=slow wns_ps=-44.9 tns_ps=-2950.9 hold_ps=26.8 skew_ps=125.5 registers=27486 parasitics=annotated unannotated_drivers=0 result=FAIL
  flat_timing: mode=func corner=fast wns_ps=138.0 tns_ps=0.0 hold_ps=3.4 skew_ps=109.5 registers=27486 parasitics=annotated unannotated_drivers=0 result=FAIL
  flat_timing: func slow: clock arrival top 536.3 to 661.8 ps (7459 pins)
  flat_timing: func slow: clock arrival u_lane0 551.8 to 608.5 ps (4375 pins)
  flat_timing: func slow: clock arrival u_lane3 598.1 to 654.8 ps (4375 pins)
  idle_power: busy_mw=186.12 idle_mw=22.56 ratio_pct=12.12 limit_pct=15 parasitics=3_of_3_levels result=PASS
  scan_shift: fft_engine PASS
  four_state: rtl      PASS
  four_state: gate     PASS
  respin_ready: 6 of 6 checks pass

The scan shift passed all 24 of the top's chains (and the lane's and the
split's four each on their ECO stage). The floorplan check passes 29 of 30
items; the control cluster still fails, since top-23 keeps top-19's trunk
names. The SLVT shares are 26.8%, 27.3% and 19.9%, and the spares 2.35%,
2.51% and 3.23% of the standard-cell area within 22.1, 21.6 and 27.4 um of
every row point.

The project's IR run (``make fft_engine-ir IR_STAGE=6_final``, on top-19's
routed database, whose grid the ECO leaves alone) adds the partitions'
load to the top's grid. At their vectorless cell power (about 306 mW a
lane) and 3 mW a bank it reads 7.41% on VDD and 7.98% on VSS; with their
cell power scaled to the workload (``IR_CELL_SHARE=0.124``, the engine's
busy standard-cell power of 185.7 mW in idle_power.py over the partitions'
1,498 mW vectorless) it reads 1.33% and 1.62% against the top's 2%. The
scale puts all of the busy power into the partitions, on top of the top's
own cells at their vectorless power.

Respin of top-24
----------------

The respin script (``flow/eco/respin.tcl``, the ``make respin`` command but
on 6 threads) took top-24's ``7_eco.odb`` to stepping B. From its log::

  respin: detailed route done, 7 other nets rerouted, 0 violations left
  respin: 12 spares, farthest join 113.0 um
  respin: PASS lane gate enables, column_short next state and STATUS read as the patch gives them
  u_lane_gate3/u_cell/ENA (ICGx4_ASAP7_75t_R)  916.4 1052.9 -136.4 (VIOLATED)
  respin: PASS no cell added, removed, moved or resized (282235 cells)
  respin: PASS clock network unchanged (1171 nets)
  respin: PASS no changed net on M1 (34 nets with wires, 138 V1 vias onto pins)

As on top-19, both changes reach stepping A's nets in top-level metal, and
the new gate enable misses setup at SS by 136 ps.
