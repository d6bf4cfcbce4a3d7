ECO rounds and the clock tree stage
===================================

Runs lane-14, split-10's last ECO trials, split-11, top-29, top-29b and
top-30 follow the redrawn outlines (record Redrawn outlines). The commits
named below hold each run's flow.

Lane: a second ECO round
------------------------

The lane's ECO stage now runs twice (``fft_lane_ECO_ROUNDS`` in
``flow/partition.mk``, commit c6ec7f4). The first round reads the flow's
routed database, the second the first round's extraction, so that its
repairs see the wires of the nets that the first one made. Run lane-14
repeats lane-12 in its first round and closes in its second::

  eco: start    setup SS -25.4 ps (TNS -703.8 ps), hold SS 24.9 ps, hold FF 4.3 ps
  eco: setup    setup SS 10.3 ps (TNS 0.0 ps), hold SS 24.9 ps, hold FF 4.3 ps
  eco: routed   setup SS -5.0 ps (TNS -5.0 ps), hold SS 29.4 ps, hold FF 11.6 ps
  eco: start    setup SS -5.0 ps (TNS -5.0 ps), hold SS 29.4 ps, hold FF 11.6 ps
  eco: setup    setup SS 10.3 ps (TNS 0.0 ps), hold SS 29.4 ps, hold FF 11.6 ps
  eco: routed   setup SS 4.4 ps (TNS 0.0 ps), hold SS 29.4 ps, hold FF 11.9 ps
  eco: routed with 0 DRC violations and 0 antenna nets left, 0 antenna rounds

The second round changed 32 nets (14 hold buffers, three threshold swaps)
and took 28 minutes. Sign-off, with the lane's pending row removed (commit
e1b2e80)::

  SIGNOFF PASS fft_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv: setup +4.4 ps at SS, hold +11.6 ps at
FF, 83.48 mW, 7,547 um2 of cells. Sign-off's clock skew is 51.3 ps, over
the 50 ps that the plan allows inside a partition (pending
partition_skew), and the port skew 27.7 ps.

Split: the resizer's stop on a global route
-------------------------------------------

Every setup repair on split-10's routed database stopped with RSZ-0074::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_multiplier.re_partial\[12\]$_DFF_P_/QN' and net 'u_multiplier.re_negative\[12\]' at grid (24225, 150195): found route to 1 pins, expected 2

The net has its driver and a buffer 0.3 um away in one routing cell, and
a third pin 15 um away. Probes in scratch sessions on split-10's routed
database found:

=============================================  =====================================================
trial                                          result
=============================================  =====================================================
estimate_parasitics -global_routing, stored    passes (-26.5 ps), so the routes themselves are read
guides, fresh route, shifted grid origin,
the alternative global router
repair run again after each stop, the net and  the same net stops every later run within 2 s
its cells kept (dont_touch)
the net's driver moved two sites, off the      the same net stops again
routing cell's edge
global router left out, placement parasitics   crash in GlobalRouter::addDirtyNet, also with every
                                               net's guides cleared from the database
no buffering, cloning or unbuffering           stops on the same net
sizing, pin and threshold swaps only           passes: -24.2 to +3.8 ps, 113 threshold swaps
sizing and pin swaps only                      passes: -24.2 to +4.7 ps, 68 cells sized up
=============================================  =====================================================

Two changes follow (commits 653c9b5 and 754a8ae). ``eco.tcl`` runs each
repair again where it stops with RSZ-0074, keeps what it changed, and stops
when a run gains nothing. The split's own ``eco.mk`` limits its setup
repair to sizing and pin swaps, reroutes only the changed nets, and runs
two rounds. The threshold swaps were left out because the split's ECO
already ends at 27.93% SLVT against the 28% limit.

With the first change alone, split-10's ECO stopped three times on the same
net and left setup at -18.6 ps before its route. With both, its first round
repaired to +4.0 ps and routed at -30.9 ps, and the second repaired to
-2.9 ps, where it was stopped for the memory that split-11's ECO needed::

  eco: setup    setup SS 4.0 ps (TNS 0.0 ps), hold SS 15.2 ps, hold FF 6.2 ps
  eco: routed   setup SS -30.9 ps (TNS -289.1 ps), hold SS 20.7 ps, hold FF 12.0 ps
  eco: setup    setup SS -2.9 ps (TNS -11.6 ps), hold SS 20.7 ps, hold FF 12.0 ps

