..
   ===========================================================================
   interface.rst  Rubythroat-BSC ports and registers
   ===========================================================================

Rubythroat-BSC Interface
########################

1. Ports
********

Every input port goes straight to a register and every output comes
straight from one, with two exceptions. The scan ports belong to the scan
chains. fec_ready drives the load enable of the output register directly,
through one multiplexer level, because a registered fec_ready would send a
word twice. The
valid and ready ports follow the usual rule: a transfer happens in each
rising edge of the port's clock at which valid and ready are both high.
Ready outputs come from skid buffers. The ports are listed below.

=====================  =====  ======  =========  ====  ============================================
Port                   Dir    Width   Clock      Edge  Function
=====================  =====  ======  =========  ====  ============================================
``pb_data``            in     24      clk_pb     S     protection sample, I in 23:12, Q in 11:0
``pb_valid``           in     1       clk_pb     S     sample valid, no back-pressure
``wk_data``            in     24      clk_core   N     working soft symbol
``wk_frame``           in     1       clk_core   N     upstream frame start flag
``wk_valid``           in     1       clk_core   N     working symbol valid
``wk_ready``           out    1       clk_core   N     working symbol ready
``snap_data``          in     32      clk_core   N     snapshot record word
``snap_channel``       in     3       clk_core   N     channel of the record
``snap_last``          in     1       clk_core   N     last word of the record
``snap_valid``         in     1       clk_core   N     snapshot word valid
``snap_ready``         out    1       clk_core   N     snapshot word ready
``fec_data``           out    24      clk_core   E     selected soft symbol
``fec_start``          out    1       clk_core   E     first symbol of a frame
``fec_valid``          out    1       clk_core   E     output symbol valid
``fec_ready``          in     1       clk_core   E     FEC decoder ready
``s_axi_awaddr``       in     12      clk_axi    W     write address
``s_axi_awprot``       in     3       clk_axi    W     ignored
``s_axi_awvalid``      in     1       clk_axi    W
``s_axi_awready``      out    1       clk_axi    W
``s_axi_wdata``        in     32      clk_axi    W
``s_axi_wstrb``        in     4       clk_axi    W     byte strobes
``s_axi_wvalid``       in     1       clk_axi    W
``s_axi_wready``       out    1       clk_axi    W
``s_axi_bresp``        out    2       clk_axi    W     always OKAY
``s_axi_bvalid``       out    1       clk_axi    W
``s_axi_bready``       in     1       clk_axi    W
``s_axi_araddr``       in     12      clk_axi    W     read address
``s_axi_arprot``       in     3       clk_axi    W     ignored
``s_axi_arvalid``      in     1       clk_axi    W
``s_axi_arready``      out    1       clk_axi    W
``s_axi_rdata``        out    32      clk_axi    W
``s_axi_rresp``        out    2       clk_axi    W     always OKAY
``s_axi_rvalid``       out    1       clk_axi    W
``s_axi_rready``       in     1       clk_axi    W
``irq``                out    1       clk_axi    W     level, high while an enabled IRQ bit is set
``clk_core``           in     1                  W     112 MHz
``clk_pb``             in     1                  W     112 MHz +/- 50 ppm
``clk_axi``            in     1                  W     56 MHz
``scan_clk``           in     1                  W     25 MHz test clock
``rst_core_n``         in     1                  W     clk_core domain reset
``rst_pb_n``           in     1                  W     clk_pb domain reset
``rst_axi_n``          in     1                  W     clk_axi domain reset
``test_mode``          in     1       static     W     test mode
``scan_en``            in     1       scan_clk   W     scan shift enable
``scan_pulses``        in     1       static     W     capture pulses, 0 for one, 1 for two
``scan_in``            in     8       scan_clk   W     scan chain inputs
``scan_out``           out    8       scan_clk   W     scan chain outputs
=====================  =====  ======  =========  ====  ============================================

2. Port behaviour
*****************

