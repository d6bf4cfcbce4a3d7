The top's flat threshold round
==============================

Run top-36: top-35 through the top's ECO stage again with a flat
threshold round at its end (commit 22d179c). The figures below are from
the logs of that run and of the checks named with them.

Why the top's own rounds left the flat miss
-------------------------------------------

On top-35, flat timing over all levels missed setup at SS by 25.4 ps on
one endpoint, u_sequencer/seq_init into the split's u_split/init_request
(record The top's route repair, and the own checks on the routed top).
The top's sign-off and its threshold round time that path through the
split's slow view. The view carries the split's own clock and data delays
without the 5% derate that the flat session puts on them, about 24 ps of
the miss, so the top's round read the path with room and did not touch
it. A what-if in the flat session (six swaps named by hand) had shown that
threshold swaps alone close it.

The round (commit 22d179c)
--------------------------

The top's ECO stage now ends with a flat threshold round
(``flow/fft_engine/eco_flat.sh``, ``eco_flat_select.tcl`` and
``eco_flat_apply.tcl``). The threshold round writes 7_eco_5 in place of
7_eco. The flat round then reads 7_eco_5's netlist and parasitics with the
partitions' (``scripts/flat_session.tcl``, which the flat timing check now
sources too), and:

1. in function mode at SS, swaps to SLVT, three a path, the slowest stages
   of top cells on each flat setup path under 10 ps, where the worst slack
   of those paths' endpoints rises and the flat WNS does not fall; only
   combinational top cells in L or R take part, and a path with no such
   cell is left to its partition;
2. at FF, in function mode and again in shift mode, keeps a swap only where
   the worst hold slack through the cell stays at or above 12 ps, or does
   not fall where it stood under it;
3. gives the kept cells their new masters in the routed database, after
   checking that each keeps its footprint and pins, and writes 7_eco.

No cell and no wire moves. The hold round and the threshold round, run
again from top-35's 7_eco_3 on six threads, wrote a 7_eco_5 whose database
and netlist are byte for byte top-35's 7_eco (same MD5), so top-36 is
top-35 with the round's swaps and nothing else.

What it did on top-36
---------------------

From the stage's logs (7_eco_6_select_func.log, 7_eco_6_hold_func.log,
7_eco_6_hold_shift.log, 7_eco.log)::

  select, func SS   flat setup WNS -25.4 ps, TNS -25.4 ps before the round
                    step 1 swapped 4 top cells to SLVT on 2 paths, their worst -25.4 to 50.5 ps,
                    flat setup -25.4 to 2.9 ps
                    no top cell left to swap on the flat paths under 10 ps
  hold, func FF     4 of 4 swaps kept, flat hold WNS 5.2 ps
  hold, shift FF    4 of 4 swaps kept, flat hold WNS 1.3 ps
  apply             place16462, place16461   BUFx3_ASAP7_75t_L   to BUFx3_ASAP7_75t_SL
                    wire19138, wire19139     BUFx12f_ASAP7_75t_R to BUFx12f_ASAP7_75t_SL
                    top view setup SS 11.3 ps and hold FF 1.3 ps before and after;
                    SLVT 9,444 of 58,500 cells (16.14%)

The flat WNS of +2.9 ps after the round is a path inside the split
(u_split/u_multiplier.re_partial[13] to negative_sum[29]), which the round
leaves to the split. The whole stage, from the hold round to the GDS,
took 14 minutes on six threads.

Flat timing on top-36
---------------------

``bash scripts/flat_timing.sh`` on top-36 with lane-14 and split-15, with
the flow's extracted parasitics::

  func  SS  WNS +2.9 ps   TNS 0     hold +26.2 ps  skew 99.4 ps   PASS
  func  FF                          hold +5.2 ps   skew 107.8 ps  FAIL (skew)
  shift SS  WNS +698.2 ps           hold +13.5 ps  skew 99.4 ps   PASS
  shift FF                          hold +1.3 ps   skew 107.8 ps  FAIL (skew)

Setup and hold now pass flat in both modes at both corners. The check
still fails at FF, on skew alone (pending core_skew): the earliest
register is in lane 0 at 367.9 ps and the latest is the top's at
475.6 ps, with the split's banks up to 473.7 ps.

Sign-off and the other checks on top-36
---------------------------------------

``signoff run signoff/fft_engine.toml -j 6 --record`` on top-36 (75
minutes): SIGNOFF PASS fft_engine, 29 checks; setup +10.9 ps at SS, hold
+1.3 ps at FF, port skew 21.3 ps at SS against 45.45 ps, drop 1.59% VDD
and 1.77% VSS, 405.42 mW. These are top-35's figures: the top's own view
reads the seq_init path through the split's view with room, before and
after the swaps. ``python3 scripts/four_state.py --view both`` passes
(54 of 54 signals known after reset, RTL and gates), and
``python3 scripts/idle_power.py`` passes at 12.12% (busy 189.70 mW, idle
22.99 mW; 0 mismatches in both replays).

Stepping B made again (top-36b)
-------------------------------

``make respin`` on top-36 (about 38 minutes on six threads) changed the
same 37 nets as on top-35, so signoff/fft_engine_b.toml's exceptions
stand. It held 58,206 nets as FIXED, routed to 46 violations after
iteration 0 and 0 after iteration 1, rerouted no other net, restored every
held net's path types, and changed no cell and no clock net (1,337).
``make eco-rtl`` passes. ``signoff run signoff/fft_engine_b.toml -j 8
--record`` (68 minutes): SIGNOFF PASS fft_engine_b, 30 checks; setup
+10.8 ps, hold +1.3 ps, head of column 2 cycles, 405.43 mW.

A ``--release`` run cannot take ``--record`` in the same run (SIGNOFF
ERROR: "write it in a run of your own"). Not run on top-36 or top-36b:
the ``--release`` runs, scan shift, stepping B's own checks
(scripts/own_checks_b.sh) and the hand-off. Stepping B's flat timing on
top-36b is therefore not measured; top-36b carries top-36's four swaps
with the same wires, and top-35d's flat session gave -25.9 ps on the
endpoint that those swaps take to +50.5 ps on stepping A.
