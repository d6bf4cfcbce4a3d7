The top's route repair, and the own checks on the routed top
============================================================

Runs top-34 (own checks) and top-35, and a probe on top-35's hold paths.
The commits named below hold each run's scripts.

What top-34 left in its route
-----------------------------

top-34 gave SIGNOFF PASS at commit 2bf46b0 (record The top's register
tree after the route, and the leaf window). Its second ECO round's route
of the nets that it changed stopped at the flow's seven iterations
(``DETAILED_ROUTE_END_ITERATION``) with 209 violations, which the round's
log prints (``eco: routed with 209 DRC violations``). By type, from the
router's report 7_eco_2_drc.rpt::

  Short                        58   M2
  Metal Spacing               137   M1 76, M2 60, M3 1
  Lef58EolKeepOut               9   M2
  Lef58SpacingEndOfLine         2   M2
  Lef58CutSpacingTable          3   V3, V5, V6

The violations name 162 signal nets. Some are data nets of the ports and
the crossbar, and some are clock nets against the M2 supply rails:
``lane_clk[2]`` against VDD six times, and ``clknet_0_reg_clk``,
``clknet_0_clk_regs`` and leaf window buffers' nets against VDD or VSS.
Sign-off's routing check, which runs the router's checker afresh, and its
DRC deck, which ran on 333 of the die's 1,664 windows, reported none of
them on the same database. Which of the two readings is right was not
settled. Rather than hand over a database that carries the router's own
markers, the ECO now clears them.

The route repair (commit 741d7cb)
---------------------------------

``flow/common/eco_route_repair.tcl`` runs after the second round
(7_eco_2 to 7_eco_3). It reads the router's report, takes the wires off
every signal net that a violation names and off the signal nets of every
cell that one names, and routes them again with all other wires kept, for
up to 64 iterations. It stops with an error where violations remain after
three attempts, and it adds, moves and resizes no cell. The hold threshold
round (``flow/common/eco_hold_vt.tcl``, 7_eco_3 to 7_eco_4) and the
threshold round (7_eco_4 to 7_eco) follow it. The ECO's stamps now cover
the two rounds, the repair and the rounds after it apart, so that each
restarts from the database before it.

top-35 is top-34's second-round database taken through those three
stages, on six threads::

  route repair       162 nets; violations 499, 15, 5, 0 after iterations 1 to 4; one attempt (about 43 min)
  hold round         no cell swapped: the one hold path under 5 ps at FF (+1.3 ps) is the scan stitch
                     u_output_port/buffer_data[9][57] QN to buffer_data[5][58] SI, with no cell between
  threshold round    7 cells to SLVT; setup SS -1.5 to +11.3 ps, hold FF +1.3 ps (SLVT 16.12% to 16.14%)

The repair's own report read hold at FF as -0.7 ps on its in-session
extraction (s_axis_tdata[233] into u_input_port/data_q[226]); the hold
round, reading the SPEF that the repair wrote, read +1.3 ps. Running the
tail a second time gave the same 7_eco.odb and 7_eco.v byte for byte.
top-35's netlist is top-34's byte for byte, since the repair changes
wires alone and the threshold round swapped the same 7 cells.

Own checks on top-34 and top-35
-------------------------------

Run from main on the databases in build/ (top-34 at commit f0eee5f,
top-35 at commit 741d7cb)::

  check                    top-34                                    top-35
  floorplan (top)          14 passed                                 14 passed; control cluster 117 um
  SLVT share               top 16.1%, lane 26.9%, split 27.4%        the same
  spares                   top 2.58%, 23.5 um reach                  the same
  respin readiness         7 of 7; spares within 1.0 um              the same
  respin timing            +89.2 ps at SS (lane gate 3)              +89.2 ps
  four-state reset         RTL and gates pass, 54 of 54 signals      netlist unchanged
  scan shift               all chains of every level (3,926 s)       netlist unchanged
  idle power               12.12% of full load (PASS, limit 15%)     not run again
  flat timing, func SS     WNS -26.0 ps, 1 endpoint                  WNS -25.4 ps, 1 endpoint
  flat timing, func FF     hold +5.1 ps                              hold +5.2 ps
  flat timing, shift FF    hold +1.3 ps                              hold +1.3 ps
  flat skew                99.6 ps SS, 108.2 ps FF                   99.4 ps SS, 107.8 ps FF

