Runs
====

Each row is one flow run that decided something. Placement figures are at
the slow corner (SS, 0.63 V, 100 C) with placement parasitics, an ideal
clock, 5% derate, 10% bank derate and 30 ps setup uncertainty. Hold is at
the fast corner with an ideal clock. Overflow is the global router's
estimate on the placed database where it was run, or the flow's own global
route's. For runs that reached GDS, WNS, TNS and hold are signoff's (SS for
setup, FF for hold, extracted parasitics, propagated clocks) and DRC is the
router's count. Utilization is the standard-cell area (cells and taps) over
the core less the banks, from the floorplan check. The records below give
the cause and the fix of each.

=========  ========  ==================  ========  ========  =========  ============  =======  ===========  =============
level      run       stage reached       WNS (ps)  TNS (ps)  hold (ps)  overflow      DRC      utilization  die (um)
=========  ========  ==================  ========  ========  =========  ============  =======  ===========  =============
fft_lane   lane-1    detailed placement  -159.9    -28,594   n/a        n/a           not run  n/a          106 x 224
fft_lane   lane-2    detailed placement  -48.8     -446      n/a        n/a           not run  n/a          106 x 224
fft_lane   lane-3    detailed placement  -38.2     -539      -16.7      n/a           not run  43.7%        106.3 x 223.6
fft_lane   lane-4    detailed placement  -41.9     -1,595    -13.1      n/a           not run  45.1%        89.0 x 267.3
fft_lane   lane-5    detailed placement  -40.6     -1,664    -13.1      n/a           not run  46.4%        89.0 x 267.3
fft_split  split-1   detailed placement  -217.7    -34,602   n/a        n/a           not run  n/a          78 x 224
fft_split  split-2   detailed placement  -30.7     -314      n/a        n/a           not run  n/a          78 x 224
fft_split  split-3   detailed placement  +3.3      0         -14.9      n/a           not run  43.2%        78.2 x 223.6
fft_split  split-4   detailed placement  -2.2      -2.2      -12.2      n/a           not run  43.5%        65.7 x 267.3
fft_split  split-5   detailed placement  -1.3      -1.3      -12.1      n/a           not run  44.7%        65.7 x 267.3
top        top-1     detailed placement  -151      -1,700    +11        24,309        not run  n/a          422 x 264
top        top-2     detailed placement  +55       0         +12        44            not run  n/a          422 x 264
top        top-3     detailed placement  +4        0         +12        292           not run  n/a          422 x 264
top        top-4     detailed placement  +24       0         +12        158           not run  n/a          507 x 317
top        top-5     detailed placement  -37       -74       +0.5       183           not run  n/a          578 x 362
top        top-6     detailed placement  -35.3     -1,032    +0.3       see record    not run  n/a          496.8 x 310.5
top        top-7     detailed placement  -37.2     -124.5    +0.4       38 tiles      not run  n/a          496.8 x 310.5
top        top-8     detailed placement  -9.0      -59.0     +0.2       9,994 tiles   not run  n/a          496.8 x 310.5
fft_lane   lane-6    clock tree          -0.65     n/a       +10.0      n/a           not run  n/a          89.0 x 267.3
fft_lane   lane-7    GDS, signoff        -28.6     -331      +4.6       0             0        47.2%        96.3 x 247.3
fft_split  split-6   GDS, signoff        met       0         met        0             4        n/a          65.7 x 267.3
fft_split  split-7   GDS, signoff        -4.9      -12.1     -4.1       0             0        47.1%        70.8 x 247.3
top        top-9     detailed placement  +0.5      0         +0.5       10,007 tiles  not run  n/a          496.8 x 310.5
top        top-10    global placement    diverged  n/a       n/a        n/a           not run  n/a          496.8 x 310.5
top        top-11    detailed placement  stopped   n/a       n/a        n/a           not run  n/a          496.8 x 310.5
top        top-12    detailed placement  failed    n/a       n/a        n/a           not run  n/a          496.8 x 310.5
top        top-13    detailed placement  -829.8    -365,674  +1.9       not read      not run  n/a          496.8 x 310.5
top        top-14    detailed placement  -126.5    -11,086   +12.3      7,569 tiles   not run  n/a          496.8 x 310.5
top        top-15    detailed placement  -663.6    -171,076  +6.8       1,487 tiles   not run  n/a          531.4 x 332.1
top        top-16    detailed placement  -57.7     -57.7     +1.3       994 tiles     not run  n/a          531.4 x 332.1
top        top-17    GDS, signoff        -75.1     -3,090    -22.8      0             0        n/a          531.4 x 332.1
fft_lane   lane-8    routed ECO          +3.4      0         +8.8       n/a           0        47.5%        96.3 x 247.3
fft_split  split-8   routed ECO          +5.5      0         +11.5      n/a           0        47.2%        70.8 x 247.3
top        top-18    detailed routing    stopped   n/a       -38.8      0             n/a      n/a          531.4 x 332.1
top        top-19    GDS, signoff        -82.0     -7,314    -12.4      0             0        n/a          531.4 x 332.1
top        top-20    routed ECO          -117.0    -15,440   +7.6       n/a           0        n/a          531.4 x 332.1
top        top-21    clock tree          -24.9     n/a       +10.0      n/a           not run  n/a          531.4 x 332.1
top        top-22    routed ECO          -30.4     -1,518    +12.0      n/a           0        n/a          531.4 x 332.1
top        top-23    ECO, signoff        -27.7     -875      +10.9      n/a           0        n/a          531.4 x 332.1
top        top-24    ECO, signoff        +9.8      0         +9.7       n/a           0        n/a          531.4 x 332.1
fft_lane   lane-9    clean rebuild, ECO  +3.4      0         +8.8       0             0        47.5%        96.3 x 247.3
fft_split  split-9   clean rebuild, ECO  +5.5      0         +11.5      0             0        47.2%        70.8 x 247.3
top        top-25    ECO, signoff        -6.2      -9.1      +7.2       n/a           0        n/a          531.4 x 332.1
top        top-26    ECO, signoff        +5.0      0         +11.2      n/a           0        n/a          531.4 x 332.1
top        top-cg1   clock tree          stopped   n/a       n/a        n/a           not run  n/a          531.4 x 332.1
fft_lane   lane-10   ECO, signoff        -4.8      -5.7      +10.2      0             0        53.7%        93.5 x 234.4
fft_lane   lane-11   routed ECO          -32.5     -923.4    +9.6       0             0        53.7%        93.5 x 234.4
fft_lane   lane-12   routed ECO          -5.0      -5.0      +11.6      0             0        53.7%        93.5 x 234.4
fft_lane   lane-13   ECO, signoff        -9.6      -37.7     +11.6      0             0        53.7%        93.5 x 234.4
fft_split  split-10  GDS, ECO stopped    -26.0     -290.9    +6.2       0             0        55.1%        67.9 x 234.4
top        top-27    global route        -5.7      -5.7      +10.0      0             not run  n/a          517.5 x 319.1
top        top-27b   global route        +0.6      0         +10.0      0             not run  n/a          517.5 x 319.1
top        top-28    global route        +0.8      0         -7.9       0             not run  n/a          517.5 x 319.1
fft_lane   lane-14   ECO, signoff        +4.4      0         +11.6      0             0        53.7%        93.5 x 234.4
fft_split  split-11  routed ECO          -11.2     -66.5     +12.0      0             0        55.4%        67.9 x 234.4
fft_split  split-12  clock tree          -23.3     n/a       +10.0      n/a           not run  n/a          67.9 x 234.4
top        top-29    clock tree          +0.3      0         -69.4      n/a           not run  n/a          517.5 x 319.1
top        top-29b   global route        -34.7     -79.1     +10.0      0             not run  n/a          517.5 x 319.1
top        top-30    route stopped       +0.9      0         +10.0      0             44       n/a          517.5 x 319.1
fft_split  split-13  ECO, signoff        -4.3      -12.7     +11.2      0             0        55.5%        67.9 x 234.4
top        top-31    routed ECO          -44.5     -551.9    +8.9       n/a           1,971    n/a          517.5 x 319.1
fft_lane   lane-15   clean rebuild, ECO  +4.4      0         +11.9      0             0        53.7%        93.5 x 234.4
fft_split  split-14  routed ECO          -20.0     -163.8    +11.9      n/a           0        n/a          67.9 x 234.4
top        top-32    routed ECO          -97.0     -456.0    -1.4       0             1        n/a          517.5 x 319.1
fft_split  split-15  ECO, signoff        +2.9      0         +11.2      0             0        55.5%        67.9 x 234.4
top        top-33    routed ECO          -23.5     -47.8     +11.6      0             0        n/a          517.5 x 319.1
top        top-33b   routed ECO          -83.2     not read  +11.9      0             unread   n/a          517.5 x 319.1
top        top-34    ECO, signoff        +10.4     0         +1.3       0             209      n/a          517.5 x 319.1
top        top-35    ECO, signoff        +10.9     0         +1.3       0             0        n/a          517.5 x 319.1
top        top-35b   respin, signoff     not read  not read  not read   n/a           0        n/a          517.5 x 319.1
top        top-35c   respin, signoff     not read  not read  not read   n/a           0        n/a          517.5 x 319.1
top        top-35d   respin, signoff     +10.8     0         +1.3       n/a           0        n/a          517.5 x 319.1
top        top-36    ECO, signoff        +10.9     0         +1.3       0             0        n/a          517.5 x 319.1
top        top-36b   respin, signoff     +10.8     0         +1.3       n/a           0        n/a          517.5 x 319.1
fft_lane   lane-16   ECO, signoff        +4.4      0         +11.6      0             0        53.7%        93.5 x 234.4
fft_split  split-16  ECO, signoff        +2.9      0         +11.2      0             0        55.5%        67.9 x 234.4
top        top-37    ECO, signoff        +10.3     0         +2.5       0             2        n/a          517.5 x 319.1
top        top-38t   trial route         not read  not read  not read   0             not run  n/a          517.5 x 319.1
=========  ========  ==================  ========  ========  =========  ============  =======  ===========  =============

