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
setup repair closed the rest with three upsized cells and six Vt swaps.
Hold repair added 596 buffers, 452 of them ahead of scan inputs (SI), where
the shift paths between neighbouring flops had less than the 12 ps margin.
The routed worst setup path is now in the radix-4 kernel (``in_data[107]``
to ``u_kernel.c_im[23]``).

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

RESULTS_PLACEHOLDER

What failed or went unchecked
-----------------------------

FAILED_PLACEHOLDER
