Implementation notes
====================

The engine is built as two hardened partitions under the top level. The lane
(fft_lane) is placed four times and the split (fft_split) once, and both are
built by OpenROAD-flow-scripts with the project's own hook scripts. This
guide derives their outlines, pins, power grid and constraints, and records
the figures of the runs that set them. Figures that involve the banks rest on
the typical-only fakeram_256x64 view and are estimates.

Partition flow
--------------

You build a partition from the project root. Each target runs the flow up to
its stage and keeps the databases of the earlier stages, so a later call
starts from the first stage whose inputs changed.

============================  ===================================================
target                        result
============================  ===================================================
``make fft_lane-synth``       synthesized netlist (``1_2_yosys.v``, ``1_synth.odb``)
``make fft_lane-floorplan``   outline, scan flops, pins, banks and grid
                              (``2_floorplan.odb``)
``make fft_lane-place``       floorplan, banks, pins, grid, scan flops, placement
                              (``3_place.odb``)
``make fft_lane-timing``      placed setup and hold, utilization and a picture
                              (``reports/.../3_place.png``)
``make fft_lane-early``       ``signoff run --early`` on the placed database
``make fft_lane-eco``         repairs on the routed database (``7_eco.odb`` and
                              its GDS), see ECO stage below
``make fft_lane-clean``       removes the partition's build folder contents
============================  ===================================================

The split has the same targets under ``fft_split-``. Runs go to
``build/fft_lane`` and ``build/fft_split``, with the flow's logs in
``logs/asap7/<level>/base``. The lane runs on 4 threads and the split on 2
(``fft_lane_THREADS`` and ``fft_split_THREADS``), so both fit in 6 threads
at once and repeat exactly.

``make ci`` takes the lane through global placement (``3_3_place_gp.odb``)
and the split through its floorplan, and runs the early sign-off and the
floorplan check on each of those databases.

Content stamps
~~~~~~~~~~~~~~

A new checkout gives every file a new date, while the build folder may keep
the results of an earlier session, so the flow's own date rules would either
run every stage again or keep a stage whose hook script changed. The long
targets (``fft_lane-final``, ``fft_split-final``, their ``-eco``, the top's
views, ``fft_engine-final`` and ``fft_engine-eco``) therefore carry a stamp
in ``build/stamps`` written by ``scripts/stage.py``: a digest of every file
that the stage reads (the RTL, constraints, level settings and hook
scripts, the databases of the stage before it, the flow's own scripts; the
parasitics and GDS carry the date of their writing, so the stamp reads the
database that they come from instead), its
settings on the command line (threads, cells kept out) and the versions of
OpenROAD and Yosys. A target whose stamp matches and whose outputs exist is
kept; any other runs again, the flow stages from a clean folder. Each call
of the flow's Makefile runs one job at a time, because under a parallel make
its ``2_floorplan.sdc`` rule needs a file that only the floorplan step
writes, and a clean build then stopped at the floorplan.

Settings by stage are in ``flow/common/settings.mk``, and each level's
``config.mk`` adds only its die width, bank names and pin order. The ECO stage's
margins stand in ``flow/common/eco.mk``, so that a change there runs the ECO
stage alone. The hook scripts in
``flow/common`` are:

====================  =========================  ===================================
script                flow hook                  work
====================  =========================  ===================================
``outline.tcl``       ``PRE_FLOORPLAN_TCL``      the fixed die and core, checked
                                                 against the bank column and pins
``pins.tcl``          ``FOOTPRINT_TCL``          south-edge pins in bus order
``scan.tcl``          ``POST_FLOORPLAN_TCL``     scan flops in place of every flop
``macros.tcl``        ``MACRO_PLACEMENT_TCL``    bank columns and pin strips
``pdn.tcl``           ``PDN_TCL``                rails, straps and bank vias
``spares.tcl``        ``POST_GLOBAL_PLACE_TCL``  spare cell groups
``post_place.tcl``    ``POST_DETAIL_PLACE_TCL``  supplies of the cells that
                                                 placement added
``cts_pre.tcl``       ``PRE_CTS_TCL``            scan chains, banks and spare flops
                                                 off the clock
``cts_post.tcl``      ``POST_CTS_TCL``           banks and spare flops on leaves,
                                                 insertion delay, repair
``report_place.tcl``  ``-timing`` target         placed timing, utilization, picture
====================  =========================  ===================================

Constraints
~~~~~~~~~~~

Each partition has one constraint file per mode, which creates the clock and
sets the case analysis, and a shared file for the margins, derates and port
budgets. A mode file sources the shared file by its path from the project
root, where both the flow and sign-off run. The flow reads the functional
file.

=====  ==========  ======================  ===========================
mode   clk period  case analysis           file
=====  ==========  ======================  ===========================
func   909 ps      scan_en = 0             ``constraints/<level>_func.sdc``
shift  10,000 ps   rst_n = 1               ``constraints/<level>_shift.sdc``
=====  ==========  ======================  ===========================

Setup uncertainty is 30 ps and hold uncertainty 8 ps. Every cell and net is
derated by 5% early and late, and the banks' cell delays by 10%, because
their Liberty view is typical only.

Every partition port except clk, rst_n and scan_en is a flop on both sides
of the boundary, so a port path is a clock-to-output, a wire across the
channel and a setup.
The period left after the setup uncertainty is shared evenly, and each side
gets

  budget = (T - 30 ps) / 2

which is 439.5 ps in func and 4,985 ps in shift. The input delay and the
output delay are both set to the budget (``-max``) and to 0 (``-min``),
counted from the mean clock arrival at the registers through
``at_mean_arrival``. rst_n and scan_en take the same input budget. rst_n
comes from a flop of the top. scan_en comes straight from the top's port,
and the shift mode leaves it free, so that its rise before shift and its
fall before capture are timed against the budget at the shift period.
Inputs are driven by BUFx4_ASAP7_75t_L, and outputs see 10 fF.

Synthesis
~~~~~~~~~

Synthesis reads the RTL list of the level's design file
(``designs/<level>.json``) with the slang frontend, at the slow corner, in
LVT, RVT and SLVT with LVT first, so that the flops are LVT. The adder map
is left empty, and Yosys runs ABC only once (``-noabc`` in ``SYNTH_ARGS``).

ABC maps with the flow's area script (``ABC_AREA = 1``), which maps for
delay against the clock period. The default script built the multiplier's
carry chains as ripple adders (about 30 MAJ gates in a row), and the split
missed by 218 ps at placement. The area script costs about 40% more logic
area and maps about 40% of the cells to SLVT, which later repair must bring
back under the 28% limit (see the results below).

DFFHQx4 has no scan twin and is kept out, together with the platform's own
exclusions, on make's command line, because a value there replaces the
platform's list. The scan flops are not excluded, so that repair can resize
them. Synthesis never maps a plain flop to a scan flop.

The flow rebuilds a stage when its input files change, not when a setting
changes. After you change a synthesis or floorplan setting, run the level's
``-clean`` target first.

Scan flops
~~~~~~~~~~

``scan.tcl`` replaces every DFFHQN flop by the SDFH flop of the same drive
strength after the floorplan, so that placement and its timing include the
scan flops. SE is tied to scan_en. SI is tied low through one tie cell on a
dont_touch net until the chains are stitched. The script stops on any flop
that has no scan twin.

Outline
~~~~~~~

The lanes and the split stand side by side in the top's row, so both
partitions have one height and the row meets the top's strip along one
straight edge. From RTL freeze each outline is fixed inside the die-area
goal that its level's locked limits carry:

=========  ==================  ==========  ==========  ===================
partition  die                 area        goal        signed-off cells
                                                       and taps
=========  ==================  ==========  ==========  ===================
fft_lane   93.528 x 234.36 um  21,919 um2  21,920 um2  7,630 um2, 53.8%
fft_split  67.932 x 234.36 um  15,921 um2  15,930 um2  5,953 um2, 53.8%
=========  ==================  ==========  ==========  ===================

The width stands in the level's ``config.mk`` (``FLOORPLAN_DIE_WIDTH``) and
the common height in ``flow/common/settings.mk`` (``FLOORPLAN_DIE_HEIGHT``).