Flat timing's one setup miss, on both, is u_sequencer/seq_init into the
split's u_split/init_request (top-35)::

  launch clock   696.9 ps   u_sequencer/seq_init, top
  data path      790.4 ps   six buffers over the strip, then u_split/hold11566, input172, _70595_ (AND2)
  capture clock  621.1 ps   u_split/init_request, early
  slack          -25.4 ps

The split's slow view gives its seq_init pin a setup of -109.4 ps (rise).
That figure carries the split's own clock and data delays without
sign-off's 5% derate. The flat session derates them: the capture clock
inside the split comes earlier and the data path inside it gets later.
Reckoned from the view, this accounts for about 24 ps of the 25.4 ps. The
flat skew over the core domain is 99.4 ps at SS, within the 100 ps target.
At FF it is 107.8 ps, over the target. Both are in signoff/pending.

top-35's sign-off (commit 741d7cb)
----------------------------------

``signoff run signoff/fft_engine.toml -j 8 --out build/signoff/fft_engine
--record`` on top-35's 7_eco (61 minutes, of them 60 in the DRC deck's
windows)::

  SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  slack     setup/func/SS  +10.9 ps  m_axis_tready to u_output_port/m_axis_tdata[30]
            hold/func/FF   +1.3 ps   u_output_port/buffer_data[9][57] QN to buffer_data[5][58] SI
  clocks    port_skew/func/SS/clk 21.3 ps (at most 45.45), FF 13.4 ps; clock slew at TT 50.9 ps (at most 60)
  electrical  0 pins over; worst slew 0.298 ns at SS (at most 0.32)
  ir        VDD 1.59%, VSS 1.77% (at most 2%)
  routing   0 violations, 0 opens, 0 shorts
  drc       deck on 333 of 1,664 windows, 0 violations; gds/cells and gds/wires pass
  lvs       7 of 7; power 405.4 mW (TT, workload)

The hold slack at FF is +1.3 ps, on a scan stitch that has no cell to
swap. It is the same as on top-34 and below the ECO's 12 ps hold margin.
A delay cell in that stitch would move cells, so it is left to a later
ECO round and listed in the README. The mutants check passed with 4
survivors, and the README lists them.

Stepping B on top-35 (commits 741d7cb to 240926b)
-------------------------------------------------

``make respin`` on top-35's 7_eco (commit 741d7cb, three threads, 74
minutes) joined 17 spares, changed 37 nets and routed them to 0
violations. Its own checks passed: no cell added, removed, moved or
resized (288,638 cells), the clock network's 1,337 nets unchanged in
cells and connections, and no changed net on M1. Its setup estimates at
SS (the respin's max-delay reading)::

  into the lane gate enables     +262.8 ps  (u_lane_gate3/u_cell/ENA)
  into column_short D            +355.9 ps
  into read_data[3] D            +362.1 ps
  from column_short              +687.8 ps

The router also moved 40 nets that the respin had not changed. Stepping
B's sign-off (``signoff run signoff/fft_engine_b.toml -j 8``, after
``make eco-rtl``) was stopped once the result was clear. By then every
check but DRC had run, and one had failed::

  FAIL  frozen  9 of 10 items passed
        fail layer/M1: 43 changes: clk (VIA12 new at 132.561 41.535),
        clk_delay_registers_1_net18922 (VIA12 new at 129.969 2.115), ... and 38 more
        note: layer/M1: frozen.except allows 27 changes

The moved nets include clock nets, and their new V1 vias land on M1,
which the requirements freeze. Three attempts to hold the unchanged nets
during the respin's route did not give a database::

  nets marked special, guides kept          the router stopped with DRT-0218 on their guides
  nets marked special, guides cleared       37 nets routed to 0 violations in under two minutes, then
                                            signal 11 in drt::io::Writer::updateDbAccessPoints
  pin_access first, then -no_pin_access     DRT-0218 on the new nets' guides; with the new access
                                            points, 134 violations midway through the first iteration (stopped)

