Design review
=============

The plan was reviewed before design work by readers who had no part in it
and worked concrete cases through it. A second set of cases came later from
a reading of the plan and the requirements. Each row gives the failing case,
its severity, the fix that the specification now carries (or why there is
none), and the testbench run or script that covers it. Bench runs are named
by their plusargs (tb/fft_engine_tb.sv).

First review
------------

====  ========  =============================================  =============================================  ==================================
id    severity  failing case                                   fix                                            covered by
====  ========  =============================================  =============================================  ==================================
R1    serious   reg_rst_n alone while an output beat waits     The streams follow rst_n only, and reg_rst_n   bench test=reset_reg
                with tready low made the engine drop tvalid    affects only the register port.
                without a transfer.
R2    serious   rst_n during a register handshake let reg_ack  Each reset reaches the other domain through    bench test=reset_length,
                rise during or after the reset, so an access   a synchronizer of its own. rst_n clears the    test=reset_core
                ran twice or was lost.                         acknowledge synchronizer and holds reg_ack
                                                               low. Minimum lengths cover the other side's
                                                               release and one round trip.
R3    serious   The nets that stepping B cuts could be         Top-level signal wires start at M2.            floorplan check (routing layers,
                routed on M1, below V1.                                                                       no top signal wire on M1)
R4    serious   A constant-0 reserved status bit loses its     STATUS has its own write-1-to-clear bit        stepping A readiness script
                flip-flops and write decode in synthesis.      (column_done), and bit 3 is used by
                                                               COLUMNS_IN and COLUMNS_OUT.
R5    serious   70 x 214 um lane left no room for hold         Outline from synthesized area with scan x 1.2  floorplan check (utilization)
                buffers, spares and repair growth.             plus hold buffers and spares.
R6    serious   Point bumps give 2.2 to 2.9% drop at the top,  Bumps modelled as pad footprints on the M9     signoff ir at the top
                over its 2% share.                             straps.
R7    serious   Channel ends are 210 um from the strip's       Spare groups in channels and end regions on a  spare coverage script
                spares.                                        staggered 35 um grid.
R8    minor     In steady state the gates never close, so      The specification gives stepping A's           bench test=head
                stepping B has nothing to show.                head-of-column delay (first beat at E + 3).
R9    minor     512 points a lane has no radix-4 schedule.     256 or 1,024 only, all tables and indices      model at both sizes,
                                                               derived from N.                                tests/bench/run_256.sh
R10   minor     Two single-port pair banks cannot pass both    At most one point of each pair passes through  bench test=workload (column
                points of every pair at one pair a cycle.      them, one write and one read a cycle.          interval), split assertion
