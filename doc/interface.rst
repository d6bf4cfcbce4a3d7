Swordfish FFT interface guide
=============================

You connect the engine to a stream that delivers columns, a stream that
takes spectra, and a register port on its own clock. This guide gives
everything that can be seen at those ports. The transform, the pair order
and the clocking are derived in the Swordfish FFT engine specification.

Ports
-----

=====================  ===  =====  =======  ==========================================
port                   dir  width  clock    function
=====================  ===  =====  =======  ==========================================
clk                    in   1               core clock, 1.1 GHz
rst_n                  in   1      async    core reset, active low
reg_clk                in   1               register-port clock, 250 MHz
reg_rst_n              in   1      async    register-port reset, active low
s_axis_tdata           in   256    clk      input beat: eight elements
s_axis_tvalid          in   1      clk      input beat valid
s_axis_tlast           in   1      clk      last beat of a column
s_axis_tready          out  1      clk      input beat accepted
m_axis_tdata           out  256    clk      output beat: four spectrum points
m_axis_tvalid          out  1      clk      output beat valid
m_axis_tlast           out  1      clk      last beat of a spectrum
m_axis_tready          in   1      clk      output beat taken
reg_req                in   1      reg_clk  access request
reg_write              in   1      reg_clk  1 for a write
reg_addr               in   8      reg_clk  byte address
reg_wdata              in   32     reg_clk  write data
reg_ack                out  1      reg_clk  access done
reg_rdata              out  32     reg_clk  read data, valid while reg_ack is 1
scan_en                in   1               scan shift enable
scan_in                in   24              scan chain inputs
scan_out               out  24              scan chain outputs
=====================  ===  =====  =======  ==========================================

Every stream and register port is driven by or captured in a flip-flop
next to its pin. m_axis_tready also enables the output register directly,
so a beat is never dropped or repeated when it falls.

Streams
~~~~~~~

Both streams follow AXI4-Stream: a beat moves on a rising clk edge at which
tvalid and tready are both 1, and a source never withdraws tvalid or
changes tdata before its beat has moved.

An input column is 1,024 beats. Element e of a beat (0 to 7) is
s_axis_tdata[32e + 30 : 32e], and bit 32e + 31 is ignored. Element e of
beat b is row 8b + e of the column. An element equal to p = 2^31 - 1 is
read as zero. s_axis_tlast marks the last beat.

An output spectrum is 1,024 beats in pair order, with m_axis_tlast on the
last. Output beat b (b > 0) carries the points X[2b], X[4096 - 2b],
X[2b + 1] and X[4095 - 2b]. Beat 0 carries X[0] as the real part and
X[4096] as the imaginary part of its first point, then X[2048], X[1] and
X[4095]. Point j of a beat is m_axis_tdata[64j + 30 : 64j] (real part) and
m_axis_tdata[64j + 62 : 64j + 32] (imaginary part). Every element is below
p, and bits 31 and 63 of each point are 0.

Spectra leave in the order in which their columns arrived.

=========================  ==================================================
situation                  behaviour
=========================  ==================================================
tables not generated       s_axis_tready stays low
tlast on beat b < 1,023    the column ends at beat b and the rest of the
                           column is taken as zero; tready stays high for one
                           more cycle (a beat taken then starts the next
                           column), then is low for 1,025 - b cycles (1,024 - b
                           when no beat is taken in that cycle) while the fill
                           is written. If that beat has tlast as well, it is a
                           one-beat column, and tready stays low through both
                           fills
no tlast on beat 1,023     the column ends there, and the next beat starts
                           the next column
m_axis_tready low          the engine holds its output; once 12 beats wait,
                           it stops reading results, and when both halves of
                           the point banks are busy, tready falls
idle engine                the first beat is accepted at edge E + 3, where E
                           is the edge that first samples tvalid high, or at
                           E + 2 while the root clock gates are still open
                           (up to 63 cycles after STATUS.busy and init_busy
                           have both fallen)
=========================  ==================================================

With the input offering beats back to back and the output never stalling,
a new spectrum starts every 4,608 cycles, and the input accepts the 1,024
beats of a column in 1,024 consecutive cycles once a half is free. A column
offered right after the previous column's last beat, with a half free, is
accepted from E + 2, as on an idle engine with its gates open. After a gap
in tvalid, tready can be low for one cycle before the last beat of a column.

At N = 1,024 (POINTS_PER_LANE = 256) a column and a spectrum are 256 beats,
and in the pair order 4,096 - 2b reads 1,024 - 2b, 4,095 - 2b reads
1,023 - 2b, 4,096 reads 1,024 and 2,048 reads 512. After an early tlast on
beat b < 255, tready is low for 257 - b cycles (256 - b when no beat is
taken in the next cycle), and a new spectrum starts at most every 1,100
cycles.

Register port
~~~~~~~~~~~~~