2.1 Protection samples
======================

A sample is taken at every rising edge of clk_pb with pb_valid high. The
converter gives one sample each cycle, two per symbol. Samples are ignored
while clk_pb is in reset, and while CONTROL.PB_ENABLE is low.

2.2 Working symbols and snapshots
=================================

wk_ready is high whenever clk_core is out of reset, because the working
branch is never stalled. The working demodulator has no buffer, so a symbol
offered while wk_ready is low is lost, as the protection samples are during
a clk_core reset. wk_frame travels with wk_data and is compared with the
correlator's own frame start. snap_ready is low in reset, while a record
word meets a seed read (specification, section 5.3), and while the record
is being written into the macro. A record may be interleaved with idle
cycles.

2.3 FEC output
==============

fec_valid is high while the output FIFO holds a symbol. fec_start is high
with the first symbol of each frame. fec_ready may be low for at most 48
consecutive cycles and for at most 48 cycles in any window of 128
(specification, section 7.6). fec_data and fec_start hold while fec_valid is
high and fec_ready is low.

2.4 Control port
================

The slave accepts one write and one read at a time. A write is taken when
both the address and the data have arrived. awready and wready are high
together for one cycle, in the second cycle after awvalid and wvalid are
both high, and bvalid follows in the next cycle. A read is taken in the same
way, with arready high for one cycle in the second cycle after arvalid, and
rvalid in the next cycle. The extra cycle comes from registering the inputs
before any logic. bready and rready end their response in the cycle that
they are seen, so they pass one gate before their register. Address bits 1:0 are ignored, and an
address without a register reads zero and ignores writes, with an OKAY
response. Byte strobes select the bytes written in read-write registers.
A write to a command or count register acts whatever its strobes are.
In IRQ_STATUS the strobes select the bytes whose ones clear.

3. Registers
************

The registers are listed below. Access is RO (read only), RW (read and
write), W1C (write one to clear) or WC (write any value to clear).

=======  =======================  ======  ===========  ==============================================
Offset   Register                 Access  Reset        Function
=======  =======================  ======  ===========  ==============================================
0x000    ID                       RO      0x52425343   block identifier
0x004    CONFIG                   RO      see below    build parameters
0x008    CONTROL                  RW      0x00000020   modes and enables
0x00C    FRAME_LEN                RW      0x00001000   frame length in symbols, bits 15:0
0x010    UW_PATTERN               RW      0x1ACFFC1D   unique word
0x014    UW_THRESHOLD             RW      0x0000003C   sign matches for a hit
0x018    LOOP_GAINS               RW      see below    loop gains as right shifts
0x01C    AGC_TARGET               RW      0x00000400   AGC target level, bits 11:0
0x020    SWITCH                   RW      0x00000000   switch command and state
0x024    SWITCH_RESULT            RO      0x00000000   outcome of the last command
0x028    STATUS                   RO      0x00000000   lock and service state
0x02C    IRQ_STATUS               W1C     0x00000000   interrupt events
0x030    IRQ_ENABLE               RW      0x00000000   interrupt enables
0x034    ALIGN                    RO      0x00000000   differential delay
0x038    METRIC_WK                RO      0x00000000   working metric of the last paired frame
0x03C    METRIC_PB                RO      0x00000000   protection metric of the last paired frame
0x040    COUNT_SNAP_DISCARD       WC      0x00000000   discarded records
0x044    COUNT_FEC_OVERFLOW       WC      0x00000000   symbols lost at the output FIFO
0x048    SELECT_MARGIN            RW      0x00000000   selection margin (release 1.2; reserved in 1.1)
0x04C    COUNT_WK_FRAME_MISMATCH  WC      0x00000000   wk_frame against the correlator
0x050    PB_AGC_GAIN              RO      0x00000000   demodulator AGC gain
0x054    PB_CARRIER_FREQ          RO      0x00000000   demodulator carrier frequency word
0x058    PB_TIMING_FREQ           RO      0x00000000   demodulator timing frequency word
=======  =======================  ======  ===========  ==============================================