A goal is the routed standard-cell area of the signed-off partition (runs
lane-8 and split-8, 7,549 um2 and 5,891 um2) at 54% of the core less the
banks, at the common height, with 1% added for the placement grid. The
goals count the standard cells without the taps, while the floorplan check
counts cells and taps and wants 53% to 54% once routed (Floorplan check).
Each width is therefore the widest on the 0.054 um site grid that keeps the
die inside its goal, which puts the signed-off area with its taps at 53.8%
of the core less the banks (last column above).

The height is 434 row pairs of 0.54 um. Inside the 1.08 um margin on each
side it leaves a core of 232.2 um, which must hold the bank column: five
banks with two rows between them, a 10 um strip for the port registers at
the south edge and the 1 um row halo above the banks (224 um). Abutted
banks put one bank's pin next to the next bank's obstruction on M4, which
the router could not clear. The width must also give the south edge room
for the pins (64.4 um in the lane, 60.5 um in the split). ``outline.tcl``
stops if the fixed outline breaks either rule.

Before RTL freeze the outline came from the synthesized netlist, and
``outline.tcl`` still makes that projection and prints it beside the fixed
outline. It projects the routed standard-cell area as

  routed = ((synthesized + scan swap) x 1.2 + hold buffers) x 1.02

where the scan swap is the area that SDFH adds over DFFHQN, the factor 1.2
covers repair and the clock tree, the hold buffers are five BUFx2 cells on
every bank input except the clock, and the last factor adds the 2% of
spares. Taps are counted as twice the tap share of a row (one tap each
25 um, and about as many endcaps). The core is then sized so that

  0.54 x (core - banks) = routed + taps

at a core height of 245 um (``FLOORPLAN_CORE_HEIGHT``), which made the top
a 1.6:1 die at the first synthesis (specification, Sizes and margins). The
projection came out about 12% above the routed area (8,432 um2 against
7,549 um2 in the lane), so the partitions routed at about 47%. For runs
lane-10 and split-10 it printed 96.336 x 247.32 um and 70.848 x 247.32 um.

Banks and pins
~~~~~~~~~~~~~~

``macros.tcl`` finds the banks as the instances of BLOCK masters and stands
them in two columns against the north edge of the core: the west column
mirrored (MY) and the east column in R0, so that all bank pins face the
centre. The banks named by ``FLOORPLAN_MIDDLE_BANKS`` (the twiddle banks in
the lane, the pair banks in the split) take the middle slot of each column.
The other banks go to the columns in pairs in name order, so that each half
of a lane's point banks has two banks on either side of the datapath, with
the lower-numbered banks next to the middle. A 4 um soft placement blockage
runs along the pin edge of each column. Global placement keeps it free, and
the input and hold buffers of the banks can still be placed there.

``pins.tcl`` puts every port on the south edge, on M5 at two tracks
(0.096 um) apart, in the order of ``FLOORPLAN_PIN_ORDER``: the input point
bus at the west end, the sequencer and scan ports with clk in the middle,
and the output bus at the east end. Each bus runs by bit from west to east.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails on the rows and M5 and M6 straps every 5.4 um.
The M6 straps are the partition's supply pins, which the top reaches from
M7. The bank supply pins are M4 bars across the whole macro, and a via from
M4 to M5 at each strap crossing feeds them. Signals route on M2 to M6.

Placement
~~~~~~~~~

Global placement is timing-driven and routability-driven at a target
density of 0.60.

Spare cells
~~~~~~~~~~~

``spares.tcl`` runs after global placement (``POST_GLOBAL_PLACE_TCL``) in
the partitions and before it at the top (``pre_place.tcl``), where spares
locked after global placement made the legalizer push strip cells up into
the channels. It lays a staggered grid of 35 um
(``SPARE_PITCH``) over the core, moves each point to the nearest free row
position within half a pitch, and drops a point where nothing free is that
close. It then adds groups at the farthest row point until every point of a
5 um sample of the rows is within 25 um of a group, which leaves 5 um of the
30 um reach for the spread of a group's cells. A group is a set of one scan
flop on the level's core clock (SE on scan_en, SI tied low) and one each of
NAND2, NOR2, AND2, OR2, INV and BUF, all LVT, repeated until the spares
reach ``SPARE_SHARE`` of the standard-cell area. The share is 2.5% because
repair and the clock tree add about a fifth of the area later. Every spare
input is tied through a TIELO cell, and the gates are dont_touch. The flops
are not, so the clock tree builder can take them. The spares are LOCKED,
because the legalizer ignores the soft blockages of the bank pin strips and
moved some spares into them. The script stops if the share is under 2% or
the reach over 30 um.

Scan chains
~~~~~~~~~~~

``chains.tcl`` stitches the chains ahead of the clock tree (``PRE_CTS_TCL``),
on the placed database. It traces each scan flop's clock pin back to its
port and splits each clock's flops by x into one band a chain with equal
counts (``SCAN_CHAINS``: four on clk in a partition, three on clk and one
on reg_clk at the top). Inside a band the chain runs up and down columns of
about 8 um, with an even column count, so that it starts and ends at the
south edge near the scan pins. At the top (``SCAN_CHAIN_BANDS = rows``) the
bands are rows by y instead, and each chain runs out from the scan pins
along the lower half of its row and back along the upper half, first to the
west and then to the east, so that its last flop stands within about 75 um
of scan_out (columns left the east chain's end 385 um away, and scan_out
missed its budget). SDFH has only QN, so every stage inverts. The
last flop drives its scan_out pin through a BUFx2 of its own. Spare flops
stay out of the chains, and the synchronizers are not scan flops at all.

The flow's SDC (``constraints/LEVEL_flow.sdc``) leaves scan_en free from the
clock tree on, so that repair sees the shift paths at the functional period
and gives them hold buffers. Its setup at the functional period is left
out there, because scan_en changes only at the shift rate. Sign-off holds it
at 0 in the functional mode and times it in the shift mode.

Clock tree
~~~~~~~~~~

The tree is built from BUFx4, BUFx8 and BUFx12 (LVT), with clock wires
estimated on M5 (``set_wire_rc -clock -layer M5``). ``cts_pre.tcl`` takes the
banks' clock pins and the spare flops' clock pins off the clock first. The
tree builder would give the banks a tree of their own, clocked well ahead of
the registers, and it left lone spare flops at the end of long leaf wires.
``cts_post.tcl`` then hangs each bank on its nearest leaf net, one bank a
leaf, and the spare flops on their nearest leaves, up to four a leaf. Hanging
a bank on the leaf of the registers that drive it, or on a buffer of its
own, left 200 to 300 ps of wire ahead of the bank, because banks that share
address registers sit far apart.

After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the port budgets count from the mean clock arrival at the registers.

Every partition's registers are clocked at one planned insertion delay, so
that the top can reach each partition's clock pin that much ahead of its
own registers and close the core domain's skew over all levels (Top clock
tree). ``cts_post.tcl`` reads the mean clock arrival at the registers,
banks aside, at SS with placement parasitics, and puts BUFx4 buffers
(``CLOCK_INSERTION_BUFFER``, about 26 ps each) one at a time between the
clock port and the tree's root until the mean comes within half a buffer
of ``CLOCK_INSERTION_TARGET`` (290 ps). The port budgets are then read again from the new mean. The target
stands above the trees of runs lane-8 and split-8, which read 272.6 and
245.1 ps on this measure, so that each partition reaches it by added delay
alone.

========  ==================  =================  =================
run       mean before         buffers added      mean after
========  ==================  =================  =================
lane-10   270.3 ps            1                  296.1 ps
split-10  249.9 ps            2                  300.9 ps
========  ==================  =================  =================

The routed insertion delay of these runs is not yet measured.

The flow's own CTS repair is off (``SKIP_CTS_REPAIR_TIMING = 1``), and the
hook runs repair_design, for the scan enable's fanout that placement saw as
a constant, and then setup and hold repair with 10 ps of hold margin.

Routing
~~~~~~~