An access is a four-phase handshake on reg_clk. You set reg_addr,
reg_write and reg_wdata and raise reg_req, and hold them until reg_ack
rises. reg_rdata is valid while reg_ack is 1. You then lower reg_req, and
must not raise it again before reg_ack has fallen. An access takes about
six reg_clk cycles from raising reg_req to seeing reg_ack, and about six
more for reg_ack to fall after reg_req is lowered.

Registers
---------

The address is a byte address. Bits 1 and 0 are ignored. An address that
is not listed reads as 0, and a write to it has no effect.

=======  ============  ======  ============  ==================================================
address  name          access  reset         contents
=======  ============  ======  ============  ==================================================
0x00     ID            RO      0x53464654    engine identifier ("SFFT")
0x04     CONTROL       W       0             bit 0 init: writing 1 requests table generation;
                                             reads as 0
0x08     STATUS        RO/W1C  0             see below
0x0C     COLUMNS_IN    RO      0             columns loaded (last beat or fill beat
                                             written), modulo 2^32
0x10     COLUMNS_OUT   RO      0             spectra sent (last beat taken), modulo 2^32
0x14     ROOT_RE       RW      1420207432    real part of W, bits 30:0
0x18     ROOT_IM       RW      2023238517    imaginary part of W, bits 30:0
0x1C     LANE_ROOT_RE  RW      2015554631    real part of W^2, bits 30:0
0x20     LANE_ROOT_IM  RW      1088093947    imaginary part of W^2, bits 30:0
=======  ============  ======  ============  ==================================================

Bit 31 of the root registers reads 0 and is not stored. The reset values
are those for N = 4,096 (at N = 1,024 they are (996212859, 1140996376) and
(1434706457, 1835793811)). ROOT_RE and ROOT_IM must hold W^u with
u = 1 (mod 8), and LANE_ROOT_RE and LANE_ROOT_IM its square. The spectrum
then uses W^u in place of W. Other values give an unspecified spectrum.

====  ============  ======  ===================================================
bit   name          access  meaning
====  ============  ======  ===================================================
0     ready         RO      the twiddle tables are valid; 0 from the start
                            of a generation until it ends
1     init_busy     RO      generation requested or running
2     column_done   W1C     set when a spectrum's last beat is taken; writing 1
                            clears it
3     column_short  W1C     stepping B: set when a column ends with an early
                            tlast; writing 1 clears it. Reads 0 in stepping A
4     busy          RO      a column is loading, computing or unloading; busy
                            falls once the lanes have read a column's last
                            position, when up to 12 of its beats may still wait
                            on m_axis_tready, and a waiting generation may
                            start then. COLUMNS_OUT counts a spectrum when its
                            last beat is taken, so use it to know that every
                            spectrum has left
====  ============  ======  ===================================================

Where requests meet
-------------------

=============================================  =====================================================
case                                           outcome
=============================================  =====================================================
register write during a column                 takes effect at once; a root register is used only
                                               at the next generation
CONTROL.init while columns are in flight       every started column loads to its end and
                                               finishes with the old tables before the generation
                                               runs, and no other column starts until the
                                               generation ends; init_busy is 1 throughout. A column
                                               has started once its first beat is taken, also a
                                               beat taken in the cycle after an early tlast
column started during the CONTROL.init write   a column whose first beat moves while the write is
                                               in progress (reg_req raised, reg_ack not yet seen)
                                               may take the old or the new tables; a column whose
                                               first beat moves later takes the new ones, except
                                               one that starts in the cycle after an early tlast
CONTROL.init while init_busy is 1              ignored
column_done set and cleared in one cycle       the bit stays 1
column_short set and cleared in one cycle      the bit stays 1 (stepping B)
root register written during generation        generation uses the value sampled at its start
rst_n during an access                         the access is lost with the core state; a request
                                               still high when rst_n ends runs once afterwards
reg_rst_n during an access                     a request that is high at the first rising reg_clk
                                               edge after reg_rst_n falls is cancelled, and a
                                               write may already have been performed; a request
                                               raised after that edge is taken when the reset ends
reg_rst_n alone during a column                the streams and the column are not affected
rst_n alone                                    the streams stop at once: tready and m_axis_tvalid
                                               are low, columns in flight are lost, tables become
                                               invalid; reg_ack stays low until rst_n ends
=============================================  =====================================================

Resets
------

Both resets are asynchronous and active low, and each must stay low for at
least 40 ns. s_axis_tready and m_axis_tvalid are 0 after the first rising
clk edge after rst_n falls, and a beat that moves at that edge belongs to
the column or spectrum that the reset cuts off. reg_ack is 0 after the
first rising reg_clk edge after reg_rst_n falls, and, because rst_n reaches
reg_ack through a synchronizer, after the third rising reg_clk edge after
rst_n falls. In both cases an acknowledge seen up to that edge ends an
access performed before the reset. After rst_n ends, the first access is
accepted normally, and s_axis_tready stays low until the tables have been
generated again.

reg_rst_n must stay high for at least one reg_clk period between two
pulses, because the register port tells two pulses apart only by a rising
reg_clk edge that samples reg_rst_n high between them.
