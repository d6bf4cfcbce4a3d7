First full pass
===============

Runs lane-7, split-7 and top-17 take every level from the RTL at commit
87c588f to GDS with the flow at commit a59a0c0 (the top's flow at 9886d6b),
on the 245 um partition height. The partitions ran in parallel on six and
five threads, the top on eight. Sign-off figures come from ``signoff run``
on each routed database (``--record``, runs/signoff.csv).

Partitions
----------

Both partitions reached the end of the clock tree stage in about 20
minutes, and the split reached GDS in about an hour. The lane's first
detailed route was stopped by the machine's memory limit (the kernel killed
it at 15.6 GB while another job held 11 GB), and its rerun from the global
route's database took 23 minutes.

From the flow's logs::

  cts_post: 216 spare flops on leaf nets, at most 31.2 um away
  [INFO RSZ-0032] Inserted 3321 hold buffers.
  worst slack max 0.24
  worst slack min 10.01
  [INFO DRT-0199]   Number of violations = 0.

==========================  ===================  ===================
figure                      lane-7               split-7
==========================  ===================  ===================
die                         96.3 x 247.3 um      70.8 x 247.3 um
setup at SS, func           -28.6 ps (25 ends)   -4.9 ps (6 ends)
setup at FF, func           +196 ps              +167 ps
hold at FF, both modes      +4.6 ps              -4.1 ps (1 end)
hold at SS                  +25.1 ps             +9.6 ps
setup at SS, shift          +4.66 ns             +4.65 ns
clock latency, skew (SS)    236 ps, 51 ps        212 ps, 29 ps
clock slew (TT)             50 ps                58 ps
port register skew          31 ps                15 ps
router and DRC violations   0, 0                 0, 0
LVS, equivalence            pass, pass           pass, pass
utilization (own check)     47.2%                47.1%
SLVT (own check)            28.8%                36.7%
spares (own check)          2.37%, 22.1 um       2.52%, 21.6 um
static drop                 0.36%                0.29%
power (workload, TT)        83.6 mW              40.7 mW
scan shift (own check)      4 chains pass        4 chains pass
==========================  ===================  ===================

signoff passes every check of the split but slack, and every check of the
lane but slack and electrical::

  fail setup/func/SS: -0.028597 ns (at least 0), u_multiplier.left_sum[18]$_DFF_P_/QN to u_multiplier.sum_partial[117]$_DFF_P_/D; 25 of 9038 endpoints miss
  fail slew/func/SS: 14 pins over; worst _103395_/A1 0.4477 ns (at most 0.32)
  fail setup/func/SS: -0.004875 ns (at least 0), rst_n to u_table_generator.write_index[9]$_SDFFE_PN0P_/D; 6 of 5018 endpoints miss
  fail hold/func/FF: -0.004061 ns (at least 0), u_twiddle_table.bank_address[5]$_DFF_P_/QN to u_twiddle_table.g_bank[1].u_bank.u_ram/addr_in[5]

The lane's setup misses are the multiplier's partial sums. The slew
misses are on gates that repair at global route left behind. The split's
misses are a few picoseconds each. All stand in signoff/pending until a
scripted ECO on the routed databases repairs them. The SLVT share is over
28% in both, most in the split, where the multiplier was mapped for speed.

The lane's skew (51 ps) is 1 ps over the 50 ps that the specification
allows inside a partition. The banks hang on their nearest leaf, which was
up to 38 um away for the banks at the north end of each column, since no
register stands near them.

Not run on the partitions: the flat timing and idle power scripts, which
need the routed top as well.

Top
---

top-17 places the top again on the routed partitions' views (the views are
inputs of placement), then stitches its four chains, builds its tree and
routes. The chains take 2,396 to 2,397 clk flops each and 75 reg_clk flops,
and stitching freed 7,264 scan tie cells. The tree builder split the core
clock into a tree for the five partitions' pins, behind their root gates
(three buffers, two levels), and a tree for the top's 7,459 registers
(1,239 buffers, 11 to 12 levels, about 600 ps). That is far deeper than
7,459 sinks need, and fits a tree built up to the partitions' insertion
delay, which their views carry (236 ps inside the lane at the slow corner)
on top of the root gates and the trunk to each partition. Whether the two
agree is for the flat timing script, which has not run on the routed top.
After the tree, from the flow's log::

  Clock clk
   605.49 source latency u_sequencer/lane_clock_enable$_SDFF_PN1_/CLK ^
  -101.45 target latency u_lane_gate1/u_cell/CLK ^
  [INFO RSZ-0032] Inserted 5740 hold buffers.
  worst slack max -63.67
  worst slack min 10.00

The root gates' clock pins see 101 ps of insertion and the sequencer's
enable register 605 ps, so the enable path has about 500 ps less than a
cycle. It still met after repair; the specification names it as a known
risk. The one setup miss left is scan_out[22] in the functional mode: the
chains are cut into bands by x, so the east chains end 300 to 400 um from
the scan pins below lane 1, against a 364 ps budget. The next pass ends
each chain near the scan pins.

