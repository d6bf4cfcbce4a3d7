Stepping B with stepping A's nets held
======================================

Run top-35d, stepping B made again from top-35 (commit 3b3c3ea). The
record The top's route repair, and the own checks on the routed top gives
the attempts before it (top-35b and top-35c).

The fault in the FIXED rewrite
------------------------------

top-35c held stepping A's unchanged nets by writing their wires again
with the path type FIXED. Its sign-off found 36,272 M2 Min_Area markers
and 91,056 shapes missing from the GDS, on M2 at 0,0. A probe on lane-14's
routed database read each patch as that rewrite did, through the wire's
shape at the decoder's junction id. Every such shape read back as an empty
box at 0,0, so each patch was written again with the offsets (-x, -y, -x,
-y) from its path's last point: an empty patch at the origin. The probe of
that rewrite compared the decoder's operations, read the same way, and so
passed.

The decoder's own patch call takes references that the Tcl binding cannot
return. The wire's raw stream holds the patch as a RECT word at the
decoder's junction id and three operands after it, for example on lane-14's
net _000001_ (its last point 61,461, 9,495)::

  raw words   0x0e -23, 0x0b -9, 0x0b 0, 0x0b 9    the patch (-23, -9) to (0, 9) from its point
  old reading -61461 -9495 -61461 -9495             an empty box at 0,0

flow/eco/wire_type.tcl now reads the offsets from the raw stream. The
respin reads every net's raw stream, opcodes and operands with each path's
type left out, before the route, after the rewrite as FIXED, and after the
route and the rewrite back to each path's own type. A held net whose
stream differs at any step fails the respin.

flow/eco/wire_type_probe.tcl runs the same comparison over a whole
database::

  lane-14, the new reading           PASS 63589 nets read back the same raw stream as FIXED (33 s)
  lane-14, WIRE_TYPE_FAULT=shape     FAIL 2470 of 3001 nets differ (2 s)

The respin, top-35d
-------------------

``make respin`` on top-35's 7_eco (commit 3b3c3ea, six threads, 51
minutes with the GDS)::

  respin: 37 nets changed, 20 of them had wires
  respin: 58206 nets held as FIXED for the detailed route, each wire's raw stream unchanged
  [INFO DRT-0199]   Number of violations = 49.      (iteration 0, 20 min 30 s)
  [INFO DRT-0199]   Number of violations = 0.       (iteration 1, 13 min 52 s)
  respin: 58206 of 58206 held nets back to their own path types
  respin: detailed route done, 0 other nets rerouted, 0 violations left
  respin: PASS every net that the respin did not change has its stepping A wire
  respin: PASS lane gate enables, column_short next state and STATUS read as the patch gives them
  respin: PASS no cell added, removed, moved or resized (288638 cells)
  respin: PASS clock network unchanged (1337 nets)
  respin: PASS no changed net on M1 (37 nets with wires, 156 V1 vias onto pins)

Its setup estimates at SS, from the global route's parasitics::

  into the lane gate enables     +262.8 ps  (u_lane_gate3/u_cell/ENA)
  into column_short D            +355.9 ps
  into read_data[3] D            +362.1 ps

Its ``frozen except`` line names the same 37 nets as top-35c's, so the
except list of signoff/fft_engine_b.toml stands as it was. The respin's
check that fails on a moved net was not seen to fail in a respin of its
own; its comparison is the probe's, which fails above on a bad rewrite,
and top-35b's open route moved 40 nets that it would have named.

Stepping B's sign-off
---------------------

``make eco-rtl`` (the patched bench and the lane gate probe pass, head of
column 2 cycles), then ``signoff run signoff/fft_engine_b.toml -j 8
--record`` on top-35d (commit 3b3c3ea, 67 minutes)::

  PASS  frozen       10 of 10 items passed
        note: layer/M1: frozen.except allows 37 changes
  PASS  routing      5 of 5 items passed
  PASS  lvs          7 of 7 items passed
  PASS  drc          3 of 3 items passed
  PASS  slack        33 of 33 items passed
  PASS  goals        4 of 4 items passed
  SIGNOFF PASS fft_engine_b: 30 passed; not applicable: antenna, rebuilt, faults, record

  setup_slack_ns=0.010801 hold_slack_ns=0.001331 power_mw=405.43
  bench_head_cycles=2 bench_column_cycles=4608
  port skew 21.3 ps; drop VDD 1.5909 % (at most 2), VSS 1.7663 % (at most 2)