Signals route on M2 to M6. Antennas are repaired after global routing and
after detailed routing, five rounds each at most. The flow then fills the
rows and writes the GDS with the banks as empty cells.

ECO stage
~~~~~~~~~

The ECO stage closes what the routed database still misses without running
the flow again. ``make fft_lane-eco`` runs ``flow/common/eco.tcl`` through
the flow's ``run`` target on ``6_final.odb``, and then streams the GDS from
the stage's DEF with ``flow/common/eco_gds.mk``, the way the flow streams
``6_final.gds``. The DEF must stay in the results folder, because the
KLayout technology file finds its LEFs relative to the DEF, and a DEF
streamed from elsewhere loses its vias with only a warning. Sign-off and the
project's scripts take the ECO stage ahead of the final one wherever it
exists. The stage removes its own earlier outputs when it starts, so a run
that stops leaves no ``7_eco`` files behind to be mistaken for a result.

The script times the routed database with its extracted parasitics at both
corners and the flow's SDC, so its starting figures equal sign-off's. It
then works in this order:

==================  ==========================================================
step                work
==================  ==========================================================
SLVT share          SLVT cells swapped to LVT by setup slack, in batches,
                    until the share is under ``ECO_SLVT_TARGET``
slew and load       ``repair_design`` with 10% slew and capacitance margin
setup               ``repair_timing -setup`` to ``ECO_SETUP_MARGIN`` at SS
hold                ``repair_timing -hold`` to ``ECO_HOLD_MARGIN`` at both
                    corners
legalization        only new and resized cells move, every other cell is
                    locked
routing             every signal wire taken off, incremental global route
                    for the changed nets, detailed route from the guides,
                    antenna repair
output              fill, supplies, ``7_eco.odb``, ``.sdc``, ``.def``,
                    ``.v`` and ``.spef``, then timing on the new extraction
==================  ==========================================================

=====================  =======  ==============================================
setting                value    reason
=====================  =======  ==============================================
``ECO_SETUP_MARGIN``   10 ps    the new route moves slack by a few ps
``ECO_HOLD_MARGIN``    12 ps    flat timing reads hold inside a block 4 to
                                6 ps worse than the block alone
``ECO_SWAP_MARGIN``    20 ps    the swap slows thousands of paths at once, and
                                one of them moved by 14 ps from repair to
                                route on the split
``ECO_SLVT_TARGET``    27.5%    under the 28% limit, so that the later repairs
                                cannot cross it
=====================  =======  ==============================================

The swap comes first because it needs exact timing. Every net still has its
extracted parasitics then, and a swapped cell need not move, since the
kit's Vt flavours of a cell differ only in their implant layers. A batch
takes the SLVT cells with the most setup slack, and the cells of the batch
whose slack then falls under the swap margin go back to SLVT in halves,
least slack first, because cells on one path share its loss. Putting back
every late cell at once stalled the split at 28.2%. The delays are computed
afresh (``sta::delays_invalid``) after each set of swaps, because the
incremental update read up to -687.5 ps after a batch that the next full
update read at +10.2 ps. The swap leaves the clock tree's loads alone,
because their input capacitance sets the tree's balance, and it counts only
the cells that ``slvt_share.py`` counts, since fill cells come in every
flavour too.

The nets that the repairs create have no parasitics until they are routed
(EST-0027), so their wires are missing from the timing that the repairs
see, and the margins must cover them. A level's own settings go in
``flow/LEVEL/eco.mk``. The lane takes the wires off only the nets that
the repairs changed (``ECO_REROUTE = changed``), because a route of every
net took 15.1 ps off lane-10's repaired setup and 52.5 ps off lane-11's.
The split's ECO stage does not finish on run split-10 (record Redrawn
outlines): every setup repair that read the incremental global routes
stopped with RSZ-0074 on nets whose route reached only some of their loads,
whatever moves it was allowed and whichever nets were kept, and a repair
ahead of the global route crashed in the router's callbacks on the first
resized cell.

The stage routes every signal net again from the guides that the database
keeps, unless ``ECO_REROUTE = changed``, which the top sets: then only the
nets that the repairs changed lose their wires, so that the routed clock
tree keeps the arrivals that were timed. Routed around the old wires, the split's detailed route stopped twice
with DRT-1231 (a pin without an access point) at a flop that the ECO never
touched, and then kept 169 violations. A route from the guides takes no
longer, because the router reworks the whole partition either way (about
30 minutes for the lane and 10 for the split on 4 threads, up to 19 GB).
The new route moves hold too: on the lane it took 3.2 ps of the 12 ps hold
margin at a bank's write data, so the lane keeps 8.8 ps at FF (record ECO on
the routed partitions). Run at most two partitions at once,
and only where the machine has the memory for both. If DRT-1231 comes back,
the script takes that pin's net off and routes again, and the route's output
is kept in ``7_eco_route_N.log`` under the level's reports, since the Tcl
error carries only the message number.

The top's ECO round
^^^^^^^^^^^^^^^^^^^

``make fft_engine-eco`` runs the script once on the routed top
(``ECO_INPUT = 6_final``, ``ECO_OUTPUT = 7_eco``) with
``flow/fft_engine/eco_clock.tcl`` as its clock step (``ECO_CLOCK_TCL``).
The clock step runs after the incremental global route has started, so
that the global router routes the nets that it changes, and ahead of the
repairs, which then see its arrivals. It runs three scripts in turn:

=======================  =====================================================
script                   work
=======================  =====================================================
``eco_leaf_window.tcl``  early branches of the register tree delayed, one
                         BUFx2 (RVT) a round ahead of the highest tree buffer
                         whose leaves are all early, at most four rounds
``eco_trunks.tcl``       trunk trim on the routed parasitics, one BUFx2 (RVT)
                         delay buffer ahead of a root gate added or taken off
                         at a time, at most four a trunk
``eco_limits.tcl``       port registers against the skew window, far clock
                         sinks and slow data pins
=======================  =====================================================

