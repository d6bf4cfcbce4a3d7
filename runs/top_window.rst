The port window, the top's second ECO round and the split's threshold round
===========================================================================

Runs top-33 and split-15, and probes on top-32's databases. The commits
named below hold each run's scripts.

The port registers on top-32
----------------------------

Sign-off of top-32 read the port skew at 86.3 ps at SS against 45.45 ps
(5% of the period), with 68 of its 521 port registers outside the window.
Its latest register was ``u_crossbar/xbar_in_data[136]`` at 688.9 ps
against a mean of 602.6 ps. A probe read the same registers on top-32's
routed database with the flow's constraints (derated SS, so about 7% above
sign-off's figures)::

  u_output_port/m_axis_tdata[]   248 registers  596.1 to 637.0 ps  x 409 to 515 um (east end)
  u_input_port/data_q[]          248 registers  657.4 to 696.3 ps  x   4 to  62 um (west end)
  u_crossbar/xbar_in_data[]        2 registers  714.2 to 732.3 ps  (scan chain ends)
  all 521                                       596.1 to 732.3 ps, mean 647.4 ps

The ECO's port step of top-24 took delay buffers off registers later than
a fixed ceiling of 626 ps. Those buffers had come from earlier ECO rounds,
which no longer run, so on top-32 it found 271 registers over the ceiling
and nothing to take off. The flow's port register search also missed six
of sign-off's 521: the two ends of each of the top's three scan chains on
clk, whose scan paths sign-off times in function mode too. One of them was
the latest register.

On top-32's clock tree database, with placement estimates, the same
registers read 640.6 to 684.0 ps: both ends lay within 44 ps. A walk up the
tree from one leaf at each end showed the route, not the tree, took them
apart. From the register tree's root to the leaf's input, the west path
took 335 ps estimated and 359 ps routed (+24), and the east path took 301 ps
estimated and 271 ps routed (-30). The difference is spread over the upper
levels' 40 to 45 um wires, for example clkbuf_3_0_1 on the west path
(38.7 to 50.1 ps) and clkbuf_1_1_2 on the east path (36.2 to 29.8 ps).

The port window (commits c1938f3 and d6e4276)
---------------------------------------------

``flow/fft_engine/port_window.tcl`` delays the early side. A leaf whose
port registers all stand more than 40 ps ahead of the latest port register
takes one BUFx2 on its input, one round at a time. No leaf gets earlier.
``eco_port_window.tcl`` adds the scan chain ends to the port registers, and
first moves any register past the 99th percentile of the arrivals by more
than 5 ps to the nearest leaf, within 40 um, that is clocked 10 ps before
that percentile.

On top-32's routed database (probe only, not routed) the two chain ends
moved 4.9 and 5.7 um to other leaves, and three rounds put 528 BUFx2 on 207
leaves::

  probe_pw, routed: 521 port registers at 596.1 to 732.3 ps, mean 647.4 ps, 84.8 ps from the mean at most
  probe_pw: 2 late port registers moved, the 99 percentile at 695.6 ps
  probe_pw, after: 521 port registers at 656.3 to 696.3 ps, mean 674.2 ps, 22.1 ps from the mean at most

The later east side gives more room to the paths from m_axis_tready into
the output registers, which had 7.0 ps of setup slack in top-32's
sign-off. The port delays count from the mean, so the input port's hold
paths gain too (4.8 ps of slack at FF on top-32). The output registers'
own paths to the port had 206 ps of setup slack.

The clock tree stage of top-33 ran the same step on placement estimates.
The port registers stood within 17.7 ps of their mean there, and it changed
nothing::

  cts_post_port_window, before: 515 port registers at 556.0 to 589.0 ps, mean 573.8 ps, 17.7 ps from the mean at most
  cts_post_port_window: 0 delay buffers ahead of leaf buffers

The step now runs only in the top's ECO (commit 9a93f82). The clock tree
stage's hook had been in the shared cts_post.tcl, whose text the
partitions' flow stamps read.

The top's ECO in two rounds (commits 78ad6fa, 2d698bc and 909c769)
-------------------------------------------------------------------

top-32's single ECO round repaired every pin under 305 ps on its own
estimate, then routed the whole top again. The route left 21 pins past
sign-off's 320 ps, which no step after it could see. A probe on the same
nets, after the flow's route and after the ECO's::

  u_crossbar/hold_data[244] QN (SDFHx1, 4 loads)   149.3 ps  ->  381.8 ps, wire 291 -> 385
  u_crossbar/place18461/A (same net)               150.6 ps  ->  399.7 ps
  u_crossbar/place16178/A                          180.1 ps  ->  352.1 ps (BUFx6f driver -> an ECO wire repeater BUFx2)