lane-10's and lane-13's rows are sign-off's, lane-11's and lane-12's their
ECO stage's own extraction;
split-10's is its ECO stage's own reading
after the threshold swap, the last state that it reached (hold there is at
FF before hold repair); top-27's and top-27b's are the global route's
estimates on views of the partitions' clock tree stage, with hold at a
10 ps repair margin; top-28's on views of the routed partitions, with hold
where its repair stood when it was stopped. lane-14's row is sign-off's;
split-11's is its ECO stage's own extraction after its second round;
split-12's is its clock tree stage's, on the scaled estimate;
top-29's is its clock tree stage's, where hold repair stopped; top-29b's
and top-30's are the global route's estimates on the same views as
top-28's, with hold at the 10 ps repair margin; top-30's DRC is the
detailed router's count when it ran out of memory. split-13's row is
sign-off's. top-31's row is its ECO stage's own
extraction after its third detailed route attempt, which ended at the
iteration limit; DRC is that router's count (its flow's own route left
44). lane-15's row is its ECO stage's own extraction; its databases are
lane-14's byte for byte, so lane-14's sign-off stands for it. split-14's
is its ECO stage's own extraction after its second round, in a scratch
folder. top-32's is its ECO stage's own extraction after the whole top's
second route; overflow is its flow's global route, DRC the ECO route's
count (its flow's own route left 6). split-15's row is sign-off's; its
flow database is split-13's, and its two repair rounds gave split-13's
databases byte for byte before its threshold round.
top-33's row is its second ECO round's own extraction; overflow is its
flow's global route, DRC the second round's route count (the flow's and the
first round's routes also left none).
top-33b's row is its second ECO round's own extraction, in a scratch folder
(record The top's register tree after the route, and the leaf window).
top-34's and top-35's rows are sign-off's. top-34's DRC is its second
round's route count, which sign-off's routing and DRC checks did not
report; top-35 is top-34's second-round database after the route repair,
whose count is 0, and the two threshold rounds (record The top's route
repair). top-35b and top-35c are stepping B, respins of top-35; DRC is
the respin's route count. top-35b routed with the other nets open, and
its sign-off, stopped before DRC ended, failed [frozen] on M1 alone.
top-35c held them as FIXED wires; its sign-off passed [frozen] and slack
and failed routing and lvs on the rewritten wires.
top-35d held them as FIXED wires read from the raw wire stream, and its
row is sign-off's, which passes (record Stepping B with stepping A's nets
held). top-36 is top-35 with the flat threshold round's four swaps, and
top-36b stepping B made again from it; both rows are sign-off's (record
The top's flat threshold round).
lane-16 and split-16 are the partitions rebuilt by make from an empty
build folder after the reset mends, whose RTL is the top's; their rows
are sign-off's, with scan_en timed in the shift mode, and every figure
but the timed endpoints equals lane-14's and split-15's (record Mends at
reset and init, the top's grid within M7, and scan_en timing).
top-37 is the top laid out by make on them with the mended RTL and the
M7 grid; its row is sign-off's (at a25a191), which fails on routing alone
with the two M5 spacing violations in its DRC column (record Mends at
reset and init, section Sign-off of top-37).
top-38t is a trial of the top's flow on the partitions' floorplan views
with the trunk rule of commit b229560, routed with no repair after the
global route; its timing is not read, since those views carry no clock
tree or wire, its detailed route did not end (1,808 violations after
three iterations), and it is not a layout of the top (record The partitions
made a third time, and a trial route of the top).
Rows lane-8 and split-8 are sign-off's figures on the ECO stage (lane run 7
and split run 7 of the ECO script as committed; lane-9 and split-9 rebuilt
them from a clean checkout byte for byte, so they carry their figures);
top-25's and top-26's are sign-off's, top-25's from ``--only
slack,clocks,electrical``; top-18's and top-21's
figures are the tree stage's estimates, top-22's the ECO round's own
extraction in OpenROAD, and top-20's, top-23's and top-24's sign-off's.
DRC in the rows of the top's ECO runs is the router's count; the kit's
deck, run by sign-off on top-23 and top-24, is in the third pass record.
Runs lane-1 to lane-3 and split-1 to split-3 come from the partition flow's
development, top-1 to top-5 from the top flow's. Runs top-1 to top-3 used
stand-in views of the planned outline. The figures of lane-1 and lane-2 were
read from logs whose databases a clean target later removed.

Records
-------

* ``partitions_abc.rst``: lane-1 to lane-3 and split-1 to split-3, the
  multiplier's ripple adders and the scan flops' sizes.
* ``partitions_height.rst``: lane-4 and split-4, the partitions' height
  set by the top's aspect ratio.
* ``top_placement.rst``: top-1 to top-8, the control cluster, the adder
  map, the die, the reset and crossbar enable fan-out, and m_axis_tready.
* ``spares.rst``: lane-5, split-5 and top-8, the spare cells.
* ``clock_tree.rst``: lane-6 and split-6, the banks and spare flops on the
  clock tree, the scan enable, and the first routed partition.
* ``top_strip.rst``: top-9 to top-16, keeping the top's logic routable and
  the 80 um strip.
* ``first_pass.rst``: lane-7, split-7 and top-17, every level to GDS and
  sign-off.
* ``eco.rst``: lane-8 and split-8, the routed-stage ECO of the partitions.
* ``second_pass.rst``: lane-8, split-8, top-18 and top-19, the head of
  column, the top's trunks, strip tree and risers, the row chains and the
  routed ECO stage.
* ``third_pass.rst``: top-20 to top-24, the top's four ECO rounds, the
  spine riser trial, sign-off of every level with ``--record``, and the
  DRC windows.
* ``redraw.rst``: lane-10, lane-11, split-10, top-27, top-27b and top-28,
  the outlines at the locked die-area goals, one insertion delay, the top's
  two-way trunk balance and the split's ECO stage.
* ``rounds.rst``: lane-14, split-10's last ECO trials, split-11, split-12, top-29,
  top-29b and top-30, the partitions' second ECO round, the resizer's stop
  on the split's global routes, the clock tree stage's estimate, the top's
  hold at the clock tree stage and the scan ports below each partition.
* ``routed_top.rst``: split-13, top-30's second and third
  detailed routes and top-31, the split's clock buffer step, the
  router's stubborn tiles and the top's leftover violations.
* ``top_window.rst``: top-33 and split-15, the port register window on the
  routed top, the top's ECO in two rounds, and the split's threshold round
  that moves no cell and no wire.
* ``top_mesh.rst``: top-32, lane-15 and split-14, the top's M5 and M6
  supply straps, the trunk rule's widths against the kit's deck, the ECO's
  route of the whole top, the lane's rebuild and the split's wider
  setup margin.
* ``top_leaf_window.rst``: top-33's full sign-off, top-33b and top-34, the
  top's register tree after the route, the leaf window and the threshold
  round at the top.
* ``top_route_repair.rst``: top-34's own checks and top-35, the router's
  leftover violations, the route repair and the hold threshold round.
* ``flat_round.rst``: top-36 and top-36b, the flat threshold round and
  flat timing with it.
* ``stepping_b.rst``: top-35d, the fault in the FIXED rewrite's patches,
  the respin that holds stepping A's nets, stepping B's sign-off and own
  checks, and stepping A's release run with test=head_window.
* ``closure.rst``: lane-9, split-9, top-25, top-26 and top-cg1, the clean
  checkout's rebuild of the partitions, the fifth ECO round against the
  port skew window and the slew limits, and the first attempt at the top's
  cell count.
* ``reset_mends.rst``: lane-16, split-16 and top-37, the three mends at
  reset and init with their tests, the top's grid within M7, scan_en timed
  in the shift mode, and the partitions' rebuild.
* ``trunk_rule.rst``: the clock trunk rule against the router and the
  LEF's spacing table, the rule's new widths, and the partitions' flows
  made again from an empty build folder.
* ``third_build.rst``: the partitions' flows made a third time from an
  empty build folder, and top-38t, a trial route of the top with the
  trunk rule's new widths.