The clock tree stage balances the top's register tree on placement
estimates, with the clock wires taken on M5, and the route takes it apart by
region. On top-33 the top's registers on clk stood at 679 to 789 ps at the
clock tree stage (derated SS, the flow's constraints; spare flops included)
and at 594 to 719 ps on the flow's routed extraction, leaves only. The
leaves between x 192 and 256 um, beside the crossbar, came 60 to 100 ps
after those east of x 384 um, and the tree buffers feeding them were
already that far apart at the leaves' inputs (558 to 676 ps).
Sign-off's worst setup path on top-33 (-23.5 ps) was launched in that late
region 65 ps after its capture, and the top's own clock skew read
166.1 ps (probe on top-33's clock tree, flow and ECO databases).

``eco_leaf_window.tcl`` therefore delays the early branches. Its target is
the ``ECO_LEAF_LATE`` (99th) percentile of the arrivals of the top's
registers on clk, so that a few spare flops high on the risers do not set
it. A leaf buffer whose registers' mean arrival stands more than
``ECO_LEAF_SPAN`` (50 ps) ahead of the target is early. Each round puts one
BUFx2 (RVT) ahead of the highest buffer of the tree whose leaves are all
early, for at most ``ECO_LEAF_ROUNDS`` (four) rounds, so that a whole early
branch takes one buffer. No clock gets earlier. The step runs ahead of the
trunk trim, which then brings each partition to the top's new mean, and
ahead of the port window. On top-33's flow database it put 275 buffers in,
against 1,606 for a buffer ahead of each early leaf, and brought the
registers from 585.3 to 750.8 ps (99th percentile 716.0 ps) to 657.4 to
747.4 ps (99th percentile 712.3 ps); the port registers then stood within
15.3 ps of their mean and the port window added nothing (first round of
run top-33b, on the flow's extraction).

The clock tree stage balances the trunks on placement estimates, and the
routed trunks drift from that balance. Between placement and route the
partitions' clock pins of top-19 moved by -15 to +23 ps against the top's
mean. The trim measures each partition as the clock tree stage does, its
clock pin's arrival plus the mean register arrival of its view, against
the mean arrival at the top's own registers at SS. A partition more than
``ECO_TRUNK_TOLERANCE`` (8 ps) early takes one more delay buffer ahead of
its root gate's clock pin. One that is as late loses the delay buffer that
drives the gate, where the gate has one. With ``ECO_TRUNKS_DRY`` set, the
script only reports. Its effect on a routed top of the current flow is not
yet measured.

The limits step then works in three parts. The port registers come into
the skew window from their early side (``port_window.tcl``, below). A
clock sink over ``ECO_CLOCK_SLEW`` (65 ps at SS) moves to the nearest leaf
buffer of its tree. The driver of a net within 15 ps of the 320 ps slew
limit at SS, the partitions' input pins counted, takes up to three larger
sizes, and where a cell input stays over, the loads over 250 ps get a BUFx4
halfway to them.

Sign-off holds each register on a port path of the two streams within
5% of the period (45.45 ps) of their mean clock arrival. Until top-32 the
limits step took delay buffers off port registers later than a fixed
ceiling of 626 ps (derated SS), set from top-24's arrivals when earlier
ECO rounds had put those buffers in (``clk_skew_*``). The flow adds none of
them now. On top-32 sign-off read 86.3 ps: the input port's data registers
at the west end stood at 657 to 696 ps after the route and the output
port's at the east end at 596 to 637 ps. The clock tree stage had read the
two ends within 44 ps of each other on placement estimates (640.6 to
684.0 ps). The route took the upper levels of the top's register tree
37 ps faster to the east and 10 ps slower to the west, above the leaves
(probe on top-32's clock tree and routed databases).

``port_window.tcl`` therefore delays the early side. Each leaf buffer whose
port registers all stand more than ``CLOCK_PORT_SPAN`` (40 ps) ahead of the
latest port register takes one BUFx2 (RVT) on its input per round, up to
``ECO_PORT_ROUNDS`` (six) rounds, on the routed parasitics. No leaf moves
earlier. The clock tree stage of top-33 ran the same step on placement
estimates, where the port registers stood within 17.7 ps of their mean,
and it changed nothing there; the flow no longer runs it. In the ECO (``eco_port_window.tcl``) the port
registers also count the two ends of each of the top's three scan chains
on clk, as sign-off's 521 do, and a register past the 99th percentile of
the arrivals by more than 5 ps first moves to the nearest leaf within
40 um that is clocked 10 ps before that percentile. On top-32's routed
database the two such chain ends in the crossbar (714.2 and 732.3 ps)
moved 4.9 and 5.7 um, and 528 delay buffers on 207 leaves in three rounds
then brought the 521 registers from 596.1 to 696.3 ps to 656.3 to 696.3 ps,
22.1 ps from their mean at most (probe, not routed). The later east side also gives the
m_axis_tready paths into the output registers more room, and the input
port's hold paths too, since the port delays count from the mean.

Of the 394 nets that the slew part found within 15 ps of the limit on
top-24, 244 were still over 305 ps after three sizes, all at the
partitions' input pins at the end of crossbar wires of 130 to 260 um,
which the partitions' views give no limit. Sign-off's own pins all came
under it on top-26.

Up to run top-26 the top's ECO took five rounds (record Closure of the
top's limits): two of repairs alone, a third that put taps on the riser
steps, a fourth that delayed the clocks of the output buffer's registers
and a fifth with the limits step. The clock tree stage now taps the risers
(Top clock tree) and repair at global route runs again (Top routing).
From top-33 the ECO runs two rounds (``flow/top.mk``):

- The first makes the clock changes above, repairs on the flow's routed
  parasitics, and routes every signal net again from its guides.
- The second makes the same clock steps again on the first round's
  extraction, where the whole-top route has drawn the clock tree anew,
  repairs with slew held to 300 ps, and routes only the nets that it
  changed, so that the clock wires that it timed stay.
  On top-32 the first round's route alone left 21 pins past sign-off's
  320 ps (worst 0.3997 ns). The SDFHx1 output of
  ``u_crossbar/hold_data[244]`` read 149 ps after the flow's route and
  400 ps after the ECO's, once a hold buffer had joined its net and the
  route had run about a third longer.

Three stages follow the two rounds, and none adds or moves a cell:

- The route repair (``flow/common/eco_route_repair.tcl``, 7_eco_3). The
  rounds' routes stop at the flow's seven iterations
  (``DETAILED_ROUTE_END_ITERATION``), and top-34's second round stopped
  there with 209 violations: 58 shorts and 76 spacing violations on M2,
  60 spacing violations on M1 and 15 on cuts and line ends, clock nets
  against the M2 supply rails among them. The repair reads that route's
  report, takes the wires off each signal net that a violation names
  (162 on top-34) and off the signal nets of each cell that one names,
  and routes them again with the other wires kept, for up to
  ``ECO_REPAIR_ITERATIONS`` (64) iterations and at most
  ``ECO_REPAIR_ATTEMPTS`` (three) attempts. It stops with an error where
  violations remain. On top-34's database it took one attempt: 499
  violations after the first iteration, 15, 5, and none after the fourth
  (run top-35, about 43 minutes on six threads).
- The hold threshold round (``flow/common/eco_hold_vt.tcl``, 7_eco_4)
  swaps the fastest data stages of the hold paths under
  ``ECO_HOLD_VT_MARGIN`` (5 ps) at FF to the next slower flavour, and keeps
  a step only where hold rises and setup keeps its margin. On top-35 it
  swapped nothing. The one path under 5 ps (+1.3 ps) is a scan stitch
  from ``u_output_port/buffer_data[9][57]`` QN straight to the SI pin of
  ``buffer_data[5][58]``, and that path has no cell between the two flops.
- The threshold round (``flow/common/eco_vt_round.tcl``, 7_eco), as for
  the split. On top-35 it swapped 7 cells to SLVT, and setup at SS went
  from -1.5 to +11.3 ps.

The route repair's own timing report reads its in-session extraction. On
top-35 it gave hold at FF as -0.7 ps. The next round read the SPEF that the
repair wrote and gave +1.3 ps. Sign-off runs its own extraction.

The rounds' settings stand in ``flow/fft_engine/eco.mk``, apart from the
flow's, and ``make fft_engine-eco`` runs again only when the routed top, one
of its scripts or a setting changed (Content stamps).

Lane partition
--------------

The lane holds eight point banks (``u_points``) and two twiddle banks
(``u_twiddles``), 7,022 um2 in all. The figures below are from the first
synthesis and run lane-4, whose die came from the projection (Outline). The
lane now takes its fixed outline of 93.528 x 234.36 um.

=====================================  ==============
quantity                               value
=====================================  ==============
synthesized cells                      55,606
synthesized standard-cell area         6,361 um2
flops (all swapped to SDFH)            4,159
SLVT share at synthesis                31%
scan swap                              +303 um2
bank inputs, hold buffers              740, 270 um2
projected routed standard-cell area    8,432 um2
ports, edge needed                     627, 64.4 um
projected die (run lane-4)             88.992 x 267.300 um
=====================================  ==============

The width comes from the area, since the pins need only 64.4 um. The outline
was wider than the 73 um of the first estimate because the lane synthesized
to 2.3 times the estimated cell count, most of it in the multiplier.

The placed lane (run lane-4 in runs/) has 61,057 cells and 3,050 taps and
endcaps, 7,219 um2 over 16,001 um2 of core less banks (45.1% at placement,
against 54% projected after routing). The worst setup slack at the slow
corner, with placement parasitics and an ideal clock, is -41.9 ps (TNS
-1,595 ps), inside the 45 ps (5% of the period) that the placement stage
allows. 26.3% of its cells are SLVT. The worst paths are
stage 2 of the multiplier, from the operand registers (``right_im``,
``left_im``, ``right_sum``) to the partial products (``im_partial``,
``sum_partial``). Each operand bit feeds a row of two 16 x 16 partial
products and the operand adder, so the register's own output (26 fF, 178 ps
of slew) takes 134 ps of the 879 ps. The global placer's final routing congestion estimate is
0.98.

Split partition
---------------

The split holds four twiddle banks (``u_twiddle_table``) and two pair banks
(``u_pair_store``), 4,213 um2. The pair banks take the middle slots. The
banks stand against the north edge, so the datapath lies between the pins
and the banks and about a third of the core south of the banks is free for
it. The figures below are from the first synthesis and run split-4, whose
die came from the projection. The split now takes its fixed outline of
67.932 x 234.36 um.

=====================================  ==============
quantity                               value
=====================================  ==============
synthesized cells                      45,171
synthesized standard-cell area         5,097 um2
flops (all swapped to SDFH)            2,301
SLVT share at synthesis                43%
scan swap                              +168 um2
bank inputs, hold buffers              444, 162 um2
projected routed standard-cell area    6,611 um2
ports, edge needed                     587, 60.5 um
projected die (run split-4)            65.664 x 267.300 um
=====================================  ==============

The placed split (run split-4) has 47,021 cells and 2,713 taps and
endcaps, 5,487 um2 over 12,624 um2 of core less banks (43.5% at
placement). The worst setup slack at the slow corner is -2.2 ps on one
endpoint, again on stage 2 of the multiplier. 38.7% of its cells are SLVT. The global placer's final congestion estimate is 1.05, with
vertical hot spots where the datapath leaves the channel between the bank
columns. Global routing must confirm it.

Runs
----

Each row is a placement of both partitions, up to detailed placement,
judged at the slow corner with placement parasitics.

=====  ================================================  ================  ================
run    change                                            lane WNS / TNS    split WNS / TNS
=====  ================================================  ================  ================
1      default ABC script, scan flops dont_use           -159.9 / -28,594  -217.7 / -34,602
2      ABC area script (split banks moved north too)      -48.8 / -446      -30.7 / -314
3      scan flops resizable                               -38.2 / -539       +3.3 / 0
4      core height 265 um from the top's aspect ratio     -41.9 / -1,595     -2.2 / -2.2
=====  ================================================  ================  ================

In run 1 the worst paths were the multiplier's multi-operand sums and its
operand adders, mapped by ABC as ripple chains of MAJ gates (about 30 in a
row). The area script builds faster carry logic, at the cost of about 40%
more area and a larger SLVT share. The lane's RTL was still being edited
between runs 1 and 2 (4,948 um2 of cells in run 1), so its figures in run 1
do not compare exactly. In run 2 the scan flops could not be upsized after the swap, and
the operand registers with the largest loads set the worst paths. Allowing
SDFH in repair moved both partitions inside the target.

Two other settings were tried on the split and dropped. Synthesis in LVT
and RVT only, with SLVT left to repair, placed at -131.7 ps, because no
timing repair runs between the floorplan and the end of placement. A
tighter delay target for the default ABC script (650 ps) gave the same
netlist as 909 ps.

The early sign-off run (``signoff run --early``) passes on both placed
databases, with lock, placement (taps), exceptions, constrained and sdc,
once the configuration gives the port budgets above as its
``[[timing.port]]`` entries.

Open items
----------

* Both partitions are above the 28% SLVT limit at synthesis (31% and 43%).
  ``repair_timing -recover_power`` on the placed split moved only 1.5% of
  the cells out of SLVT, so the ECO stage swaps cells by slack on the
  routed database (record ECO on the routed partitions).
* Hold is not repaired before the clock tree. The placed databases show
  about -17 ps of hold at the fast corner with an ideal clock.
* The scan inputs are tied low until the chains are stitched.
* The outlines are larger than the plan's estimates (lane 73 x 222 um,
  split 55 um wide), so the top's die is 517.536 x 319.14 um (Top outline)
  against the planned 422 x 264 um.
* Routing, the clock tree and IR drop have not been run on these outlines.


Top level
---------

The top (fft_engine) places the four lanes and the split as hardened macros
in one row and fills the rest of the die with its own logic: the sequencer,
the crossbar, the stream ports and their buffers, the register port and the
root clock gates. The partitions come in as abstract LEF and Liberty views
that the top's flow writes from the partitions' databases.

Top flow
~~~~~~~~

You run the top from the project root once the partitions are routed. The
flow uses 12 threads (``TOP_THREADS``), since it runs alone after the
partitions. Runs go to ``build/fft_engine``.

================================  =================================================
target                            result
================================  =================================================
``make fft_engine-views``         abstract LEF, and slow, fast and typical Liberty
                                  of each partition, one corner a session, with
                                  each partition's mean register arrival at SS
                                  (``build/fft_engine/views``)
``make fft_engine-synth``         synthesis on the partitions' views
                                  (``1_2_yosys.v``)
``make fft_engine-place``         synthesis, floorplan, grid, scan flops, pins,
                                  placement and the respin spare groups
                                  (``3_place.odb``)
``make fft_engine-cts``           scan chains, clock tree, risers and their taps,
                                  trunks balanced with the top's registers, and
                                  repair (``4_cts.odb``)
``make fft_engine-final``         routing with the trunks on a wide rule and
                                  repair at global route, fill, the final report
                                  and the GDS with the partitions' layouts merged
                                  (``6_final.odb``, ``6_final.gds``)
``make fft_engine-eco``           the routed-stage ECO in one round, trunk trim
                                  and limits (``7_eco.odb``, ``.gds``)
``make fft_engine-report``        placed timing by path group, a global-route
                                  congestion estimate and pictures
``make fft_engine-ir``            static IR drop on the placed top, alone and with
                                  the partitions' power
``make fft_engine-check``         floorplan and scan check
                                  (``scripts/check_floorplan.py``)
``make fft_engine-check-fails``   the check run on a wrong setting, a moved pin and
                                  a moved sequencer
``make fft_engine-clean``         removes the top's flow results
================================  =================================================

``PARTITION_STAGE`` (default ``7_eco``) selects the partition database that
the views and the merged GDS come from, and ``PARTITION_VIEWS`` points the
flow at another set of views. Views from a placed partition have ideal
clocks, so every timing figure that rests on them is an estimate. The views
are written from the partition's flow constraints less its false path on
scan_en's setup, so that the top's shift mode sees scan_en's setup arcs into
the partitions. ``make
ci`` synthesizes the top on views of the floorplanned partitions
(``PARTITION_STAGE=2_floorplan``), whose arcs carry no wire delay, and its
early sign-off judges only which paths are constrained.

Settings by stage are in ``flow/fft_engine/config.mk``. The hook scripts are:

=========================  =========================  ==========================================
script                     flow hook                  work
=========================  =========================  ==========================================
``outline.tcl``            ``PRE_FLOORPLAN_TCL``      die and core from the partition row,
                                                      within the die-area goal
``scan.tcl``               ``POST_FLOORPLAN_TCL``     scan flops in place of every flop but the
                                                      synchronizers
``macros.tcl``             ``MACRO_PLACEMENT_TCL``    partition row and channels
``pdn.tcl``                ``PDN_TCL``                rails, M5 to M7 straps, partition vias
``pins.tcl``               ``PRE_IO_PLACEMENT_TCL``   stream, register and scan pin regions
``pre_place.tcl``          ``PRE_GLOBAL_PLACE_TCL``   control cluster region and spare cells
``spare_groups.tcl``       ``POST_GLOBAL_PLACE_TCL``  root gates locked, a respin spare group
                                                      beside each and beside the input
                                                      port's valid register
``release_regions.tcl``    ``PRE_DETAIL_PLACE_TCL``   removes the region before legalization
``cts_pre.tcl`` (common)   ``PRE_CTS_TCL``            chains in rows, flops above the strip set
                                                      aside
``cts_post.tcl`` (common)  ``POST_CTS_TCL``           risers, trunks, constraints, repair
``risers.tcl``             (from ``cts_post.tcl``)    clock risers in the channels
``riser_taps.tcl``         (from ``risers.tcl``)      a tap buffer for each cluster of riser
                                                      flops
``trunks.tcl``             (from ``cts_post.tcl``)    root gate trunks, and delay on the
                                                      top's register tree or ahead of the
                                                      root gates
``clock_routes.tcl``       ``PRE_GLOBAL_ROUTE_TCL``   the clock_trunk rule on the trunks'
                                                      long segments, its widths and spacing
                                                      check from ``trunk_rule.tcl``
``eco_clock.tcl``          ``ECO_CLOCK_TCL``          ``eco_trunks.tcl``, then
                           (``-eco`` target)          ``eco_limits.tcl``
``views.tcl``              (``-views`` target)        partition views, one corner a session,
                                                      and the mean register arrival at SS
``report_place.tcl``       (``-report`` target)       timing, congestion, pictures
``ir.tcl``                 (``-ir`` target)           static IR drop
=========================  =========================  ==========================================

Top outline
~~~~~~~~~~~

The partitions stand in one row along the north of the die, west to east
in data-flow order, with 10 um channels between them
(``PARTITION_CHANNEL``) and a 16.5 um end region at each end for the stream
ports (``TOP_END_REGION``). The strip under the row holds the crossbar, the
sequencer, the register port and the root clock gates. It must be at least
80 um high (``TOP_STRIP_MIN``), because the 40 um strip of the first
placements left about 7,500 global-route tiles of the crossbar's buses over
capacity (record Top placement).

``outline.tcl`` measures the row from the partitions' views, widens it by
the end regions and the 1.08 um margins, and sets the height for a 1.6:1
die (``TOP_ASPECT``) with at least that strip. Widths are rounded to
0.432 um and heights to row pairs. At the fixed partition outlines the row
and its end regions span 515.0 um, and a 1.6:1 die of that width would
pass the locked die-area goal of 165,300 um2 (``TOP_DIE_AREA_MAX``). Rows
therefore come off the top edge down to the goal, as long as the aspect
stays within 3% of 1.6:1 (``TOP_ASPECT_TOLERANCE``) and the strip keeps its
80 um. The script stops otherwise.

=============  ========================
quantity       run top-27
=============  ========================
partition row  482.04 x 234.36 um
die            517.536 x 319.14 um
aspect         1.622:1
strip          82.6 um
=============  ========================

Top clock tree
~~~~~~~~~~~~~~

The core clock enters below lane 1 and splits into two trees. The tree
builder gives the five root gates a short tree of their own, and builds the
register tree for the flops of the strip. Flops more than 86 um up the die,
which stand in the channels and end regions (219 of them, most of them
spares), are taken off the clock before the builder runs. Left on it, they
stretched the tree over the whole die, its branch points landed in the
channels, and the east strip's registers came up to 170 ps late.

After the tree, each channel's flops hang on a riser of two BUFx16f steps,
125 um apart. The first step stands at the channel's mouth and takes the
net one level above the nearest leaf buffer. A flop takes the step nearest
below it, so the highest spares arrive last. ``riser_taps.tcl`` then splits
each step's flops, in order up the channel, into clusters of up to six
within 30 um (``CLOCK_RISER_TAP_FLOPS``, ``CLOCK_RISER_TAP_SPAN``), and
drives each cluster through a BUFx4 tap at its centre, so that a step
drives only the next step and its taps. Without the taps the riser flops
saw 225 ps of clock slew at TT against the 60 ps limit (runs top-19 and
top-20). Up to run top-26 the ECO's third round put the taps in. They now
go in at the clock tree stage, ahead of its repair (53 taps on 12 steps in
run top-27b).

Each root gate (ICGx4) drives its partition's clock pin through BUFx12
repeaters every 100 um, first along the strip and then up to the pin at the
partition's south edge. The trunks then balance each partition's registers
with the top's own at SS, with placement estimates. A partition's register
arrival is its clock pin's arrival plus the mean register arrival that
``views.tcl`` records from the partition's slow view
(``<partition>_insertion.txt`` in the views folder). Delay can only be
added, so a partition that comes late is met by delaying the top's
registers instead. The balance takes two steps, with BUFx2 (RVT) delay
buffers and a tolerance of 8 ps (``CLOCK_TRUNK_TOLERANCE``):

1. While the latest partition, brought in by its trunk alone, stands more
   than the tolerance after the mean arrival at the top's registers, the
   top's register tree is delayed. The buffers (``clk_delay_registers_N``)
   go on the clock port's branch that leads to no root gate.
2. Each gate whose partition is then still more than the tolerance early
   takes delay buffers ahead of its clock pin, one at a time.

The port budgets are read again afterwards, because they count from the
registers' mean arrival. Delay ahead of a gate also gives its enable, which
a top register launches, more of the cycle, while delay on the register
tree takes the same amount away from every gate's enable.

In run top-27 only the gates could be delayed, and the split's trunk alone
brought its registers 31 ps after the top's. Run top-27b, on views from the
partitions' clock tree stage (309.5 ps of insertion in the lane, 315.1 ps
in the split), put one delay buffer on the register tree, which moved the
top's mean from 648.8 to 681.3 ps:

=========  ==========  ==========  =============
partition  clock pin   registers   delay buffers
=========  ==========  ==========  =============
u_lane0    368.3 ps    677.8 ps    6
u_lane1    375.4 ps    684.9 ps    7
u_lane2    366.2 ps    675.7 ps    4
u_lane3    370.6 ps    680.0 ps    2
u_split    364.0 ps    679.0 ps    0
=========  ==========  ==========  =============

The routed arrivals of the current flow are not yet measured. The ECO trims
the trunks again on the routed parasitics (The top's ECO round).

Top routing
~~~~~~~~~~~

The top routes signals on M2 to M7. Before global routing,
``clock_routes.tcl`` gives each trunk's long segments, from the root gate
through its repeaters, the non-default rule clock_trunk at double spacing,
double width on M2 and M3 and the layer's own width on M4 to M7
(``trunk_rule.tcl``). The clock tree stage balanced the trunks with their
wires estimated on M5, and a routed trunk at double spacing keeps less
coupling than a default wire, so the balance drifts less once routed.
The layer's own width on M4 to M7 is the widest at which the technology
LEF's spacing table asks no more than the layer's minimum beside the
rule's wire; the detailed router keeps other nets at the rule's spacing
only there, and ``trunk_rule.tcl`` stops the flow where the table would ask
more. The short last stub into the partition's clock pin keeps the
default rule, because with the rule on the stubs the global router looped
for 50 minutes at lane 2's pin (run top-27b, where eight trunk nets took
the rule).

Repair at global route runs (``SKIP_INCREMENTAL_REPAIR = 0``). It once
stalled for over ten minutes on the scan_out ports' paths, and the routed
top then landed at -82 ps (run top-19). The flow's SDC
(``constraints/fft_engine_flow.sdc``) aims the data slew at 200 ps, under
sign-off's 320 ps, because a partition's input wire runs on inside the
partition past what the top sees. The pair bus reached the split's hold
buffers at 793 ps of slew and missed setup by 17.5 ps over all levels (run top-26).

Run top-27, the first with the partitions at one insertion delay, ended
global route at -5.7 ps on one endpoint (scan_out[16]). Run top-27b, with
the 200 ps slew aim and the clock tree changes above, ended it at +0.6 ps
of setup and +10.0 ps of hold, with no overflow. The routed figures of
both runs are not yet measured.

Synthesis and scan
~~~~~~~~~~~~~~~~~~

The top's RTL is every file in ``rtl/`` except ``fft_lane.sv`` and
``fft_split.sv``. Those two come from their Liberty views, and the
elaborator would otherwise pass their local parameters to the black boxes.
The adder map is left empty, because the kit's half adders ripple and the
32-bit column counters missed the period by 151 ps in run 1.

``scan.tcl`` swaps every DFFHQN flop for the SDFH flop of the same drive and
threshold after the floorplan. It keeps the synchronizer stages plain: a
first stage is a flop whose D comes, through buffers and inverters only,
from a flop of another clock or from a reset port, and a second stage is
fed by a first stage. The reset synchronizers have no scan twin. SE is tied
to scan_en and SI to a tie-low cell until the chains are stitched.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads a level's latest database (or
``--database``) and its flow settings (or ``--config``), prints each check
with its figure, and exits non-zero on a failure or on a missing database.