Bits outside the fields given here read zero and ignore writes.
UW_THRESHOLD holds bits 5:0, so the largest threshold is 63 of the 64
signs. Counts are 16 bits and saturate at 0xFFFF. In release 1.1, offset
0x048 is reserved, reads zero and ignores writes. The demodulator's
elastic buffer can never overflow (demodulator specification, section 3),
so it has no count there.

3.1 CONFIG
==========

CONFIG gives the build: bits 7:0 EQ_TAPS, bits 11:8 the number of working
channels (7), and bits 15:12 the number of loop words (4).

3.2 CONTROL
===========

The CONTROL fields are listed below.

=====  ===========  =====  ========================================================
Bits   Field        Reset  Function
=====  ===========  =====  ========================================================
0      PB_ENABLE    0      the protection demodulator runs
2:1    MOD_ORDER    0      0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM
3      FORCE_EN     0      the selector takes the branch that FORCE_PB names
4      FORCE_PB     0      with FORCE_EN, take the protection branch
5      TRACK_EN     1      the LMS update and the loops adapt; low holds them
=====  ===========  =====  ========================================================

3.3 LOOP_GAINS
==============

Each field is a right shift applied to an error term. A value of 15 turns
that term off. The demodulator specification gives where each is applied.

=====  ===========  =====
Bits   Field        Reset
=====  ===========  =====
3:0    TIMING_KP    6
7:4    TIMING_KI    12
11:8   CARRIER_KP   4
15:12  CARRIER_KI   10
19:16  LMS_MU       10
23:20  AGC_MU       8
=====  ===========  =====

3.4 SWITCH and SWITCH_RESULT
============================

A write to SWITCH is a switch command for the channel in bits 2:0. It
reaches clk_core in the next phase-enable cycle. Reading SWITCH gives bits
2:0, the channel last accepted, bit 4 SEEDING (a seed is being sent or the
demodulator has not yet reported it), and bit 5 ACTIVE (a switch has been
accepted since the clk_core reset).

The demodulator reports a seed with the first protection symbol after its
load, so SEEDING, PB_SEEDED and SWITCH_DONE wait for protection samples.
After a clk_core reset the demodulator reports no seed until it has loaded
the seed of the next accepted switch (specification, section 3.5). The
loaded loop state reaches PB_TIMING_FREQ, PB_CARRIER_FREQ and PB_AGC_GAIN
with the next status transfer, without waiting for samples.

SWITCH_RESULT holds the outcome of the last command. Bit 0 is ACCEPTED.
Bits 3:1 give the reason of a refusal: bit 1 BUSY (the seed words are still
being sent or aborted, or clk_pb is in reset), bit 2 EMPTY (no valid
record), bit 3 CHANNEL (channel 7). Bits 10:8 give the
command's channel.

3.5 STATUS
==========

The STATUS fields are listed below.

=======  ================  ===============================================
Bits     Field             Meaning
=======  ================  ===============================================
0        WK_FRAME_LOCK     working correlator in lock
1        PB_FRAME_LOCK     protection correlator in lock
2        PB_CARRIER_LOCK   carrier lock flag of the current seed
3        PB_SEEDED         the demodulator reports the current seed tag
4        PB_IN_SERVICE     protection branch in service
5        WK_IN_SERVICE     working branch in service
6        PAIRED            both branches aligned and paired
7        SELECTED_PB       the last frame came from the protection branch
9:8      WK_ROTATION       resolved rotation of the working stream
11:10    PB_ROTATION       resolved rotation of the protection stream
22:16    CHANNEL_VALID     valid bit of channels 0 to 6
=======  ================  ===============================================

3.6 IRQ_STATUS and IRQ_ENABLE
=============================

