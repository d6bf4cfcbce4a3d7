The top's register tree after the route, and the leaf window
============================================================

Runs top-33 (full sign-off), top-33b and top-34, and probes on top-33's
databases. The commits named below hold each run's scripts.

top-33's full sign-off (commit 6e9f404)
---------------------------------------

``signoff run signoff/fft_engine.toml -j 8`` on top-33's ECO database, with
split-15's databases and views in the build (top-33 was built on
split-13's views), took 78 minutes::

  SIGNOFF FAIL fft_engine (not signed off): 26 passed; failed: drc, lvs, slack, record
  FAIL  slack    32 of 33 items passed      setup -23.5 ps at SS
  FAIL  lvs      1 of 3 items passed        fail gds/cells: 1 cells differ between the GDS and the database:
                                            fft_split is not drawn as in its library
  FAIL  drc      2 of 3 items passed        the same gds/cells item; the deck ran on 333 of 1664 windows
  FAIL  record   16 of 21 items passed      cell, core and die area, wire length and setup against
                                            the recorded row of an earlier outline
  PASS  levels   2 of 2 items passed
  PASS  bench    15 of 15, gatesim 22 of 22, equiv 6 of 6, rtl 6 of 6, mutants 2 of 2

The GDS of top-33 holds split-13's layout, while the build's split is
split-15's, whose threshold round swapped 22 cells. LVS therefore did not
trace the connections, and the DRC deck's windows judged the rest. Both
come right when the top is built again on split-15 (top-34). The record
item compares against runs/signoff.csv, which ``--record`` renews on a
run that passes. Setup is the one miss of the design itself.

The register tree on top-33
---------------------------