=======================  ============================================================
check                    rule
=======================  ============================================================
die aspect               1.6:1 within 3%
partition row            u_lane0 to u_lane3, then u_split, west to east, all placed
channel width            every gap between partitions above 0 and at most 12 um
partition pins south     every signal pin of each partition on its south edge
pin sides                s_axis_* west and m_axis_* east within the strip's height,
                         reg_*, clk, rst_n, scan_* south
partition keep-out       no cell within 1 um of a partition
control cluster          centres of the cluster's modules, the input port and clk
                         within ``CLUSTER_REACH``. A module's centre is the mean
                         over the cells that synthesis put in it and its scan
                         flops. Cells that repair, the clock tree or the trunks
                         insert carry the source type TIMING and never count,
                         whatever their names.
routing layers           MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M7 (M6 in a partition)
signal wire layers       once routed, no signal wire outside those layers (none on M1)
scan flops               every flop a scan flop except synchronizer and reset
                         synchronizer stages, which must not be
scan enable              every scan flop's SE driven from scan_en
scan chains              once stitched, the expected number of chains, every scan
                         flop on one, no link across clocks
utilization              (partitions) cells and taps over the core less the banks,
                         53% to 54% on the routed database and at most 54% before
                         routing
bank orientation         (partitions) west column MY, east column R0
=======================  ============================================================

