Swordfish FFT engine specification
==================================

The engine takes a column of 8,192 elements of the Mersenne-31 field
(p = 2^31 - 1) on an AXI4-Stream port and returns its spectrum on another.
It is one of 16 such engines in a STARK prover, built in ASAP7 for a core
clock of 1.1 GHz. Adjacent rows are packed as one point of the complex
extension CM31 = F_p[i]/(i^2 + 1), the even row as the real part and the
odd row as the imaginary part, so a column is N = 4,096 points. Four lane
partitions run a radix-4 transform of size N in lockstep, and a split
partition turns its result into the spectrum of the 8,192 rows.

This document is the reference for the RTL, the testbench and the
implementation. The ports and registers are in the Swordfish FFT interface
guide, and the reference model (model/fft_model.py) computes every index
map given here.

Transform
---------

The spectrum is X[k] = sum over m of x[m] W^(mk) for m from 0 to 2N - 1,
where W has order 2N in the circle group of CM31 (the elements of norm 1).
W is g^(2^31 / 2N) with g = 2 + 1268011823 i, which generates the circle
group of order 2^31. For N = 4,096 this gives

==================  ==========================================
value               CM31 element (real, imaginary)
==================  ==========================================
W                   (1420207432, 2023238517)
w = W^2             (2015554631, 1088093947)
W^(N/4)             (2^15, p - 2^15), the octant constant
W^(N/2)             -i
W^N                 -1
==================  ==========================================

Because W^-1 is the conjugate of W, X[2N - k] is the conjugate of X[k],
and X[0] and X[N] lie in F_p. The engine returns X[0] to X[N], which
determine the rest.

The lanes compute Z = DFT_N(z) of the packed points z[n] = x[2n] + i x[2n+1]
with the root w = W^2. The split then forms, for each k from 0 to N/2,

* A = (Z[k] + conj Z[N-k]) / 2
* B = (Z[k] - conj Z[N-k]) / (2i)
* T = W^k B
* X[k] = A + T and X[N-k] = conj(A - T)

where Z[N] means Z[0]. Halving is a rotation of the 31-bit value by one
bit, and multiplying by -i swaps the parts and negates the new imaginary
part, so only T needs a multiplier.

Number format
~~~~~~~~~~~~~

An element is 31 bits. Inside the engine an element may hold p as a second
code for zero, because end-around-carry arithmetic produces it. An input
element equal to p is therefore zero already. Every element that leaves the
engine is canonical (below p): the split replaces p by 0 on its way out.
Bit 31 of each 32-bit input element is ignored, and bit 31 of each output
element is 0.

A point is 62 bits, {imaginary, real}. In a bank it is the 64-bit word
{1'b0, imaginary, 1'b0, real}. On a 248-bit point bus, point q occupies bits
62q + 61 to 62q.

Sizing
~~~~~~

The parameter POINTS_PER_LANE in fft_pkg is 1,024 (N = 4,096) or 256
(N = 1,024). Only powers of 4 give a radix-4 schedule, so 512 is not
allowed. Everything below is written for N = 4,096 with the general rule in
brackets where it differs. The number of stages is S = log4 N (6, or 5 at
N = 1,024).

Arithmetic
----------

Addition takes the 32-bit sum of two elements and adds bit 31 back into
bit 0 (end-around carry). Subtraction adds the bitwise complement of the
subtrahend, which is p minus it. Products are reduced by adding the bits
above bit 30 to the bits below, twice.

The complex multiplier uses three products: ac, bd and (a + b)(c + d),
where a + b and c + d are 32-bit sums left unreduced. The real part is
ac - bd and the imaginary part is (a + b)(c + d) - ac - bd. Two of the
products are 31 x 31 bits and one is 32 x 32 bits. The multiplier has a
fixed latency, it accepts one product every cycle, and no pipeline stage
holds more than a 16 x 16 bit partial product or a 64-bit carry-propagate
addition.

The radix-4 kernel is, with x0 to x3 the inputs,