A probe read the clock arrival of every register of the top on clk
(derated SS, the flow's constraints), by the buffer that drives its clock
pin, on three of top-33's databases::

  stage (parasitics)                 leaves' registers     riser steps 0 (means)
  clock tree (placement estimate)    679.0 to 788.8 ps     724 to 765 ps
  flow, routed (extraction)          594.0 to 719.3 ps     606 to 702 ps
  second ECO round (extraction)      601.4 to 737.5 ps     613 to 720 ps

The ten earliest and fifteen latest leaves by their registers' mean, with
the arrival at the leaf buffer's input::

  clock tree          earliest 679.1 to 683.5 ps (inputs 644.1 to 648.3)   latest 736.0 to 788.6 ps (inputs 685.3 to 723.0)
  flow, routed        earliest 594.3 to 597.5 ps (inputs 558.1 to 561.2)   latest 708.6 to 718.9 ps (inputs 668.0 to 676.1)
  second ECO round    earliest 602.1 to 604.7 ps (inputs 565.9 to 568.4)   latest 726.8 to 737.0 ps (inputs 685.9 to 693.9)

At the clock tree stage the latest were spare groups of three to six flops
low in the strip; the ordinary leaves lay within about 60 ps. Once routed,
the branches came apart by region: the leaves between x 192 and 256 um
beside the crossbar (means by 20 um row 686 to 708 ps) stood after those
east of x 384 um (604 to 633 ps), and the leaf buffers' inputs already
differed as much as their registers, so the spread lies in the tree's
upper wires, not at the leaves. The riser that climbs the channel at
x 219 um hangs from that late branch (mean 701.9 ps on the flow's route);
the risers east of it stood with their region (606 to 617 ps).
Sign-off's worst path, u_crossbar/out_valid[3] into pair_in_data[11], was
launched from that riser 65 ps after its capture.

The leaf window (commit 1bd4b23)
--------------------------------

``eco_leaf_window.tcl`` delays the early branches of the tree on the
routed parasitics. Its target is the 99th percentile of the registers'
arrivals; a leaf whose registers' mean stands more than 50 ps ahead of it
is early; each round puts a BUFx2 (RVT) ahead of the highest tree buffer
whose leaves are all early, for at most four rounds. It runs first in the
ECO's clock steps, so that the trunk trim brings the partitions to the
new mean and the port window sees registers already close together.

Dry runs on top-33's flow database (probe, no route)::

  variant                                          buffers   registers after        99th pct
  a buffer ahead of each early leaf, 50 ps, 99th     1,606   662.2 to 750.8 ps      715.7 ps
  a buffer ahead of each early leaf, 50 ps, 95th     1,184   649.5 to 750.8 ps      699.8 ps (95th)
  highest all-early tree buffer, 50 ps, 99th           275   657.4 to 747.4 ps      712.3 ps
  highest all-early tree buffer, 40 ps, 98th           292   660.9 to 747.4 ps      706.1 ps (98th)

The third was kept: the same window for a sixth of the buffers.

top-33b: the leaf window on top-33's flow database (commit 1bd4b23)
-------------------------------------------------------------------

top-33b ran the ECO's two rounds with the leaf window on top-33's routed
flow database and split-13's views, in a scratch folder on four threads,
as a test. Its first round put 275 buffers in the tree, and the trunk trim
then brought the partitions within -2.7 to +10.7 ps of the top's new mean
with 12 delay buffers. The figures are the ECO's own (derated SS, the
flow's constraints; hold at FF)::

                                        top-33 (no leaf window)     top-33b
  round 1, after the repairs            +20.8 / +12.0 ps            +14.4 / +12.0 ps
  round 1, routed (extraction)          -56.8 / -3.5 ps             -110.8 / +2.9 ps
  round 1 routed, registers on clk      n/a                         674.1 to 760.0 ps (99th 726.3)
  round 2, leaf window                  n/a                         16 buffers, 675.5 to 760.0 ps
  round 2, after the repairs            +12.3 / +12.0 ps            +13.4 / +12.0 ps
  round 2, nets changed                 1,068                       392
  round 2, routed (extraction)          -23.5 / +11.6 ps            -83.2 / +11.9 ps

The window held through the whole-top route: the registers stood within
52 ps below the 99th percentile, against 130.7 ps (585.3 to 716.0 ps) on the
flow's route. The
setup miss grew all the same. Both routed worst paths run from
u_crossbar/out_valid[3], a register on the riser at x 219 um, through the
pair bus's select logic into u_crossbar/pair_in_data[]; on top-33b the
launch stood 42 ps after the capture (65 ps on top-33), but the data path
took 901 ps, and two BUFx2 wire repeaters of the repair, at 147 and
137 ps of slew, left the stages after them at 169 and 103 ps. The second
round's repair had read the same path at +13.4 ps on global route
estimates of the nets that it changed.

The threshold round (commit 2bf46b0)
------------------------------------

The split's threshold round (flow/common/eco_vt_round.tcl) moves no cell
and no wire: it swaps the slowest stages of the paths under its margin to
SLVT while setup rises and hold at FF keeps its margin. Probes on the two
routed databases, with the top's settings (10 ps margin, three cells a
path, SLVT at most 28%)::

  top-33    -23.5 to +10.9 ps in one step, 10 cells, hold FF +11.6 ps kept, SLVT 15.91% to 15.93%
  top-33b   -83.2 to +1.5 ps in two steps, 113 cells, hold FF +12.0 ps kept, SLVT 16.24% to 16.43%;
            no cell left to swap on the paths under 10 ps

With a 2 ps margin the same probes swapped 6 and 100 cells to the same
slacks. The top's ECO now runs it as a third round after the second
(``flow/top.mk``), which writes 7_eco_2.

top-34 (flow at 6e9f404, ECO at 1bd4b23, threshold round at 2bf46b0)
--------------------------------------------------------------------

The top built again on split-15's views, in a scratch folder on six
threads, then copied into build/ with its stamps. Its flow routed to no
violation and started the ECO at +1.5 ps setup and -1.2 ps hold at FF.
Round 1's leaf window put in 260 buffers (586.1-742.0 ps to
645.1-740.0 ps); its whole-top route read -68.3 ps setup and -9.6 ps hold.
Round 2 added 25 tree buffers and 98 port window buffers, repaired to
+14.4 / +12.0 ps, and its route of the changed nets, after two DRT-1231
retries, read -2.3 ps setup and +1.3 ps hold at FF with 209 router
violations left. The threshold round swapped 7 cells: setup +11.0 ps,
hold +1.3 ps at FF (its ECO log).

``signoff run signoff/fft_engine.toml -j 14 --record`` at commit 2bf46b0
(37 minutes)::

  SIGNOFF PASS fft_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  setup_slack_ns=0.010365 hold_slack_ns=0.001331 power_mw=405.42 cell_area_um2=7647.5

Sign-off's routing and DRC checks passed, although the router's own count
stood at 209; that difference was not looked into. Hold at FF stands at
+1.3 ps, under the ECO's 12 ps margin. Own checks (flat timing, scan
shift, four-state, idle power, floorplan, SLVT, spares, respin) have not
run on top-34.