``tests/cases/floorplan_bad/config.mk`` sets MIN_ROUTING_LAYER to M1 and
MAX_ROUTING_LAYER to M8. ``--fault moved-pin`` moves s_axis_tdata[0] to the
east edge, ``--fault moved-sequencer`` moves every u_sequencer cell 200 um
east, and ``--fault narrow-outline`` takes a tenth off a partition's core
width. ``make fft_engine-check-fails`` expects the wrong layers, the moved
pin and the moved sequencer to fail on the placed top, and
``make lane-check-fails`` expects the wrong layers and the narrow outline to
fail on the lane's global placement. Each other item has a fault of its own
(``--fault`` wire-layer, grown-cells, wide-channel, tall-die, flipped-macro,
chain-cut, chain-clock and chain-sync), and each was seen to fail. The
utilization floor was seen to fail on the routed lane at its earlier
outline (47.5%). On a routed top the chain check also traces the
partitions' twenty chains from scan_in[k] to scan_out[k], and every
partition must stand in R0.

Other project checks
~~~~~~~~~~~~~~~~~~~~

These measure what signoff does not, and ``make signoff`` runs them after
the sign-off runs. Each exits non-zero on a miss, on a missing input and on
a failed tool run, and each has a fault input that was seen to fail.

=====================  ====================================================  ============================
script                 what it measures                                      fault input
=====================  ====================================================  ============================
slvt_share.py          SLVT cells over all standard cells but fill, taps     ``--fault flip-lvt``
                       and ties, a level, at most 28%