irq is high while any IRQ_STATUS bit with its IRQ_ENABLE bit is set. The
bits are listed below. Bit 4 is reserved in both registers, reads zero and
ignores writes.

=====  ===============  ============================================================
Bit    Field            Set when
=====  ===============  ============================================================
0      SWITCH_DONE      the demodulator reports the tag of the accepted seed
1      SWITCH_REFUSED   a switch command is refused
2      SNAP_DISCARD     a snapshot record is discarded
3      FEC_OVERFLOW     a symbol finds the output FIFO full
4      reserved         never
5      PB_LOCK_LOST     the protection branch leaves service other than by a switch
6      WK_LOCK_LOST     the working correlator loses lock
7      PB_IN_SERVICE    the protection branch enters service
8      PB_RESET         clk_core sees a clk_pb reset end
=====  ===============  ============================================================

A clk_pb reset that overlaps a clk_core or clk_axi reset may leave PB_RESET
clear.

3.7 ALIGN
=========

Bits 10:0 give the offset of the last alignment in symbols and bit 16 is
one when the protection branch led. An accepted switch clears ALIGN until
the next alignment.

3.8 SELECT_MARGIN
=================

SELECT_MARGIN holds, in bits 15:0, the amount by which the other branch's
sum over a paired frame must be lower than the carrying branch's sum before
the selector changes branch (specification, section 7.5). Bits 31:16 read
zero. The byte strobes act as on the other RW registers. The register
exists from release 1.2 on.

The value reaches the selector like the other clk_core settings. Edge 0
below is the clk_axi rising edge at which the write handshake completes
(awready and wready high), which is also a clk_core rising edge. Cycles
are counted in clk_core periods from that edge.

=====  ==============================================================
Edge   Result
=====  ==============================================================
0      SELECT_MARGIN holds the new value, and a read returns it
2      the clk_core copy holds it (the next clk_axi edge)
3      the selector's own copy holds it
4      the first frame-start compare made with it is registered
=====  ==============================================================

A paired frame start is decided from one sample of the margin, taken with
the sums over the frame before it. A frame start whose boundary pair (the
pair whose two words carry frame start flags) is read in a cycle that
begins at edge 3 or later uses the new value. One read in the cycle that
begins at edge 2 or earlier uses the old value. No frame start is decided
from a mix of the two.

A reset of clk_core alone clears the clk_core copies, which take the value
of SELECT_MARGIN again at the first clk_axi edge after the reset ends. A
reset of clk_axi alone clears SELECT_MARGIN. The clk_core copies keep the
old value while clk_axi is in reset and take the cleared value at the
first phase-enable after it, about four clk_core cycles after rst_axi_n
rises, so frame starts in that window are still decided with the old
margin.

4. Requests that meet
*********************

The outcome is fixed wherever two requests meet on one register or
resource, as listed below.

=================================================  ==============================================================
Case                                               Outcome
=================================================  ==============================================================
AXI write and read of one register, same cycle     the read returns the value from before the write
W1C write and the event it clears, same cycle      the event wins and the bit stays set
WC write and a counted event, same cycle           the count restarts at one
Two AXI writes to SWITCH                           each is a separate command, in write order
Switch while the seed words are sent or aborted    refused, SWITCH_RESULT.BUSY
Switch while clk_pb is in reset                    refused, SWITCH_RESULT.BUSY
Switch after the last seed word, SEEDING high      accepted
Switch to channel 7 or an empty channel            refused, SWITCH_RESULT.CHANNEL or EMPTY
Switch while a record of its channel is written    accepted, the older complete record is seeded
Record word into a macro under a seed read         waits with snap_ready low until the read ends
Record for the channel being seeded                waits until the read ends
Settings write while a settings handshake runs     the new values follow in the next handshake
SELECT_MARGIN write and a paired frame start       the frame start uses one value, as section 3.8 gives
Any port in the first cycle after its reset        not accepted before the sixth cycle; see section 2.2 of the
                                                   specification
=================================================  ==============================================================