The figures went into runs/signoff.csv as the fft_engine_b rows. Against
stepping A (top-35): setup +10.8 ps against +10.9 ps, hold, port skew,
drop and power the same to the digit shown, wire length 767,444 um
against 767,058 um. The size check's synth_cells figure reads 58,898 for
stepping B against 39,156 for stepping A; the size check passes on both,
and the cause of the difference was not looked into.

The same run with ``--release`` on stepping A (``signoff run
signoff/fft_engine.toml --release -j 6``, from the tree of commit
3b3c3ea, 80 minutes), now with the bench run test=head_window::

  SIGNOFF PASS fft_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns=0.010892 hold_slack_ns=0.001331 power_mw=405.42
  PASS  mutants      2 of 2 items passed (survivors 4, 8 and 13)

Stepping B with ``--release`` (``signoff run signoff/fft_engine_b.toml
--release -j 6``, started on the tree that commit 14806b9 then recorded,
79 minutes)::

  SIGNOFF PASS fft_engine_b: 31 passed; not applicable: antenna, rebuilt, faults
  PASS  mutants      2 of 2 items passed (survivors 4, 8, 13 and 28)

Survivor 28, the half_timer bit that test=head_window kills on stepping
A, survives in stepping B's draw: stepping B's bench expects the first
beat at E + 2 on both sides of the open-gate window.

Stepping B's own checks
-----------------------

Run one by one as scripts/own_checks_b.sh runs them, on the netlist and
parasitics of stepping B's sign-off::

  four-state reset, gates  PASS, 54 of 54 signals known in every cycle after reset
  scan shift, top          PASS, every chain; chain 20 2,397 cycles with the column_short flop,
                           against 2,396 in stepping A
  flat timing, func SS     WNS -25.9 ps on one endpoint, u_sequencer/seq_init into the split
                           (stepping A -25.4 ps), hold +26.3 ps
  flat timing, FF          func hold +6.2 ps; shift hold +1.3 ps; shift SS setup +698.2 ps
  flat skew                99.1 ps at SS, 107.6 ps at FF

  idle power               first run: FAIL, the busy replay found 2,052 mismatches in 23,005
                           output comparisons, since it held stepping B's netlists to stepping
                           A's RTL; with --rtl-copy build/eco (commit c5e729b): PASS,
                           0 mismatches in both replays, busy 189.70 mW, idle 22.99 mW,
                           12.12% against 15%

Flat timing and skew fail on stepping B as on stepping A, on the same
endpoint and by the same cause (signoff/pending, flat_timing and
core_skew). Stepping B cannot change a cell, so it cannot fix them.

In the flat session at SS on top-35, with the top's cells on that path
swapped by hand for their SLVT flavours (same footprint, so no cell or
wire would move), the endpoint's slack goes from -25.4 ps to +87.4 ps
and the flat WNS to +2.9 ps::

  u_sequencer/_0864_   INVx4_ASAP7_75t_R   to INVx4_ASAP7_75t_SL
  place16462           BUFx3_ASAP7_75t_L   to BUFx3_ASAP7_75t_SL
  place16461           BUFx3_ASAP7_75t_L   to BUFx3_ASAP7_75t_SL
  wire19140, wire19139, wire19138  BUFx12f_ASAP7_75t_R  to BUFx12f_ASAP7_75t_SL

Resizing the first three buffers to BUFx4f_ASAP7_75t_SL instead gives
+50.3 ps. In the flat session at FF, the threshold swap leaves the
flat hold WNS at +5.2 ps, and the shortest path through place16461 has
+220.4 ps; hold after the resize was not read. The swap was not applied:
it changes stepping A, whose sign-off, and stepping B's respin and
sign-off, would then have to run again (about three hours in all).

Hand-off
--------

``make handoff`` (20 minutes) on top-35, top-35d, lane-14 and split-15::

  handoff: 39 passed, 0 failed, manifest in build/handoff/MANIFEST.txt
  PASS  spare map   build/handoff/spares.tsv, 5250 spares, 17 used in stepping B

By kind, ties aside: lane 1,575, split 1,274, top 1,740. The split's map
also lists two BUFx4 cells, spare_6_1_clock9545 and spare_6_3_clock9546,
whose names begin with spare_ but whose cell is of no spare kind; they are
listed as other and were not looked into.