The route lost 34.9 ps against the lane's 15. The worst path after the
route, re_partial[51] to negative_sum[24], is a carry chain of 30 cells
whose launch clock arrives about 15 ps after its capture clock. Those two
arrivals moved by 1 ps between the flow's route and the ECO's, so the loss
is in the data wires.

Split: the clock tree stage's estimate
--------------------------------------

Timed with placement parasitics, split-10's routed database read -1.9 ps
of setup slack at SS, against -24.2 ps from its extraction. With the
resistance and capacitance per um scaled, the same database read:

=====  ==========  ===========
scale  WNS (ps)    TNS (ps)
=====  ==========  ===========
1.00   -1.9        -1.9
1.05   -11.7       -71.3
1.10   -21.7       -323.8
1.15   -34.7       -864.1
1.25   -65.5       -3,521
=====  ==========  ===========

Run split-11 (commit 2ff4498) repairs at the clock tree stage with the
signal wires at 1.1 times the platform's figures (``CTS_SIGNAL_RC_SCALE``,
a split setting read by ``cts_post.tcl``), and runs on four threads:

=========  ========================  ========================  ===========
run        clock tree stage (est.)   global route, start/end   routed
=========  ========================  ========================  ===========
split-10   -3.96 ps                  -56.5 / -25.5 ps          -24.2 ps
split-11   -18.3 ps (scaled)         -48.8 / -14.3 ps          -18.4 ps
=========  ========================  ========================  ===========

split-11's two ECO rounds (commit 989d56b, the split's settings of
754a8ae), each a threshold swap to 27.5% SLVT, sizing and pin swaps, hold
repair and a route of the changed nets::

  eco: setup    setup SS 4.7 ps (TNS 0.0 ps), hold SS 20.5 ps, hold FF 4.3 ps
  eco: routed   setup SS -14.8 ps (TNS -103.9 ps), hold SS 23.8 ps, hold FF 11.9 ps
  eco: routed with 183 DRC violations and 0 antenna nets left, 0 antenna rounds
  eco: setup    setup SS 5.0 ps (TNS 0.0 ps), hold SS 23.8 ps, hold FF 12.0 ps
  eco: routed   setup SS -11.2 ps (TNS -66.5 ps), hold SS 24.2 ps, hold FF 12.0 ps
  eco: routed with 0 DRC violations and 0 antenna nets left, 0 antenna rounds

The first round's route stopped twice with DRT-1231 on scan flops that the
ECO never touched (last_stage[3], a_stage[6][61]), and its third try left
183 violations, which the second round's route cleared. The split ends at
27.50% SLVT and 6,131 um2 of cells and taps, 55.4% of its core less banks
in the floorplan check. A third attempt, with every repair move and the
retry after each stop, ran on a copy of split-11's database in parallel
(split-11a): its setup repair stopped three times with RSZ-0074, on
_19271_ at +2.6 and +4.2 ps and then on net6325, where setup had fallen to
-11.2 ps, and that run was stopped ahead of its route.

Sign-off on split-11's ECO database (commit e662d73's pending rows)::

  fail slew/func/TT: 96.312 ps (at most 60), spare_6_1_sdfh_13/CLK; 24 of 2483 pins over
  SIGNOFF FAIL fft_split (not signed off): 25 passed; failed: clocks; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 24 pins are spare flops of groups spare_6_1 and spare_6_3, which the
clock tree stage hangs up to four on a leaf net and up to 90.1 um from it
(pending fft_split:clocks). The clock tree stage now gives a spare group
whose flops hang more than 40 um from their leaves a BUFx4 clock buffer of
its own at the group (``cts_post.tcl``, commit 882882a; the lane's reached
33.6 um). Run split-12 repeated split-11's clock tree stage on its
placement with that change only::

  cts_post: 14 spare flops of spare_6_1 on a clock buffer at (22.1, 228.8)
  cts_post: 14 spare flops of spare_6_3 on a clock buffer at (43.1, 228.5)

With placement parasitics the worst spare clock slew read 33.4 ps
(spare_6_3_sdfh_12) against 92.7 ps on split-11's tree (spare_6_3_sdfh_7).
The stage's setup repair ended at -23.3 ps on the scaled estimate, against
split-11's -18.3 ps. split-12 was not routed.