* y0 = (x0 + x2) + (x1 + x3)
* y1 = (x0 - x2) - i (x1 - x3)
* y2 = (x0 + x2) - (x1 + x3)
* y3 = (x0 - x2) + i (x1 - x3)

in two register stages.

Schedule
--------

Index n of a point has S base-4 digits, n_{S-1} to n_0. The transform is a
radix-4 decimation in frequency: stage s (0 to S - 1) works on digit
t = S - 1 - s. A butterfly takes the four points that differ only in digit
t, applies the kernel, multiplies output r by w^e with
e = r (n mod 4^t) 4^s mod N, and writes output r back to the place of input
r. After the last stage, place n holds Z[k] with k the digit reversal of n.

Lanes and local index
~~~~~~~~~~~~~~~~~~~~~

Digit n_1 selects the lane while a column loads and through stage S - 2.
The other S - 1 digits form the lane's local index L, with l_0 = n_0 and
l_j = n_(j+1) for j from 1 to S - 2.

Stage S - 2 works on n_1, which is the lane digit, so its butterflies span
the four lanes. In that stage lane i reads its points with l_(S-2) = j for
j = 0 to 3, and sends point j to lane j. Lane j computes the butterfly over
the four lanes' points and writes output i to its own local index with
l_(S-2) = i. From then on the lane is n_(S-1) and l_(S-2) holds n_1. The
crossbar is straight in every other stage and transposed in this one.

In every stage a lane runs BUTTERFLIES = 256 butterflies (64), one every
three cycles, numbered by a counter c. Point q of butterfly c has the local
index formed by inserting the digit q into c at digit position p_s:

==========================  ======================
stage s                     position p_s
==========================  ======================
0 to S - 3                  S - 2 - s
S - 2 (crossing the lanes)  S - 2
S - 1                       0
==========================  ======================

The counter's digits fill the other positions in order, lowest first.

Banks
~~~~~

Each lane has eight point banks, two halves of four. Bank b of half h is
bank 4h + b. Local index L lives in bank (sum of the digits of L) mod 4 at
address L >> 2. The four points of a butterfly differ in one digit, so they
always fall in four different banks, at most one read and one write each.

A butterfly slot is three cycles. In its first cycle (phase 0) the lane
reads the four points from the computing half. The four results are
written together, to four different banks, in a phase-1 cycle of a later
slot. Each point bank of the computing half thus sees one read and one
write in every three cycles.

Read after write
~~~~~~~~~~~~~~~~

Stage s + 1 reads a point up to 768 cycles after stage s started. The
model computes the smallest gap between the write of a point in stage s and
its read in stage s + 1, taking the write as 24 cycles after the read of
its butterfly: 168 cycles at N = 4,096 and 24 cycles at N = 1,024. The
lane's read-to-write latency must therefore stay below 48 cycles, and
MAX_READ_TO_WRITE in fft_pkg holds it to 40.

Twiddles
~~~~~~~~

A lane's two twiddle banks hold T[j] = w^j for j from 0 to N/8 - 1
(entry j in bank j >> 8 at address j mod 256). An exponent e is reduced by
octant symmetry. With quadrant q = e div (N/4) and m = e mod (N/4):

* m < N/8 gives T[m]
* m = N/8 gives the octant constant (2^15, p - 2^15)
* m > N/8 gives -i conj(T[N/4 - m])

and the value is then multiplied by (-i)^q, which is a swap and negation.
Each butterfly reads three twiddles, one per cycle, so each twiddle bank
sees at most one access a cycle. In the last stage every exponent is 0 and
the multiplier multiplies by T[0] = 1.

The split's four twiddle banks hold S[j] = W^j for j from 0 to N/4 - 1
(bank j >> 8, address j mod 256), and W^k for k up to N/2 follows by the
same rule with the period 2N.

Both tables are generated by the engine after CONTROL.init is written. A
lane sets T[0] = 1 and forms T[j+1] = T[j] w with its own multiplier. The
split does the same with W. The roots come from the ROOT and LANE_ROOT
registers, sampled when generation starts.