spare_coverage.py      spare area over standard-cell area (at least 2%);     ``--fault drop-group``,
                       every row point on a 2 um grid within 30 um of a      ``drop-half``
                       spare flop and a spare two-input gate
scan_shift.py          traces every chain in the gate netlist, shifts a      ``--fault si``, ``se``
                       pattern through it in Icarus with the kit's models,
                       and compares it bit for bit (SDFH inverts each
                       stage)
four_state.py          Icarus from an all-X start, both resets at their      ``--fault closed-gates``,
                       minimum length, then no control output X or Z         ``tvalid-reset``
                       (RTL and gate netlists)
respin_ready.py        the nets that stepping B connects to exist in the     ``--fault valid-register``,
                       top's netlist (R4), tready reads the lane gates'      ``short-event``,
                       enable (S7), and the respin spare groups stand        ``status-decode``,
                       within 10 um of their pins (Stepping B)               ``ready-register``,
                                                                             ``moved-group``
respin_timing.py       setup at SS of stepping B's gate enable on a          ``--fault far-group``
                       stepping A database (Stepping B)
flat_timing.sh         every level's final netlist and parasitics in one     see its help
                       sta session a mode and corner, and the core domain's
                       skew against 100 ps
idle_power.py          standard-cell power in the workload's idle window     see its help
                       over its busy window, at most 15%
=====================  ====================================================  ============================

Flat timing
~~~~~~~~~~~

``make flat-timing`` links the top and every partition copy into one sta
session for each mode and corner, reads each copy's parasitics (a
partition's with ``-path``), and reads the top's sign-off SDC of that mode.
It takes each level's newest netlist and SPEF from its build folder
(``7_eco``, else ``6_final``). While a partition is being rebuilt, you can
point a level at a sign-off output folder instead, which holds the final
netlist and one SPEF for each corner, for example ``bash
scripts/flat_timing.sh --signoff fft_lane=build/signoff/lane_rec8``.

The port delays count from the clock's arrival at one register of the top,
the one nearest the mean arrival over the top's own registers at that
corner, as they do in sign-off, where the partitions are views. The session
holds the five root clock gates shut while it reads the SDC, so that the
SDC's ``at_mean_arrival`` does not see the partitions' registers, and opens
them before anything is timed. Each session prints the register, its
arrival, and the mean over the top's registers and over all registers.

In function mode the session does not check the SI pins of scan flops.
ASAP7's scan flop has a setup and hold check on SI without a condition,
beside two that apply only while SE is 1, and OpenSTA keeps the unconditional
one when SE is held at 0. Left in, it times scan_in and every chain link as
data at the core period. The session first confirms that every scan flop's
SE is at 0, and fails if one is not. The shift sessions time the same paths
at the shift period, with scan_en free. The SE check was seen to fail on a
copy of the split's netlist with one flop's SE moved to its SI net.

Runs
~~~~

All runs are placed at the slow corner with ideal clocks, so setup and hold
are estimates. Runs 1 to 3 used stand-in views of the planned outline
(pins on the south edge, supply on M6, a fixed 45 ps setup and 85 ps
clock-to-output).

=====  ==========================================  ========  ========  ========  ===============  =======
run    change                                      WNS       TNS       hold      GRT overflow     cluster
=====  ==========================================  ========  ========  ========  ===============  =======
1      first placement, region over the west       -151 ps   -1.7 ns   +11 ps    24,309 on        n/a
       strip, flat netlist                                                       10,860 tiles
2      adder map empty, no region                  +55 ps    0         +12 ps    44 on 42 tiles   326 um
3      hierarchical netlist, small region          +4 ps     0         +12 ps    292 on 287       148 um
4      placed partitions' views, die from          +24 ps    0         +12 ps    158 on 158       177 um
       ``outline.tcl``
5      south pins at lane 1's west corner, wider   -37 ps    -74 ps    +0.5 ps   183 on 183       137 um
       partitions
=====  ==========================================  ========  ========  ========  ===============  =======

Run 1 stopped in detailed placement. Its worst path was the 32-bit
COLUMNS_IN counter through a chain of half adders, 1,001 ps against 850 ps
required. Run 4 missed the cluster bound because the south pins spread over
lane 1 and put clk 197 um from the input port, so run 5 holds them at lane
1's west corner.

Run 5 is the current placement, and the floorplan check passes on it (10
checks, with wires and chains still open). Its two failing setup paths both
come from the die's growth and will not be closed by placement:

* ``u_core_reset/rst_n_sync`` to ``u_split/rst_n``, 526 ps against 489 ps.
  One reset synchronizer in the cluster drives every partition's rst_n,
  and the split now sits 400 um away. A registered copy of the core reset
  next to each partition removes the path.
* ``u_crossbar/capture_enable`` to ``u_crossbar/out_data[720]``, 866 ps
  against 843 ps. One enable flop drives all 744 output registers of the
  crossbar through seven buffers. A copy of the enable for each lane's
  registers, or timing repair after the clock tree, removes it.

Hold is met by 0.5 ps at the fast corner before any hold repair
(reg_req into ``u_register_port/request_pin``).


Stepping B
----------

Stepping B changes the top's metal above M1 and nothing else (specification,
Respin). Its RTL and testbench changes are ``eco/stepping_b.patch``, which
``make eco-rtl`` applies to a copy in ``build/eco``. Its layout comes from
``flow/eco/respin.tcl``, which ``make respin`` runs on stepping A's routed
top, and ``signoff/fft_engine_b.toml`` signs it off.

