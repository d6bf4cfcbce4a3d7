ECO on the routed partitions
============================

Runs lane-8 and split-8 take the routed databases of lane-7 and split-7
through the ECO stage (``make fft_lane-eco`` and ``make fft_split-eco``, 4
threads each), and judge the result with ``signoff run --only
slack,electrical,clocks,routing,lvs,drc,placement`` and ``slvt_share.py``.
The stage starts from sign-off's own figures: with ``6_final.spef`` at both
corners and the functional SDC, the script read the lane at -28.6 ps of
setup, +4.6 ps of hold and 14 and 17 slew misses, as sign-off did.

Lane
----

The worst setup paths started at the multiplier's operand registers
(``u_multiplier.left_sum``), whose output drives ``place10421`` (BUFx10, 32
loads, 55.7 fF). The far loads of that net and of ``_103020_`` were also the
slew misses (0.448 ns at SS, 0.353 ns at FF against 0.32 ns). The flow's
last repair ran on global-route estimates and left them. On the extracted
parasitics ``repair_design`` found them at once::

  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
  eco: design   setup SS -2.5 ps (TNS -2.5 ps), hold SS 25.1 ps, hold FF 4.6 ps
  eco: design   slew over SS 0 FF 0, capacitance over SS 0 FF 0

Splitting the operand's fanout took 26 ps off the worst path as well, and
setup repair closed the rest with three upsized cells and six Vt swaps. The
lane needed little of the Vt swap: one batch moved 1,102 cells to LVT, none
put back. Hold repair added 597 buffers, 453 of them ahead of scan inputs
(SI), where the shift paths between neighbouring flops had less than the
12 ps margin. The routed worst setup path is now on the load path
(``in_address[2]`` to ``u_points.load_points[61]``, +3.4 ps), and the worst
hold path at FF is a bank's write data (``u_points.collected[55]`` to
``g_bank[4]`` ``wd_in[56]``, +8.8 ps), whose bank clock arrives 33 ps after
the flop's. The route from the guides took 3.2 ps of hold there against the
12 ps of the repair, so the lane keeps 8.8 ps and not the 10 ps that flat
timing needs. An earlier run of the stage, routed around the old wires, kept
10.4 ps.

Split
-----

The split missed setup on the reset input into the table generator's write
index (rst_n through ``place8767`` and an RVT inverter), and hold on one
twiddle bank's address pin. The split needed most of the Vt swap: 36.7% of
its cells were SLVT, and one batch moved 4,814 of them to LVT, with 1,173
put back. Setup repair then upsized one cell and swapped 14 to a faster Vt,
and hold repair added 250 buffers. The routed worst setup path is in the
multiplier's real sum (``re_partial[9]`` to ``real_sum[31]``).

An earlier version of the stage missed setup by 4.8 ps on the routed split
and kept 169 router violations::

  [ERROR DRT-1231] Pin a_stage\[6\]\[40\]$_DFF_P_/SI does not have access point
  eco: routed   setup SS -4.8 ps (TNS -6.3 ps), hold SS 24.8 ps, hold FF 11.8 ps
  eco: routed with 169 DRC violations and 0 antenna nets left, 0 antenna rounds

Both have causes in the script, not in the design:

* The router worked around the old wires and stopped with DRT-1231 at a
  flop that the ECO had not touched, in both attempts at the same pin. The
  169 violations were already there before it stopped, and the second
  route in the same session kept them. The stage now takes every signal
  wire off and routes from the guides that the database keeps, as the
  flow's own route did, and it takes no longer.
* The missed path (``u_multiplier.left_im[28]`` to ``im_partial[124]``)
  ran through three swapped cells and through a 21-load buffer that
  ``repair_design`` had added. A new net has no parasitics until it is
  routed (EST-0027), so the repairs timed that buffer without its wire, and
  the swap had left the path at the 10 ps setup margin. The swap now keeps
  20 ps on every path it slows.

Two more faults of the swap showed on the way. Timing read after a batch of
swaps was wrong: the lane read -687.5 ps and the split -836.9 ps right after
the swap, while every swapped cell read at least 10 ps and the next
``repair_timing`` call read +10.2 ps and +8.1 ps. The script now computes
the delays afresh after each set of swaps and reads the same as the
repairs. Putting back every late cell of a batch at once stalled the split
at 28.2%, because cells on one path share its loss; they now go back in
halves, least slack first, and one batch reached 27.4%.

Results
-------

Figures are sign-off's (extracted parasitics, propagated clocks, func mode
unless noted), the SLVT share is ``slvt_share.py``'s, and cells and area are
sign-off's placed cells and cell area. Before is lane-7 and split-7, after
is lane-8 (lane run 7) and split-8 (split run 7), both from the script as
committed.

==========================  ==================  ==================
figure                      lane before, after  split before, after
==========================  ==================  ==================
setup WNS at SS             -28.6, +3.4 ps      -4.9, +5.5 ps
setup TNS at SS             -331, 0 ps          -12.1, 0 ps
hold at SS                  +25.1, +28.9 ps     +9.6, +25.3 ps
hold at TT                  +13.5, +17.8 ps     +5.5, +17.0 ps
hold at FF (func, shift)    +4.6, +8.8 ps       -4.1, +11.5 ps
slew over SS, TT, FF        14/5/17, 0/0/0      0/0/0, 0/0/0
capacitance over            0, 0                0, 0
SLVT share by count         28.8%, 26.8%        36.7%, 27.3%
SLVT cells                  18,424, 17,326      18,897, 14,098
counted cells               63,939, 64,540      51,450, 51,704
placed cells                64,175, 64,776      51,658, 51,912
cell area                   7,504, 7,549 um2    5,872, 5,891 um2
clock skew                  51.1, 51.5 ps       29.5, 30.0 ps
router violations           0, 0                0, 0
DRC, LVS                    pass, pass          pass, pass
antenna nets (router)       0, 0                0, 0
run time of the stage       43 min              25 min
==========================  ==================  ==================

Both partitions pass sign-off's slack, electrical, clocks, routing, LVS,
DRC and placement checks after the ECO (``signoff run --only``, own
``--out`` folders under ``build/eco_fft_lane`` and ``build/eco_fft_split``),
and ``slvt_share.py``, ``check_floorplan.py`` and ``scan_shift.py`` pass on
both ECO stages. The DRC deck ran on 50 of the lane's 250 windows and 40 of
the split's 200, as sign-off draws them.

What failed or went unchecked
-----------------------------

* The lane's hold at FF is 8.8 ps, under the 10 ps that flat timing
  needs inside a block. Raising ``ECO_HOLD_MARGIN`` to about 15 ps should
  cover the route's loss, and was not run.
* The lane's skew is 51.5 ps against 50 ps, untouched by the ECO; the tree
  was left alone.
* Sign-off ran only the groups above. Equivalence, gate-level simulation,
  antennas, power and IR were not rerun on the ECO stages, and the flat
  timing, four-state and idle power scripts were not run on them.
* Four lane runs and two split runs were killed by the kernel's OOM killer
  or stopped by hand in detailed route while other jobs held most of the
  machine's 48 GB. A stage's detailed route needs up to 19 GB.
* The repairs time the nets that they create without wires (EST-0027), so
  the stage's pre-route figures are optimistic on those nets.