Data flow
---------

The crossbar
~~~~~~~~~~~~

Each lane sends four points a cycle on xbar_out and receives four on
xbar_in. The top has two register stages between them, so a point takes
five cycles from one lane's bank to another lane's butterfly input: bank
read, lane output register, two crossbar registers and the lane input
register. A lane's xbar_in word always arrives exactly three cycles after
the xbar_out word that it answers (lane output register to lane input
register).

======================  =================================================
cycle of the slot       xbar_out carries          xbar_in carries
======================  =================================================
phase 0                 a butterfly's four points the four points back
phases 1 and 2          unload points             load beats
======================  =================================================

Load
~~~~

Input beat b carries points 4b to 4b + 3. The beat goes to lane b mod 4
and is written to the loading half at address b >> 2, point d into bank
(sum of the digits of b >> 2, plus d) mod 4. Consecutive beats thus go to
different lanes, and the four points of a beat to four different banks.

A lane takes a load beat on xbar_in in phases 1 and 2 only. The top holds
up to two beats for each lane, which covers phase 0, so the input stream
accepts one beat every cycle while a half is free.

Unload and the pair order
~~~~~~~~~~~~~~~~~~~~~~~~~

After the last stage Z[k] is in lane k mod 4 (the lane is n_(S-1) and
n_(S-1) = k_0). Its local index has l_(S-2) = k_(S-2), l_0 = k_(S-1) and
l_j = k_(S-2-j) for j from 1 to S - 3; the model's location_of_output
gives the bank and address.