The global route had no overflow on any layer. Its timing repair then
stalled for more than ten minutes on the scan output paths (-96 ps, with
616 endpoints missing by 1 ps on average), so the run was stopped and the
stage was run again with ``SKIP_INCREMENTAL_REPAIR = 1``. Detailed routing
began with 15,537 violations after its first iteration.

Detailed routing took 66 minutes on eight threads and ended with no
violation in its 44th iteration (15,537 after the first, 688 after the
third, then one or two until the 43rd). No antenna violation was found. The top's wires stay on M2 to
M7 (floorplan check: 455,920 shapes, none outside). The flow's own drop
analysis, fed over the top straps with default activity, read 1.60% on
VDD and 1.68% on VSS; signoff's, with the bump model, had not finished.

Flat timing
-----------

``flat_timing.sh`` read the three levels' final netlists and SPEF in one
sta session a mode and corner (357,262 instances, every loaded net
annotated)::

  flat_timing: mode=func corner=slow wns_ps=-144.7 tns_ps=-5180.9 hold_ps=-12.4 skew_ps=190.4 registers=27486
  flat_timing: mode=func corner=fast wns_ps=139.4 tns_ps=0.0 hold_ps=-26.2 skew_ps=218.9 registers=27486
  flat_timing: func slow: earliest clock 540.9 ps at u_lane2/u_twiddles.read_point[1][57]$_DFF_P_/CLK
  flat_timing: func slow: latest clock 731.3 ps at u_split/u_twiddle_table.g_bank[3].u_bank.u_ram/clk

The worst setup path runs from a crossbar register, clocked at 618 ps, to
lane 3's input register, clocked at 552 ps, so the top's deep register tree
costs the crossing 66 ps of skew on top of the wire across the channel.
The core domain spreads over 190 ps at SS against 100 ps. Its ends are a
lane's register at 541 ps and a split bank hung on a leaf 64 um away at
731 ps. The top's register tree and the partitions' trees must be brought
together, by building the top's tree to the partitions' measured latency
rather than the builder's balance, and the banks need leaves nearer to
them. In the shift mode setup has 700 ps at SS and 798 ps at FF, and
hold misses by 21.6 ps at SS and 21.0 ps at FF.

signoff on the top
------------------

The top's run (``signoff run``, ten threads) had passed lock, design,
placement, bench, coverage, equivalence, grid, rtl, parasitics, gatesim,
corners, macros and power when these figures were taken::

  fail setup/func/SS: -0.075069 ns (at least 0), u_crossbar/out_tag[1]$_DFFE_PP_/QN to u_crossbar/pair_in_data[57]$_DFFE_PP_/D; 114 of 16169 endpoints miss
  fail hold/func/FF: -0.022799 ns (at least 0), u_lane1/xbar_out_index[4] to u_crossbar/out_index[16]$_DFFE_PP_/D; 122 of 16165 endpoints miss
  fail hold/func/SS: -0.021622 ns (at least 0), scan_in[20] to u_input_port/data_q[73]$_DFFE_PP_/SI
  fail slew/func/SS: 342 pins over; worst u_lane_gate0/u_cell/GCLK 0.5242 ns (at most 0.32)
  fail cells: 34519 cells (at most 33000), buffers and ties aside; 22000 planned

The setup misses follow from skipping repair at global route. The hold
misses at the partitions' ports come from the top's deep register tree
against the partitions' views, and the root gates' outputs drive their
trunks to the partitions with too little strength at SS. The structure and
crossing misses of this run were configuration: the zero top bits of each
stream element, the word-aligned register address and the register
handshake's crossings are now listed, and a rerun of those two checks on
the same netlist passes structure and leaves one crossings item (the
reset's synchroniser entry, which now matches nothing). Later in the
same run routing, sdc, constrained, exceptions, mutants and ir passed (the
drop is 1.43% on VDD and 1.66% on VSS, without the partitions' load, which
the locked limits leave out), and clocks failed on three output port
registers 52 ps from the mean arrival against 45 ps. LVS passed. DRC had
not finished when the session ended.

The scan shift simulation of the top with both partitions' final netlists
(24 chains, 2,653 cycles, Icarus) had not ended when the session ended. It
was run again on the same netlists afterwards (``scan_shift.py --level
fft_engine``, about 95 minutes on one thread) and passed every chain::

  scan_shift: fft_engine: chain 20 passes, 258 bits out after 2396 cycles, not inverted
  scan_shift: fft_engine: chain 23 passes, 2579 bits out after 75 cycles, inverted
  scan_shift: fft_engine PASS

The DRC deck was started on top-17's GDS as well and stopped after 89 of
its 368 windows, because that top was being replaced. Those windows held
non-stock markers of eight rules, V6.S.1-2-3 in the strip by far the most
(24,907, from the M2 to M7 stacked cuts of the top's grid, now spaced at
78 nm), then GCUT.AUX.1 (203), M4.W.5 (50), V1.M2.EN.2 (26), M2.A.1 (19),
M1.A.1 (7), M3.W.1 and M3.A.1 (4 each). A DRC window of the placed next
top, cut out around the GCUT.AUX.1 markers, showed none, so those come
from a later stage (fill or routing) and are not yet explained.