The router's reader marks a net fixed when its wire's paths have the type
FIXED, and its writer then leaves that net's wire alone. A fourth attempt
(commit 5d66472) wrote the wire of every unchanged net again with that
type for the route and with ROUTED after it. On lane-14's 63,589 nets,
every wire written again gave back the same decoder operations (probe,
35 s). The respin of top-35 held 58,206 nets this way and routed its 37
changed nets to 0 violations (45 after the first iteration). No other net
moved, and it took 41 minutes on six threads.

Sign-off's frozen check then named 10 stepping A nets whose M1 changed:
lane_clock_enable, its buffered copy net16461, valid_q's true value
u_input_port/_3609_ and seven register file decodes. Each gains a new V1
via onto the input pin of a spare that the respin joins to it, and the
respin lists each in its ``frozen except`` line. They now stand in the
except list of signoff/fft_engine_b.toml with their reasons.

``signoff run signoff/fft_engine_b.toml -j 14 --record``, after ``make
eco-rtl``, on that database::

  PASS  frozen    10 of 10 items passed (the except list allows 37 changes)
  PASS  bench 16 of 16, slack 33 of 33, electrical, clocks, power, ir, mutants, and 13 more
  FAIL  routing   4 of 20 items passed: M2 Min_Area 36,272, Corner_Spacing M2 523, M3 4,934,
                  M4 1,405, M5 139, and end-of-line and spacing markers on M2 and M4
  FAIL  lvs       6 of 7 items passed: gds/wires, 91,056 wires, vias or pins of the database
                  missing from the GDS, on M2 at 0.000 0.000 um and others

Writing the wires again damaged them in a way that the probe, which
compared only the decoder's operations, did not show. The cause is not
found. The likely suspect is the patches. The decoder's patch rectangle
has no Tcl binding, so the rewrite read each patch from the wire's shape
with the decoder's junction id, and the probe read it back the same way.
A wrong rectangle therefore passes the probe. The 36,272 Min_Area
markers on M2 and the shapes at 0,0 fit patches that were lost or moved.
That is an inference and has not been checked. The respin is back to the open route (commit 240926b), and
stepping B is not signed off. (The record Stepping B with stepping A's
nets held later confirms the patches as the cause, and signs stepping B
off as run top-35d.)

Stepping B's own checks, run one by one as scripts/own_checks_b.sh runs
them, used that sign-off's netlist and parasitics. The netlist is the
respin's and is sound. The parasitics come from the damaged wires, so the
flat figures below are indicative only::

  flat timing, func SS     WNS -25.9 ps on one endpoint (seq_init into the split, as on stepping A)
  flat timing, FF          func hold +6.2 ps; shift hold +1.3 ps; shift SS setup +698.2 ps
  flat skew                99.1 ps at SS, 107.6 ps at FF
  four-state reset, gates  PASS, 54 of 54 signals known in every cycle after reset
  scan shift, top          PASS, every chain; chain 20 (scan_in[20]) 2,397 cycles with the column_short flop (59 min)
  idle power               stopped, since its parasitics come from the damaged wires

Release runs on top-35's databases
----------------------------------

``signoff run signoff/LEVEL.toml --release -j 4`` (partitions, started at
commit e3d0d58) and ``-j 6`` (top, started from the tree of commit
cd7fb13, whose changes to that commit were documents), each with its own
output folder::

  SIGNOFF PASS fft_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.004398 hold_slack_ns=0.011633 power_mw=83.479 (18 minutes)
  SIGNOFF PASS fft_split: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    setup_slack_ns=0.002877 hold_slack_ns=0.011179 power_mw=41.06 (12 minutes)
  SIGNOFF PASS fft_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010892 hold_slack_ns=0.001331 power_mw=405.42 (74 minutes)

These ran before the bench gained test=head_window (commit 4d7ce0e).