The split therefore misses setup after three attempts (pending
fft_split:slack), the best at -11.2 ps. The route takes 15 to 35 ps back
from what the ECO repaired, and the resizer cannot buffer on the split's
incremental global routes.

Top: hold at the clock tree stage
---------------------------------

On top-28's tree the crossbar's captures from the lanes read +10.0 ps at
FF after the clock tree stage's hold repair and -24.8 ps once the trunks
were globally routed, and repair at global route then spent 80 minutes on
1,093 endpoints. The worst of them::

  u_lane1/clk at 182.2 ps (FF), lane1 clock to xbar_out_data 212.8 ps, AO21 18.7 ps: data at 413.6 ps
  u_crossbar/out_data[392] clock at 425.2 ps (FF), hold required at 438.5 ps: slack -24.8 ps

At FF the lanes' clock paths, mostly cells, shrink more than the top's
register tree, which has long wires. Between SS and FF a BUFx2 shrinks to
0.52 of its delay in RVT, 0.55 in LVT and 0.58 in SLVT, so another
threshold for the trunks' delay buffers would take back about 13 ps of the
drift, and it was left as it was.

top-29 (commit 2ff4498) repaired hold at the clock tree stage to a 45 ps
margin everywhere, and the repair stopped::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  final |       0 |    1590 |            0 |    +1.1% | -69.357 | -545.500 | u_register_file/access_index[3]$_DFFE_PP_/SI

top-29b (commit 2c9d4c6) keeps the 10 ps margin and repairs with 43 ps of
hold uncertainty (the clock's 8 ps and 35 ps more) at the crossbar's 2,487
register clock pins, which goes back to the clock's own before the stage is
written. The clock tree stage inserted 9,545 hold buffers (+0.6% area).
At global route the setup and hold repairs then took 6 minutes together,
and hold ended at +10.0 ps with 646 more buffers, with no overflow. Setup at global route stopped at
-34.7 ps on three paths from the scan_in ports into the split::

  scan_in[19] at 1,082.0 ps, input buffer, 337 um of wire at 657.7 ps of slew: u_split/scan_in[3] at 1,334.9 ps, required 1,297.3 ps, slack -37.7 ps

The scan ports sat in one group below lane 1 (x 130.6 to 130.8 um) and the
split's scan pins at x 469 um. The repair's first moves removed buffers on
those nets (-65.8 to -149.1 ps) and did not recover. top-28 had started
the same paths at -80.3 ps and ended at +0.8 ps. Every other endpoint was
at -0.2 ps or better.

top-30 (commit 989d56b) places each partition's scan ports on the south
edge below that partition, and keeps the rest of the south group below
lane 1.
Its global route closes setup and hold in 16 minutes, with no overflow::

  pins: 8 scan ports of u_split below it
  final |       2 |      17 |        0 |      0 |     6 |    -0.0% |    0.862 |   -14579.7 |        0.0 |      0 | u_output_port/m_axis_tdata\[121\]$_DFFE_PP_/D
  final |       0 |     466 |            0 |    +0.0% |  10.007 |   0.000 | u_output_port/buffer_data[8][151]$_DFFE_PP_/SI
  Total          9335598       1259121           13.49%             0 /  0 /  0

The clock tree stage inserted 10,125 hold buffers and global route 466
more. top-30 stands on the views of lane-10's and split-10's flow
databases, as top-28 did, and both partitions have changed in their ECO
stages since. Its detailed route, on four threads beside split-11's ECO,
went down to 44 violations and then ran out of the machine's memory in its
eighth stubborn-tiles iteration::

  Number of violations = 22059, 3825, 3119, 186, 52, 45, 44, 44
  Command terminated by signal 9
  Elapsed time: 2:34:19[h:]min:sec. CPU time: user 31316.21 sys 1654.66 (356%). Peak memory: 48928820KB.

The router's memory grew from 16 to 45 GB within that iteration. top-26
routed in 60 minutes on six threads at 36.5 GB. The top therefore has no
routed database at the new outline.

Views written from lane-14's and split-11's ECO databases read the
registers' mean clock arrival at 268.6 ps (lane) and 291.2 ps (split) at
SS, against the 267.1 and 286.4 ps that top-30's trunks were balanced to,
within the ECO's 8 ps trunk tolerance.