The ECO had added a hold buffer to the first net, and the route had taken
it about a third longer. The top's ECO now runs two rounds
(``flow/top.mk``):

- The first makes the clock steps (trunk trim, port window, far sinks,
  slow nets, leftover cells, trunk rule), repairs on the flow's extraction,
  and routes every net again from its guides.
- The second makes the same clock steps on the first round's extraction,
  repairs with slew held to 300 ps (``flow/fft_engine/eco_round.sdc``),
  and routes only the nets that it changed. The clock wires that it timed
  therefore stay.

Run top-33
----------

top-33 is the top's flow at commit c1938f3 from the clock tree stage on.
Its synthesis, floorplan and placement ran at ab2aa7f; none of the files
that changed between the two commits is read before the clock tree stage.
The flow's stamp is that of 78ad6fa, whose flow-stage files are c1938f3's.
Its views are lane-14's and split-13's. It runs at six threads.

- Floorplan: M5 and M6 straps every 5.4 um, with a 0.5 um halo at the
  partitions (commit 0517360). The top's own placed drop (``make
  fft_engine-ir``, top's cells only) reads 0.46% on VDD and 0.52% on VSS,
  against 1.12% and 2.11% on top-32's grid.
- Clock tree stage: the trunk rule has the deck's widths from the start (M4
  at its minimum, M5 to M7 at three times it). The tree builder's estimate
  reads +1.9 ps setup and +10.0 ps hold.
- Global route: no overflow (M2 22.5%, M3 12.7%, M4 19.0%, M5 7.5%, M6
  14.8%, M7 0.4%). Its repair put 1,502 buffers on 814 nets for slew in
  842 s. Setup went from -25.9 ps to -3.8 ps, and 622 hold buffers left
  -1.3 ps on one scan input (``u_crossbar/hold_data[147]`` SI, timed with
  scan_en free).
- Detailed route: 77.7 minutes at 17.8 GB peak, to no violation::

    iteration 0  18,549 violations   (top-32: 12,471)
    iteration 1   2,851
    iteration 2   1,839
    iteration 3      29
    iteration 4       2
    iteration 5       2
    iteration 6       0

- The ECO's first round (commit 909c769) started at -4.8 ps setup and
  -5.0 ps hold at FF. Its trim added or took off 15 delay buffers and left
  the partitions -11.0 to +9.1 ps from the top's mean (638.6 ps). The port
  window took the 521 port registers from 595.9 to 678.9 ps (44.2 ps from
  the mean at most) to 639.3 to 678.9 ps (20.1 ps), with 384 delay buffers
  in two rounds. It then repaired to +20.8 ps setup and +12.0 ps hold at FF.

- The first round's whole-top route took 59 minutes of its 101 to no
  violation (18,843, 2,329, 1,483, 13, 3, 3 and 0 in iterations 0 to 6).
  On its own extraction: setup -56.8 ps at SS (TNS -219.4 ps), hold
  -3.5 ps at FF, and 276 pins over the flow's 200 ps aim. A probe on that
  database read the 521 port registers at 651.4 to 688.2 ps, 21.6 ps from
  their mean at most, so the window held through the route. It read 12
  pins over 320 ps, the worst 425.7 ps (u_crossbar/hold_data[200]'s
  SDFHx1 output).
- The worst setup path launches from ``u_crossbar/out_tag[3]`` in the
  channel above the strip (216.6, 95.6 um), which hangs on a riser tap at
  715.5 ps (699.1 ps after the flow's route). It captures at
  ``u_crossbar/pair_in_data[11]`` on an ordinary leaf at 569.4 ps, 146 ps
  earlier, through the crossbar's pair bus (the same path as top-32's
  -97.0 ps). The riser sits on clkbuf_5_12_0's subtree, whose leaves run
  about 60 ps later than pair_in_data's. That is the top's own tree's
  spread, which the flat core skew also reads (pending core_skew).
- The second round started at -56.8 ps. Its trim left the partitions
  -14.6 to +5.2 ps from the top's mean (661.0 ps). The port window needed
  no change, and the slew part sized four wire repeaters and split the
  SDFHx1's far loads onto a BUFx4. Its repairs reached +12.3 ps setup and
  +12.0 ps hold at FF. They changed 1,068 nets, 535 of which lost their
  wires for its route.