The split processes one pair (k, N - k) at each unload position, in the
order k = 0, N/2, 1, 2, ..., N/2 - 1. At position P it receives Z[k]
directly and, from another lane, Z[N - k'] for the next position's k'.
That mirror point is written to pair bank P mod 2 and read from it at
position P + 1, while the next mirror is written to the other bank. The two
reads of a position are always in different lanes, because k + k' is odd
for every position after the second, and at most one point of each pair
passes through the pair banks. Positions 0 and 1 (k = 0 and N/2) pair a
point with itself.

The sequencer issues an unload position in phases 1 and 2, two positions
every three cycles, so 2,049 positions take about 3,075 cycles. It issues
a position only while every position in flight fits in the top's output
buffer of 12 beats, so an output stall never loses a result.

Output beat b carries X[2b], X[N - 2b], X[2b + 1] and X[N - 2b - 1], except
beat 0, which carries (X[0], X[N]) packed as one point, X[N/2], X[1] and
X[N - 1]. This pair order needs no reordering storage beyond the pair
banks. The downstream transpose engine takes it. Element e of an output
beat is m_axis_tdata[32e + 30 : 32e]: the real part of point e/2 for even
e and the imaginary part for odd e.

Columns and halves
~~~~~~~~~~~~~~~~~~

Each half of the point banks is free, loading, full, computing or holding a
result. A full half starts computing when no half computes, and a column
takes 4,608 cycles (S stages of 3N/16 cycles). A half whose compute has
drained starts unloading when no other half unloads, and becomes free when
its last position has been read. A free half loads the next column when no
other half loads. Unload (about 3,075 cycles) and load (1,024 cycles) fit
in the 4,608 cycles of the other half's compute, so columns leave at one
every 4,608 cycles when the input keeps up and the output never stalls.
The input stream holds s_axis_tready low while no half is free. At
N = 1,024 the unload (about 770 cycles) and the load (256) take longer than
the 960 cycles of a compute, so there the interval is set by the free half
(about 1,100 cycles), not by the compute.

Early and missing tlast
~~~~~~~~~~~~~~~~~~~~~~~

A column is 1,024 beats with s_axis_tlast on the last. If tlast arrives on
an earlier beat, the column ends there and the top writes zero beats into
the rest of the half, at one a cycle with tready low. The net that starts
this fill (column_short_event in the input port) is the early-end
condition. If beat 1,023 comes without tlast, the column ends anyway and
the next beat starts the next column. Stepping A records neither case in a
register.

Head of column
~~~~~~~~~~~~~~

With the engine configured and no column in flight, all five root clock
gates are closed. When tvalid rises, the input port registers it and the
sequencer grants the column a half. tready rises at the next edge at which
the lane gates' enable (lane_clock_enable) is high, so it waits until the
sequencer has opened the gates. If tvalid is first sampled high at clock
edge E, the first beat is accepted at edge E + 3 in stepping A. A column
that comes within 63 cycles of the lanes' last work finds the gates still
open, and its first beat is accepted at E + 2.

Stepping B opens the gates on the registered tvalid itself, a cycle
earlier. Because tready follows the gates' enable net, the first beat is
then accepted at E + 2 on an idle engine too.

Configuration
~~~~~~~~~~~~~

After rst_n the tables are not valid, STATUS.ready is 0 and tready stays
low. Writing 1 to CONTROL.init requests generation. If columns are in
flight, the engine stops accepting new ones and starts generation once all
accepted columns have left. A column is accepted once its first beat is
taken, also a beat taken in the cycle after an early tlast, which the input
port holds until a half is free. Generation takes at most 6,000 cycles.
STATUS.init_busy is 1 from the request until the tables are complete, and
STATUS.ready is 1 from then on.

Pipeline
--------

=====================  ==============================================
unit                   stages
=====================  ==============================================
lane boundary          seq_ and xbar_in ports registered on both sides
bank read              1 (the SRAM's own register)
crossbar               lane output, two top registers, lane input
radix-4 kernel         2
complex multiplier     fixed, about 5
write collection       1, then the bank write in phase 1
split                  pair bank read, halving, multiplier, add and
                       subtract, canonical form, output packing
=====================  ==============================================

Clocks, resets and modes
------------------------

================  =========  ===============  ===========  ==========================
clock             port       functional       shift        contents
================  =========  ===============  ===========  ==========================
clk               clk        0.909 ns         10 ns        everything but reg_clk's
reg_clk           reg_clk    4.0 ns           10 ns        register-port capture and
                                                           response registers
================  =========  ===============  ===========  ==========================

The two clocks are asynchronous in both modes. The modes are func and shift
(scan shift at 100 MHz with scan_en at 1). Each lane and the split receive
clk through a root clock gate beside the clock root. Its enable is the
sequencer's lane_clock_enable flip-flop (split_clock_enable for the split),
and its test enable is scan_en. The enables reset to 1, so the partitions'
synchronous resets act while rst_n is low.

Resets
~~~~~~

rst_n resets the core and reg_rst_n the register port. Both are active low,
asserted asynchronously and released through reset_sync in their own
domain. All other flip-flops reset synchronously, because ASAP7's scan
flip-flops have no asynchronous reset. The reset_sync flip-flops stay out
of the scan chains, and both resets are held inactive in shift mode.

Each reset also reaches the other domain through a sync_2ff, so that it
asserts there synchronously and no running flip-flop sees it change inside
its setup window:

* rst_n clears the reg_clk side's acknowledge synchronizer and holds
  reg_ack low. The streams follow rst_n: while it is low s_axis_tready and
  m_axis_tvalid are low, and everything in flight is lost.
* reg_rst_n clears the core's copy of the request. It does not touch the
  streams, the sequencer or the register file.

============  ===========  ==============================================
reset         minimum low  what it covers
============  ===========  ==============================================
rst_n         40 ns        reset_sync and sync_2ff in both domains, the
                           root gates opening, and one handshake round trip
reg_rst_n     40 ns        the same from the register side
============  ===========  ==============================================

Register handshake
~~~~~~~~~~~~~~~~~~

An access crosses by a four-phase handshake. The request is captured in a
reg_clk flip-flop, passes sync_2ff into clk, and address, data and
direction are held stable under it. The core performs the access once, on
the rising edge of its synchronized request, and raises its acknowledge
with the read data held stable. The acknowledge passes sync_2ff into
reg_clk, where reg_rdata is captured and reg_ack rises. The host then
lowers reg_req, and reg_ack falls after the core has seen it.

* A request pending when rst_n ends runs exactly once afterwards, on the
  reset register state. The core's read data keeps its value through
  rst_n, so that an acknowledge already crossing back carries the value
  that was read.
* A request held through reg_rst_n is cancelled. The port accepts a new
  request only after it has seen reg_req low. A cancelled write may
  already have been performed. The port samples reg_rst_n through a
  sync_2ff of its own and finds each pulse's first reg_clk edge there, so
  every pulse that a rising reg_clk edge sees as separate cancels the
  request that is high at that edge.

Implementation
--------------

Levels
~~~~~~

==========  ==========  ======  ================  =====  ============================
level       module      copies  cells (estimate)  banks  holds
==========  ==========  ======  ================  =====  ============================
top         fft_engine  1       11,000            0      sequencer, crossbar, stream
                                                         ports, output buffer,
                                                         register port, root gates,
                                                         synchronizers
lane        fft_lane    4       24,000            10     8 point banks, 2 twiddle
                                                         banks, multiplier, kernel,
                                                         bank control
split       fft_split   1       20,000            6      4 twiddle banks, 2 pair
                                                         banks, multiplier, output
                                                         packing
==========  ==========  ======  ================  =====  ============================

Every SRAM is a fakeram_256x64 behind the wrapper sram_256x64. Clock gates
sit behind clock_gate, and synchronizers behind sync_2ff and reset_sync.
The lanes take no parameter override: the lane number arrives on pins.
Every partition port except clk, rst_n and scan_en is registered on both
sides of the boundary.

Floorplan
~~~~~~~~~

The die is a 1.6:1 rectangle. The partitions stand in one row, west to east
in data-flow order (lane 0 to lane 3, then the split), with channels of
10 um between them. The top owns a strip along the south edge, which holds
the crossbar, the sequencer, the register port and the root clock gates,
and end regions at the west (input port) and east (output port).

A lane's banks stand in two columns of five on its west and east edges,
the west column mirrored so that both columns' pins face the centre, with
a 4 um strip kept on each pin edge for the banks' input and hold buffers.
The twiddle banks are the middle bank of each column, and the multiplier
and kernel sit mid-height between them. All of a lane's signal pins are on
its south edge.

The lane outline follows from its banks (10 x 16.72 x 42 um) and its
routed standard-cell area at 54% utilization, where utilization is the
standard-cell area over the core area less the banks. The routed area is
taken as the synthesized area with scan times 1.2, plus about five hold
buffers on each of the 740 bank inputs and 2% of spare cells.

Sizes and margins
~~~~~~~~~~~~~~~~~

The first synthesis sets the outlines. The three-multiply multiplier alone
maps to about 21,000 cells, so the levels are larger than the estimates.
POINTS_PER_LANE stays at 1,024: at 256 only the counters and addresses
shrink, by two bits each, because the banks are 46 at every setting and
the multipliers and crossbar do not depend on N, so no setting comes nearer
the estimates.

=================================  ===============  ===============
figure                             lane             split
=================================  ===============  ===============
synthesized cells                  55,606           45,171
synthesized standard-cell area     6,361 um2        5,097 um2
scan swap                          +303 um2         +168 um2
hold buffers (5 a bank input)      270 um2          162 um2
projected routed area              8,432 um2        6,611 um2
banks                              7,022 um2        4,213 um2
=================================  ===============  ===============

The routed area is ((synthesized + scan swap) x 1.2 + hold buffers) x
1.02, and the core holds it at 54% of the core less the banks, with the
taps. All partitions have one height h, set by the die: with the lane and
split areas A at that utilization, four 10 um channels, two 16.5 um end
regions, 1.08 um margins and an 80 um strip, the die is 1.6:1 when
1.6 (h + 86) = (4 A_lane + A_split) / h + 73, which gives h = 245 um.
The lane is then 96.3 x 247.3 um, the split 70.8 x 247.3 um, the row
496.2 um and the die 531.4 x 332.1 um (1.600:1), with an 83 um strip. The
strip must carry about 1,100 crossbar wires across the boundary of lane 1
and lane 2 besides the local wiring of the top's 40,000 cells. A 40 um
strip offers about 1,400 tracks on M4 and M6 for that cut, but the global
route estimate of the placed top found about 7,500 tiles of the strip over
capacity, so the strip was doubled.

The cycle budget at the slow corner is 909 ps less 30 ps of setup
uncertainty, less the LVT flip-flop's clock-to-output and setup (about
150 ps with 5% derate), which leaves about 700 ps of logic, less the skew
that a path sees. A partition port path is a flop, the wire across a
channel and a flop, so each side of the boundary takes half of 909 - 30 ps,
439.5 ps, counted from the mean clock arrival. The 3% static drop is shared
as 2% from the bumps to the partition pins and 1% inside each partition.

Power
~~~~~

Partitions route signals on M2 to M6 and the top on M2 to M7, so that a
metal-only change can be made above V1. A partition's grid has M1 and M2
rails and M5 and M6 straps, with its supply pins on M6. The top's own
cells have the same rails and M5 and M6 straps every 10.8 um, and the top
adds M7 straps, which feed the partitions and carry the block's supply pins.
The grid ends on M7, the top's last layer, so that the chip runs its own M8
and M9 grid over the engines. The chip's bumps stand on a 40 um pitch for
each of VDD and VSS, modelled as pad footprints on the M7 straps. The 3% static drop is shared as 2% at the top and 1%
inside each partition, with 3 mW for each SRAM.

Timing
~~~~~~

The slow corner is SS (0.63 V, 100 C) with 5% OCV, 30 ps setup and 8 ps
hold uncertainty, and 10% extra derate on the banks, which have only a
typical view. With LVT flip-flops this leaves about 700 ps of logic in a
cycle, less the skew that a path sees. Hold is signed off at FF as well.
The bank's 218 ps clock-to-output makes the read cycle a register stage of
its own. The lane clock gates' enable path has one cycle less the
flip-flop's own latency, and the gates sit at the clock root, so they see
almost none of the insertion delay.

Test and spares
~~~~~~~~~~~~~~~

Scan flip-flops replace every flip-flop except the synchronizers and reset
synchronizers, in chains that never mix clocks: four in each partition,
and three on clk and one on reg_clk at the top, 24 at the top's ports.
Each level carries spare cells worth at least 2% of its cell area, on a
staggered grid of about 35 um, so that every placeable point is within
30 um of a spare flip-flop and a spare two-input gate.

Respin
~~~~~~

Stepping B changes only the top's metal. It opens the root clock gates on
the registered s_axis_tvalid, a cycle before the sequencer's start, and
adds STATUS.column_short, a sticky bit set by column_short_event and
cleared by writing 1. Stepping A already holds what this connects to: the
column_short_event net, STATUS with its own write-1-to-clear bit
(column_done), and a read path for bit 3, which COLUMNS_IN and COLUMNS_OUT
use.

The new gate enable starts at the valid register, on a leaf of the core
tree, and ends at the root gates, which see almost none of the insertion
delay, so it has about a quarter of the cycle for its wire and gates.
Stepping A therefore places a group of spare cells (a scan flip-flop, a
two-input OR and a two-input AND gate) within 10 um of each root gate's
enable pin, and another beside the input port's valid register. Each lane
gate's OR takes lane_clock_enable and the registered tvalid, which the
valid register's AND drives along the strip. The first beat of a column is
then accepted at E + 2 on an idle engine, and columns arrive back to back.

RTL freeze
~~~~~~~~~~

Stepping A's RTL is frozen at commit 178c044. The respin script mapped both
stepping B changes onto spare cells of the routed top (run top-19) in
top-level metal alone, with no cell added, moved or resized, the clock
network unchanged and no changed wire on M1. A later RTL change needs a
reason from a report, a review or a failing test, recorded with the change.