R11   minor     The lockstep crossbar leaves two load slots    Up to two beats held for each lane, and a      bench test=workload (tready high
                in three, so a plain load takes 2 beats in 3   beat's four points in four banks.              for 1,024 beats)
                cycles.
R12   minor     End-around-carry arithmetic leaves p for zero. Output elements are canonical, and an input    bench test=constant
                                                               of p is zero.
R13   minor     A reset synchronizer cannot be a scan          reset_sync stays out of the chains, and both    scan shift simulation
                flip-flop.                                     resets are held inactive in shift mode.
R14   minor     The new sticky flop may be nearest a reg_clk   It joins the nearest chain on clk.             scan shift simulation of
                chain.                                                                                        stepping B
R15   minor     The logic budget assumed SLVT flip-flops and   LVT flip-flops and clock buffers, about        placed timing at SS
                no skew.                                       700 ps of logic.
R16   minor     With synchronous resets, a partition behind a  The root gates are open while rst_n is low.    four-state reset simulation
                closed gate never sees its reset.
====  ========  =============================================  =============================================  ==================================

Second set of cases
-------------------

====  ========  =============================================  =============================================  ==================================
id    severity  failing case                                   fix                                            covered by
====  ========  =============================================  =============================================  ==================================
C1    serious   An output stall while a column unloads loses   The top holds an output buffer of 12 beats,    bench test=backpressure
                the pairs in flight, because the lanes and     and the sequencer issues an unload position
                crossbar never stall.                          only while every position in flight fits in
                                                               it. m_axis_tready enables the output
                                                               register directly.
C2    serious   A reset asserting asynchronously into the      Each reset enters the other domain through a   crossings check, bench
                other, running domain can make the request     sync_2ff, so it asserts there synchronously.   test=reset_length
                copy or reg_ack metastable.                    The minimum length (40 ns) covers the extra
                                                               stages.
C3    serious   The top's limits carry no power for the        The top's IR run is also made with the         top IR record; pending row
                partitions, so the top's 2% check passes with  partitions' power added. The locked limits
                only the top's own cells as load.              file cannot be changed here, so the row is
                                                               listed as a misstatement of the limits.
C4    serious   CONTROL.init during a column uses the          tready stays low until the tables are valid.   bench test=registers
                multipliers and twiddle banks that the         An init waits until the accepted columns have
                butterflies use.                               left, with no new column accepted, and
                                                               STATUS.init_busy shows it.
C5    serious   A write held through reg_rst_n runs again      A request held through reg_rst_n is            bench test=reset_reg
                afterwards and clears a newer column_done.     cancelled, and the port takes a new request
                                                               only after reg_req has been low. A cancelled
                                                               write may already have run.
====  ========  =============================================  =============================================  ==================================

C5 changes the plan's rule for reg_rst_n, under which a pending access ran
exactly once after either reset. The rule still holds for rst_n.

Found during specification and trial implementation
---------------------------------------------------

====  ========  =============================================  =============================================  ==================================
id    severity  failing case                                   fix                                            covered by
====  ========  =============================================  =============================================  ==================================
S1    serious   The partitions synthesize to 2.3 times their   The partition height follows from the die's    floorplan check (aspect, channels,
                cell estimates, and at the planned height the  1.6:1 shape, 265 um, and the width from the    strip), run record Partition height
                1.6:1 die left a 136 um strip.                 area.
S2    serious   A request raised in the first reg_clk cycles   The register port samples reg_req during its   bench test=reset_length,
                after reg_rst_n was never acknowledged,        reset from the second cycle on.                test=reset_reg
                because "seen low" was judged only after the
                port's own reset ended.
S3    minor     tready is a flop, so one beat of the next      The interface guide gives the cycle pattern:   bench test=tlast
                column can be taken right after an early       one more cycle high, then 1,025 - b low.
                tlast.
S4    minor     At 256 points a lane the unload and load       The specification states it; the bench holds   tests/bench/run_256.sh
                (about 1,030 cycles) outlast the 960-cycle     the 4,608-cycle interval only at 1,024.
                compute.
S5    minor     Each mirror is read at the next position, so   None: the pair banks stay, because the banks   split assertion
                a pair bank holds one word at a time.          are fixed at six, and the rule keeps one write
                                                               and one read a cycle.
S6    minor     The top is about 38,000 cells, against the     None yet: the output buffer (12 beats) and     signoff/pending
                11,000 estimate, mostly the output buffer and  the two crossbar stages are required. Clock
                the crossbar registers.                        gating of their enables would remove the
                                                               enable multiplexers.
S7    serious   Stepping B opens the lane root gates on the    Stepping A's tready rises on a granted column  bench test=head,
                input stream's valid, but s_axis_tready waits  once the lane gates' enable net is high, so    make eco-rtl (lane gate
                on the input port's own registers, so the      stepping B's new enable moves it too. The      probe, head_cycles 2)
                first beat is still taken at E + 3 and the     first beat then comes at E + 2 in stepping B,
                head-of-column delay that R8 promises to       and at E + 2 in stepping A while the gates
                remove stays.                                  are still open.
====  ========  =============================================  =============================================  ==================================