Respin spare groups
~~~~~~~~~~~~~~~~~~~

The new gate enable starts at valid_q, on a leaf of the core tree, and ends
at the root gates, which the routed top-26 clocks 470 ps earlier at SS. The
grid's spares can stand 25 um from any point, and the respin of top-24 took
a grid NAND2 91 um from valid_q for the enable, which then missed setup by
136.4 ps. Stepping A therefore carries groups of its own beside the pins
that the respin joins. ``flow/fft_engine/spare_groups.tcl`` places them
after global placement (``POST_GLOBAL_PLACE_TCL``):

===============  =================================  =====================
group            beside                             used by stepping B
===============  =================================  =====================
``lane_gate0``   ``u_lane_gate0/u_cell`` pin ENA    OR2
to ``3``         to ``u_lane_gate3/u_cell``
``split_gate``   ``u_split_gate/u_cell`` pin ENA    none
``input_valid``  ``u_input_port/valid_q`` pin QN    AND2, OR2
===============  =================================  =====================

Each group is an SDFHx1, an OR2x2 and an AND2x2 with a TIELOx1 of its own,
named ``spare_GROUP_KIND_0`` and locked. Its inputs are tied and its gates
kept as in the grid (Spare cells), and its flop hangs on clk for the tree
builder. The script locks each root gate on the free row place nearest to
where global placement put it, with room for the trunk step's ICGx4, so
that the clock tree steps cannot move a gate from its group. The valid
register stays free and is legalized beside its group. The script stops if
a group's cell lands over 10 um from its pin.

The respin joins the groups as follows. STATUS.column_short still takes the
grid group nearest the register file, and its flop joins the nearest scan
chain on clk.

===========================  ===============================================  =====================================
new net                      driver                                           loads
===========================  ===============================================  =====================================
``eco_b_stream_valid``       ``spare_input_valid_and2_0``, both inputs on     the four lane gate OR2s
                             valid_q's true value (the inverter on its QN)
``eco_b_lane_gateN_enable``  ``spare_lane_gateN_or2_0``, from the gate's      ``u_lane_gateN/u_cell`` ENA
                             lane_clock_enable net and from
                             ``eco_b_stream_valid``
``eco_b_ready_enable``       ``spare_input_valid_or2_0``, from                the input port's reads of
                             lane_clock_enable and valid_q's true value       lane_clock_enable
===========================  ===============================================  =====================================

Running the respin
~~~~~~~~~~~~~~~~~~

``make respin`` first runs ``scripts/respin_timing.py`` on its start and stops
if the estimate misses. ``respin.tcl`` then maps both changes onto the
spares, proves the new enables, next state and STATUS read from the cells,
routes the changed nets, checks that no cell was added, moved or resized,
that the clock network kept its connections and that no changed net has
wire on M1, and writes ``build/eco/7_eco_b.odb`` and ``.v``. Last, the GDS
is streamed to ``build/eco/flow/results/asap7/fft_engine/base/7_eco.gds``. On
a placed start the script maps and checks, neither routes nor streams, and
stops with INCOMPLETE.

The log carries a line ``respin: frozen except = [...]``. Sign-off's frozen
check names each net whose M1 shapes or V1 vias changed, and the stepping A
nets that the respin joins take their names from synthesis, so you copy
those names into the ``except`` list of ``signoff/fft_engine_b.toml`` after
each respin of a new stepping A. Nets that the router moved without being
changed are printed apart and must not be excepted.

The respin routes its changed nets with the other nets open. On top-35
the router moved 40 of them, clock nets among them, and stepping B's
frozen check failed on 43 new V1 vias with their M1 landings. Three ways
of holding those nets have been tried, and none of them works yet:

- Marking the nets special for the route made the router stop with
  DRT-0218 on their guides. With the guides cleared, the router crashed
  (signal 11) while writing pin access back.
- Running pin_access first and then routing with ``-no_pin_access`` left
  the new nets without access.
- Writing each held net's wire again with the type FIXED held them: no
  other net moved, and the frozen check passed. But sign-off then found
  36,272 M2 Min_Area markers, about 7,000 Corner_Spacing markers, and
  91,056 database shapes missing from the GDS. Writing the wires again
  lost something that the probe did not catch; the probe compared only
  the decoder's operations. The cause is not found.

``respin_timing.py`` makes the respin's connections in a session of its own
and times, at SS with wires estimated from placement, each lane gate's ENA
from valid_q and from lane_clock_enable, and every path through the input
port's new enable. A database with a clock tree is timed with propagated
clocks. A placed one has ideal clocks, so every register is clocked at
661.5 ps and the root gates, sized as the trunk step sizes them, at 129.4 ps:
the latest register arrival and the earliest root gate clock of the routed
top-26 at SS (``RESPIN_LAUNCH_PS`` and ``RESPIN_GATE_PS``).

Stepping B's bench
~~~~~~~~~~~~~~~~~~

``make eco-rtl`` runs every bench run on the patched copy and then the lane
gate probe (``eco/lane_gate_probe.sv``), which checks that a lane clock first
pulses one cycle after tvalid is first sampled on an idle engine. With
``ECO_RTL_FAULT=stepping-a`` the copy keeps stepping A's RTL, and the
workload, tlast and head runs and the probe fail.
``eco/fft_engine_b.json`` is the design file with the patched files taken
from ``build/eco``, and ``eco/run_rtl.sh`` stops if it differs otherwise.

=========  ===================================================================
run        stepping B checks
=========  ===================================================================
workload   four columns back to back, the first beat at E + 2, a column
           interval of 4,608 cycles
head       the first beat at E + 2 on an idle engine, also with reg_rst_n
           pulsed as the column arrives, and after rst_n falls in the cycle
           after tvalid is first sampled
tlast      column_short set by an early tlast, held through the later
           columns, kept by a write of 1 to every other STATUS bit and
           cleared by a write of 1 to bit 3; set again, kept through
           reg_rst_n while the next column loads, and cleared by rst_n in the
           middle of that column
=========  ===================================================================

Trial on a placed top
~~~~~~~~~~~~~~~~~~~~~

The groups were tried on a placement of the top (the committed flow with
``spare_groups.tcl`` added, the partitions' current views, 2 threads).
Detailed placement reported no violation, and the checks read:

===============================  ==============================================
check                            result
===============================  ==============================================
``spare_groups.tcl``             farthest cell 1.0 um from its pin (1.2 um at
                                 the split gate)
``respin_ready.py``              7 of 7; gate and valid groups 0.3 to 1.2 um
                                 from their pins. ``--fault moved-group``
                                 fails at 19.8 to 20.9 um, and the routed
                                 top-26, which has no groups, fails
``respin_timing.py``             worst slack +11.8 ps (lane_clock_enable to
                                 u_lane_gate0, through its placement buffer
                                 and the new OR2); from valid_q +37.2 ps at
                                 u_lane_gate1 to 3 and +44.8 ps at
                                 u_lane_gate0; ``--fault far-group`` fails at
                                 -306.7 ps
``respin.tcl``                   both changes mapped onto 17 spares and proved,
                                 no cell added, moved or resized; INCOMPLETE,
                                 as the start is placed
===============================  ==============================================

On the valid_q path the AND2 drives 110 um of wire and the four OR2s
(21.3 fF, 143 ps of slew at SS), and the enable arrives at 907.4 ps against
944.5 ps required at u_lane_gate2.

Open items
~~~~~~~~~~

* No routed stepping A has the groups yet. The top must be placed again with
  ``spare_groups.tcl``, and ``respin_ready.py`` and ``respin_timing.py`` run
  on its routed database.
* On top-24 the respin's detailed route moved the V1 vias of seven nets that
  it did not change, among them the clock nets clk_regs, clknet_0_clk_regs,
  clknet_0_reg_clk, delaynet_0_clk and delaynet_1_clk, and sign-off's frozen
  check fails on them. The respin must hold the other
  nets' wiring while it routes the changed nets.
* Stepping B's synthesis reference is the respin's own netlist, so equiv
  compares it with itself, and rtl alone compares it with the patched RTL.
