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