- The second round's route of the changed nets took 33 minutes of its 63
  (1,352, 265, 258, 13, 2, 2 and 0 violations in iterations 0 to 6) at
  19.3 GB. On its own extraction: setup -23.5 ps at SS (TNS -47.8 ps),
  hold +11.6 ps at FF, 0 router violations. A probe on the routed top
  read the 521 port registers at 653.0 to 689.9 ps, 21.4 ps from their
  mean at most, and no pin over 320 ps of slew (the flow's constraints,
  partitions' pins counted). The partitions' clock pins read 394.4,
  380.2, 400.7 and 398.2 ps (lanes 0 to 3) and 361.1 ps (split) at SS.
- The worst setup path now launches from ``u_crossbar/out_valid[3]`` at
  635.5 ps and captures at ``u_crossbar/pair_in_data[11]`` at 570.7 ps,
  through 14 stages of the crossbar's pair bus, with 57.2 ps of
  reconvergence credit.

A sign-off run restricted to five checks (``--only
slack,clocks,electrical,ir,routing``, commit 9535ad3, 948 s) judged
top-33's routed top::

  PASS  electrical   13 of 13 items passed, 183 s
  FAIL  slack        32 of 33 items passed, 184 s
          fail setup/func/SS: -0.023536 ns (at least 0), u_crossbar/out_valid[3]$_SDFF_PN0_/QN to u_crossbar/pair_in_data[11]$_DFFE_PP_/D; 4 of 16169 endpoints miss, by 0.04785 ns in all
  PASS  clocks       16 of 16 items passed, 530 s
  PASS  ir           2 of 2 items passed, 813 s
  PASS  routing      5 of 5 items passed, 948 s

Port skew reads 26.2 ps at SS (0 of 521 port registers over; top-32 86.3
ps), the drop 1.59% on VDD and 1.77% on VSS (top-32's VSS 2.69%), and hold
+11.3 ps. Of top-32's misses, only setup is left, at -23.5 ps against
-97.0 ps. The top's own clock skew reads 166.1 ps, and that spread between
the crossbar's subtrees sets the last four endpoints. The other checks of
the sign-off (DRC, LVS, the bench, levels and the rest) have not run on
top-33, nor have the project's flat timing, scan shift, four-state and idle
power checks. The quick own checks pass on it: floorplan (every top item,
the control cluster at 117 um), SLVT 15.9%, spares 2.56% with 23.5 um of
reach, respin readiness, and stepping B's enable estimate at +76.0 ps
(lane gate 3).

Run split-15
------------

split-15 is the split's ECO stage at commit 9a93f82, on split-13's routed
flow database (6_final, the same bytes), in a scratch folder at four
threads. Its two repair rounds gave split-13's databases byte for byte
(7_eco_1, and 7_eco_2 equal to split-13's 7_eco). The new third round,
``flow/common/eco_vt_round.tcl``, moves no cell and no wire. It swaps cells
on the worst setup paths at SS to SLVT: on each path under 2 ps, the three
slowest stages that are neither SLVT nor on a clock. A step stays only
where setup rises and hold at FF keeps its margin, and the SLVT share
stays at or under 28%::

  eco_vt_round: from 7_eco_2, setup SS -4.3 ps, hold FF 11.2 ps, SLVT 14624 of 53426 cells (27.37%)
  eco_vt_round: step 1 swapped 13 cells to SLVT, setup SS -4.3 to 0.7 ps, hold FF 11.2 to 11.2 ps
  eco_vt_round: step 2 swapped 6 cells to SLVT, setup SS 0.7 to 1.7 ps, hold FF 11.2 to 11.2 ps
  eco_vt_round: step 3 swapped 3 cells to SLVT, setup SS 1.7 to 2.9 ps, hold FF 11.2 to 11.2 ps

Sign-off of split-15 at 9a93f82 passed every check but one. The slack
check failed only on its pending row: "nothing fails under the pending row
fft_split:slack: remove the row". Setup reads +2.9 ps at SS
(re_partial into negative_sum, as before), hold +11.2 ps at FF, the clock
skew 66.6 ps, port skew 21.6 ps, the drop 0.29%, and 0 router violations.
Commit 064b7c4 removes the row.

With the row removed (commit 064b7c4), split-15 gives SIGNOFF PASS, once
with ``--record`` (28 checks passed, runs/signoff.csv renewed) and once
with ``--release`` (29 passed)::

  SIGNOFF PASS fft_split: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its floorplan figures are split-13's, since it moves no cell: it routes at
55.5% against the floorplan check's 53% to 54% (pending
split_utilization), and its clock skew, 66.6 ps, is over the plan's 50 ps
(pending partition_skew). The top's views and GDS so far come from
split-13, so the top is built on a split that differs from the signed-off
one in 22 cells' flavours; ``make`` at this commit writes the views from
split-15 and builds the top again.

This is the sixth attempt at the split's setup, and the first that does
not route after it repairs. The five before it (record The routed top and
the split's clock buffers, record The top's supply mesh) lost 10 to 48 ps
in the route that followed each repair.
