..
   ===========================================================================
   specification.rst  Rubythroat-BSC block specification
   ===========================================================================

Rubythroat-BSC Specification
############################

1. Design
*********

Rubythroat-BSC is the band-switch combiner and standby demodulator of a 7+1
protected microwave backhaul modem. It demodulates the protection carrier,
keeps the state of the seven working demodulators so that it can take over
any of them, and selects each frame of the payload from the working or the
protection branch. The block is one flat level, ``rubythroat_bsc``, in
sky130hd at 112 MHz, with eleven SRAM macros.

The protection branch runs on ``clk_pb``. Samples enter on the south edge,
pass the front end, the equalizer and carrier recovery, and cross to
``clk_core`` through the protection symbol FIFO. The working branch enters
on ``clk_core`` from the north edge. Each stream has its own unique-word
correlator, slicer and alignment buffer, and the selector sends one stream
of frames to the FEC decoder on the east edge. The shadow state manager
stores snapshots of the working demodulators and seeds the protection
demodulator on a switch command from the register file on ``clk_axi``.

The units and their clocks are listed below.

============================  ====================  ===========
Unit                          Module                Clock
============================  ====================  ===========
Front end                     ``front_end``         clk_pb
Equalizer                     ``equalizer``         clk_pb
Carrier recovery              ``carrier_recovery``  clk_pb
Shadow state manager          ``shadow_manager``    clk_core
Unique-word correlator (2)    ``uw_correlator``     clk_core
Alignment buffer (2)          ``align_buffer``      clk_core
Selector and output FIFO      ``frame_selector``    clk_core
Register file                 ``axi_regs``          clk_axi
============================  ====================  ===========

Throughput is one symbol every two cycles in each branch (56 MBd). The
demodulator arithmetic is given in the demodulator specification, section 2,
and the ports and registers in the interface specification.

2. Clocks, resets and modes
***************************

2.1 Clocks
==========

The four clocks enter on the west edge.

=============  ====================  ============================================
Clock          Period                Source and relation
=============  ====================  ============================================
``clk_core``   8.928 ns              chip PLL
``clk_pb``     8.928 ns +/- 50 ppm   protection converter, asynchronous
``clk_axi``    17.856 ns             chip PLL, 1:2 with clk_core, edge-aligned
``scan_clk``   40 ns                 test controller, shift and capture only
=============  ====================  ============================================

clk_axi and clk_core are one synchronous family, and every path between them
is timed in one clk_core period. Because a clk_axi register holds its value
for two clk_core cycles, clk_core keeps a phase enable. A toggle register in
clk_axi is sampled twice in clk_core, and the phase enable is high in the
clk_core cycle that ends on a clk_axi rising edge. A clk_axi strobe is taken
only in that cycle. A clk_core event for the register file is held in a
sticky register until the end of the next phase-enable cycle, so the
register file samples it exactly once.

2.2 Resets
==========

Each domain has an active-low reset pin, ``rst_core_n``, ``rst_pb_n`` and
``rst_axi_n``. In functional mode both edges of each reset are synchronized.
The pin is sampled by a two-stage synchronizer in its domain. The
synchronizer output first freezes the domain's side of every crossing and
of the clk_axi and clk_core transfers. Two cycles later the domain's
registers are reset through their asynchronous reset pins, and the release
follows the same path. Assertion is synchronized too, because an
asynchronous assertion clears the bits of a strobe and its data at
different times and can be captured half cleared by the partner domain.
In test mode (``test_mode`` high) the synchronizers are bypassed and the
pin drives the reset of every register directly.

The reset stages are listed below, in cycles of the domain's own clock.

==========================  ======================================
Stage                       Cycles after the pin edge
==========================  ======================================
Freeze asserted             2
Domain reset asserted       4
Partner sees the reset      2 to 3 of the partner clock after 2
Freeze and reset released   2 and 4 after the rising edge
==========================  ======================================

A reset of one domain alone clears that domain. The crossings' pointers,
requests, acknowledges and held data are cleared only when both of their
domains are in reset, so a reset alone changes nothing that the partner
samples. Each domain keeps a two-stage synchronizer of each partner's reset
state and treats a partner in reset as absent.

The actions for each reset alone are listed below.

================  ================================================================
Reset             Action
================  ================================================================
``rst_core_n``    Clears the correlators, alignment buffers' pointers, selector,
                  output FIFO, shadow state manager (every channel's valid bit,
                  so the stored records are lost) and the counts
                  COUNT_SNAP_DISCARD, COUNT_FEC_OVERFLOW and
                  COUNT_WK_FRAME_MISMATCH.
                  wk_ready, snap_ready and fec_valid are low. clk_pb stops
                  writing the protection FIFO. After the release the
                  protection FIFO reader takes the synchronized write pointer,
                  and the protection branch stays out of service until the
                  next accepted switch. A seed in progress is lost, and the
                  demodulator reports not seeded until it has loaded the
                  seed of the next accepted switch (section 3.5).
``rst_pb_n``      Clears the demodulator, its settings copy and its seed state.
                  The demodulator stays idle until the register file has sent
                  every current setting again through one complete handshake,
                  which starts when clk_axi sees the clk_pb reset end. The
                  seed FIFO reader takes the synchronized write pointer after
                  the release, and the shadow state manager aborts a seed in
                  progress and sends nothing until the FIFO reads empty. The
                  protection branch leaves service and stays out until the
                  next accepted switch. IRQ_STATUS.PB_RESET is set.
``rst_axi_n``     SWITCH, SWITCH_RESULT, STATUS, ALIGN, METRIC_WK, METRIC_PB
                  and the counts show clk_core state and keep it. PB_AGC_GAIN,
                  PB_CARRIER_FREQ and PB_TIMING_FREQ read zero until the next
                  status transfer. The other registers take their reset
                  values. awready, wready and arready are low. clk_core
                  ignores the clk_axi strobes while the reset is seen. After
                  the release the register file sends its reset values to
                  clk_pb through one complete handshake.
================  ================================================================

Every reset must stay low for at least 250 ns. The figure covers the slowest
chain that a reset alone must clear. Freeze and reset take four cycles of
the domain's own clock (71.4 ns for clk_axi), the partner sees the reset two
to three of its cycles later (53.6 ns for clk_axi), and a FIFO writer that
stops writing needs three more reader cycles before its pointer has passed
the reader's synchronizer (26.8 ns). That is 152 ns, and 250 ns leaves one
clk_axi handshake (about 90 ns) of margin. A shorter pulse is not supported.
After the release a port accepts traffic from the sixth cycle of its clock.

2.3 Modes
=========

The three modes are set by ``test_mode`` and ``scan_en``.

=========  =========  =======  ===============================  ===============
Mode       test_mode  scan_en  clk_core and clk_pb registers    clk_axi
=========  =========  =======  ===============================  ===============
func       0          0        functional clocks                clk_axi
shift      1          1        scan_clk                         scan_clk
capture    1          0        one or two 112 MHz pulses        scan_clk
=========  =========  =======  ===============================  ===============

A clock controller at the root of clk_core and one at the root of clk_pb
select scan_clk in shift. In capture each waits for scan_en to fall,
synchronizes it into the functional clock through two stages, and opens a
glitch-free clock gate for exactly one pulse (``scan_pulses`` low) or two
(high). It then stays closed until scan_en rises. The clk_axi domain uses a
plain clock mux to scan_clk selected by test_mode. The test protocol places
the scan_clk capture edge after the last functional pulse and holds
scan_clk low while scan_en changes.

3. Data formats
***************

3.1 Soft symbol
===============

Every branch uses one 24-bit soft symbol: the working input ``wk_data``, the
protection branch after carrier recovery, and ``fec_data``. I is in bits
23:12 and Q in bits 11:0, each a 12-bit two's complement number. A
modulation with ``b`` bits per axis places its points at odd multiples of
``2^(11-b)``, as listed below.

==========  ==========  ==  =========  ===================
MOD_ORDER   Modulation  b   Step       Outer point
==========  ==========  ==  =========  ===================
0           QPSK        1   1024       +/-1024
1           16-QAM      2   512        +/-1536
2           64-QAM      3   256        +/-1792
3           256-QAM     4   128        +/-1920
==========  ==========  ==  =========  ===================

The slicer takes the top ``b`` bits of each axis and appends a one and
``11-b`` zeros, which gives the nearest point. The symbol error metric of
one symbol is ``min(127, (|I - I'| + |Q - Q'|) >> (5 - b))``, where I' and Q'
are the sliced values and the differences are taken at 13 bits.

3.2 Frames and unique word
==========================

A frame is ``FRAME_LEN`` symbols (register FRAME_LEN, 128 to 65,535, reset
4,096). Its first symbol follows a unique word of 32 symbols, which ends the
previous frame. Unique-word symbol ``k`` (k = 0 first) lies on the outer
corner point of the modulation, with ``I = Q = -P`` where bit ``31-k`` of
UW_PATTERN is one and ``I = Q = +P`` where it is zero. ``P`` is the outer
point of section 3.1 (1024, 1536, 1792 or 1920), so every unique-word symbol
is a point of the constellation and adds no error to the lock detector. The
correlator reads only the signs. The reset pattern is 0x1ACFFC1D.
FRAME_LEN must exceed twice the largest differential delay between the
branches, because frames are paired by their starts.

3.3 Alignment word
==================

Each alignment buffer word holds one symbol of its branch, as written after
that branch's correlator and slicer.

=======  ==============================================
Bits     Field
=======  ==============================================
31:8     soft symbol, rotated by the resolved quadrant
7        frame start (first symbol of a frame)
6:0      symbol error metric
=======  ==============================================

3.4 Snapshot record
===================

A snapshot record carries one working channel's state. ``snap_channel`` is
sampled with the first word and must be the same for every word. The record
has ``EQ_TAPS`` tap words, tap 0 first, each with I in bits 31:16 and Q in
bits 15:0, followed by four loop words. ``snap_last`` marks its last word.
A record of exactly ``EQ_TAPS + 4`` words for channel 0 to 6 is kept. Any
other record (too short, too long, channel 7, or a channel that changes
within it) is discarded and counted in COUNT_SNAP_DISCARD. The loop words
are defined in the demodulator specification, section 5.

3.5 Seed stream
===============

The seed FIFO carries 34-bit words from the shadow state manager to the
demodulator. Bits 33:32 give the kind.

=====  ==============  =================================================
Kind   Word            Bits 31:0
=====  ==============  =================================================
0      header          bits 4:3 seed tag, bits 2:0 channel
1      tap             tap word of the snapshot record
2      loop            loop word 0 to 2
3      last            loop word 3, ends the seed
=====  ==============  =================================================

The seed tag counts accepted switches modulo four. The demodulator reports
the tag of the last complete seed that it has loaded. A clk_core reset
clears the seed tag in the shadow state manager, and the demodulator reports
not seeded from the time that it sees clk_core in reset (through its
reset-state synchronizer) until it has loaded the next complete seed. A tag
counted again from zero therefore never matches a seed loaded before the
reset.

3.6 Protection symbol FIFO word
===============================

The protection symbol FIFO carries 28-bit words from carrier recovery to
clk_core: the soft symbol in bits 23:0, the carrier lock flag in bit 24,
the seeded flag in bit 25, and the seed tag in bits 27:26. The flags
describe the demodulator's state when the symbol left carrier recovery.

4. Protection demodulator
*************************

The front end, the equalizer and carrier recovery are specified in the
demodulator specification. The clk_pb chain must sustain at least
clk_pb/2 x (1 + 100 ppm) symbols per second, with an LMS update on every
symbol, so that a converter clock 50 ppm slow still carries the carrier at
exactly half of clk_core. The demodulator holds still until its settings
have arrived after a clk_pb reset and while CONTROL.PB_ENABLE is low.

5. Shadow state manager
***********************

5.1 Records
===========

The snapshot banks A and B (two 256x32 macros) hold the taps, at address
``{channel, word}`` with 32 words per channel. The loop-state macro (256x32)
holds the loop words in two copies, at address ``{bank, channel, word}``
with four bits of word index, so every record has a second copy of its
loop words just as it has of its taps. Each channel has a current bank bit
and a valid bit, both cleared by rst_core_n.

A record is written into the bank that is not current for its channel, taps
into snapshot bank ``not current`` and loop words into the loop-state copy
``not current``. The channel's current bank flips, for taps and loop words
together, and its valid bit is set, only when the last word of a good record
is written. A discarded record leaves the current bank and the valid bit as
they were, so a seed always reads one complete record.

5.2 Switch
==========

A switch command names a channel (register SWITCH). It is refused, with
IRQ_STATUS.SWITCH_REFUSED and the reason in SWITCH_RESULT, when the seed
words are still being sent or aborted or clk_pb is in reset, when the
channel is 7, or when the channel has no valid record.
Otherwise it is accepted. In the cycle that accepts it the protection branch
leaves service, and its frame lock, resolved rotation and alignment are
cleared. The seed tag increments and the shadow state manager sends a header,
the current bank's ``EQ_TAPS`` tap words and its four loop words through the
seed FIFO, one word a cycle while the FIFO has room.

The working stream ``wk_*`` carries no channel identity. The source of
``wk_*`` must be stopped and moved to the new channel before the switch
command is written. When the accepted channel differs from the channel last
accepted, the working branch is flushed as well: its correlator loses frame
lock, its alignment buffer is emptied, and it returns to service only after
a fresh frame lock. After a clk_core reset no channel has been accepted, and
wk_* must already carry the channel of the first command, so the first
accepted switch leaves the working branch in service. Only frames of one
channel are ever paired.

5.3 Collisions
==============

A record and a seed meet on a macro in the cases below, and the record waits
with snap_ready low.

* A record word whose target macro is being read for a seed waits. The
  loop-state macro is read by every seed, so loop words always wait during a
  seed. A tap word waits when its bank is the one being read.
* A record for the channel being seeded waits until the seed read ends,
  because its bank flip would change the bank under the read.

A switch that arrives while a record for its channel is being written is
accepted and seeds from the current (older) complete record.

6. Unique-word correlator
*************************

Each stream has a correlator in clk_core. It keeps the sign bits of the last
32 symbols and counts, for each of the four rotations, how many of the 64
sign bits agree with the unique word rotated by that multiple of 90 degrees.
A count of at least UW_THRESHOLD (reset 60) is a hit. The hypotheses are
listed below, where ``t`` is the pattern bit and a sign bit is one for a
negative value.

========  =====================  =============================
Rotation  Expected I and Q sign  Correction to the symbol
========  =====================  =============================
0         t, t                   I, Q
1         not t, t               Q, -I
2         not t, not t           -I, -Q
3         t, not t               -Q, I
========  =====================  =============================

Negation saturates -2048 to +2047. Where several rotations hit, the lowest
wins.

The correlator has three states. In search, a hit records its rotation and
moves to verify. In verify, a hit with the same rotation exactly FRAME_LEN
symbols later gives frame lock, and anything else returns to search. In
lock, the correlator checks the unique word at each expected position and
marks the first symbol after each expected position as a frame start, hit or
miss, so a frame keeps its start through a missed word. Four consecutive
misses lose lock. The marks are confirmed from frame lock and from each hit,
until a miss, and they lose confirmation when no symbol has arrived for 64
clk_core cycles, until the next hit. A miss cannot be told from a slip of
the symbol count when it happens. A miss therefore costs the branch's own
output nothing, while marks that are not confirmed make no alignment, begin
no pairing and give no paired frame (section 7). Symbols are corrected by
the resolved rotation only in lock. The working correlator also counts, in
COUNT_WK_FRAME_MISMATCH, each symbol in lock for which ``wk_frame`` differs
from its own frame start mark.

In verify only the position FRAME_LEN symbols after the first hit is
checked, and hits in between are ignored. The unique word that gives frame
lock is the first one checked, so the symbol after it is corrected and
carries a frame start.

7. Alignment and selection
**************************

7.1 Branch service
==================

The working branch enters service when its correlator is in lock with
confirmed marks. The protection branch is qualified when the FIFO words
carry the current seed tag with the seeded and carrier lock flags and its
correlator is in lock with confirmed marks, and it enters service once it
is qualified and aligned, or when it takes the output with no branch in
service (section 7.5). A branch in service stays in service, and the
protection branch stays qualified, through missed unique words while its
correlator keeps lock and its symbols keep coming. A branch leaves service
on a switch, when its correlator loses lock, and when no symbol has arrived
for 64 clk_core cycles, which a demodulator that holds also causes. The
protection branch also leaves on a clk_pb reset and when the carrier lock
flag falls. A branch returns to service as it entered, with confirmed
marks, so a branch whose symbol count may have slipped in a gap returns
only after a hit at an expected position, or after it has lost lock and
locked again. While the branch that carries the output stays in service,
no other branch takes the output from it.

7.2 Buffers
===========

Each branch has an alignment buffer of four 512x32 macros, 2,048 words. Word
address ``a`` lies in macro ``a[1:0]`` at row ``a[10:2]``, so consecutive
words lie in different macros. A branch writes each arriving symbol. In one
cycle a buffer serves one write and one read when they fall in different
macros. A read that meets the write in the same macro takes the macro, and
the write is held for one cycle in a register beside the buffer. A read that
waited instead would never drain surplus delay, because with the unread
count a multiple of four every write meets the read. Read data leaves the
macro after the falling edge and is registered beside it on the next rising
edge.

7.3 Reading
===========

The buffers are read at the symbol rate of the later branch and are never
stalled by fec_ready. With one branch in service, that branch's buffer is
read as soon as it holds an unread word, and also in every other cycle while
the output FIFO holds fewer than eight words. Surplus delay
left from an earlier alignment therefore drains at up to one word a cycle
before a new alignment is made. The other branch's read pointer follows its
write pointer.

With both in service the branches are paired. A pair is read when both
buffers hold an unread word: one pair for each word that the later branch
writes, and surplus pairs only while the output FIFO, counting the reads in
flight, holds fewer than eight words. Surplus delay therefore drains no
faster than the output FIFO takes it, whether one branch is read or a pair.

A buffer is full at 2,048 unread words, and a write into a full buffer
overwrites its oldest unread word. A full buffer is read whenever its branch
or its pair can be read, whatever the output FIFO level.

7.4 Alignment
=============

When the second branch becomes qualified, the next frame start written in
each branch is taken. Only a start marked while its branch's marks are
confirmed is taken, so no branch is aligned on marks that may have slipped.
A branch in lock that has received a symbol within the last 64 clk_core
cycles, and is qualified but for its marks' confirmation, takes part as
well, so the start that follows the hit that confirms its marks can make
the alignment. The branch whose frame start comes first leads. The offset
is the number of symbols that the leader writes from its frame start until
the other branch's frame start. The alignment is made when the offset is at
most 2,047 and less than FRAME_LEN/2. Otherwise it is abandoned and tried
again from the next frame starts.

The branch that carries the output keeps its read order, so no symbol is
lost or repeated. The joining branch's read pointer is set to its own frame
start. Pairing begins when the carrying branch's read pointer reaches its
frame start, if the joining branch is then qualified and both branches'
marks are then confirmed. Otherwise the alignment is abandoned. A pair ends
when either branch leaves service, and the other branch carries on from its
read pointer. A pair whose two frame start flags differ ends the alignment,
and the protection branch leaves service.

A paired branch whose marks lose confirmation at a missed word stays paired
and in service, and its buffer is read in step with the other, but it gives
no frame until a hit confirms its marks again (section 7.5). A hit at the
next expected position shows that its count has not moved since the last
one. A branch whose count slipped misses the words that follow and leaves
the pair when it loses lock, so only the frame in which a source dropped
symbols can come from it out of step.

7.5 Selection
=============

The selector sums the symbol metrics of each branch over every paired frame.
At the start of paired frame ``k`` it compares the sums over frame ``k-1``,
the last frame complete in both branches. A branch gives frame ``k`` only
if its marks are confirmed at the start of frame ``k``, that is, if the
unique word that ends its frame ``k-1`` was found. When only one branch's
marks are confirmed, that branch takes frame ``k`` whatever the sums,
SELECT_MARGIN and CONTROL.FORCE_EN. When neither's are, the branch that
carried frame ``k-1`` keeps frame ``k``. With both confirmed, the rules below
hold. It takes frame ``k`` from the
other branch only when that branch's sum is lower than the sum of the
branch that carried frame ``k-1`` by more than SELECT_MARGIN. Otherwise the
carrying branch keeps frame ``k``. This rule holds from release 1.2, which
adds SELECT_MARGIN (interface specification, section 3.8). With
SELECT_MARGIN at 0, its reset value, it is the rule of release 1.1, in
which the lower sum takes the frame and a tie keeps the carrying branch.
The margin keeps two branches of equal quality from changing branch at
nearly every frame. The first paired frame comes from the branch that carried the
output before. CONTROL.FORCE_EN with CONTROL.FORCE_PB forces the choice
while the forced branch is in service with confirmed marks. With one branch in service its frames
are taken. With none in service the working symbols pass without frame
starts. When a branch enters service with none in service, the output goes
on from that branch's read position, and only the words from its first
frame start on belong to a frame.

7.6 Output FIFO
===============

The output FIFO holds 32 symbols with their frame starts and drains at up
to one symbol a cycle. fec_ready may be low for at most 48 consecutive
clk_core cycles and for at most 48 cycles in any window of 128. Within that
rule no symbol is lost at any alignment. A symbol that finds the FIFO full is
dropped and counted in COUNT_FEC_OVERFLOW, with IRQ_STATUS.FEC_OVERFLOW.

8. Crossings
************

Every crossing is one of the structures below, behind its own wrapper, with
two-stage synchronizers.

=========================  ================  =====================================
Crossing                   From, to          Structure
=========================  ================  =====================================
Protection symbols         clk_pb, clk_core  asynchronous FIFO, 16 words, Gray
Seed stream                clk_core, clk_pb  asynchronous FIFO, 8 words, Gray
Demodulator settings       clk_axi, clk_pb   request and acknowledge, held data
Demodulator status         clk_pb, clk_axi   request and acknowledge, held data
Reset states               each, partners    two-stage synchronizer
=========================  ================  =====================================

A FIFO writer stops writing while it sees its reader in reset. A FIFO
reader, after its own reset and whenever it sees its writer's reset end,
takes the synchronized write pointer before it reads. The settings are sent
after every change to CONTROL, LOOP_GAINS or AGC_TARGET, after a reset of
clk_axi alone, and when clk_axi sees a clk_pb reset end. The status
handshake runs continuously, so the status registers are at most about
20 clk_pb cycles old.

9. Test
*******

Every register is scanned except the synchronizers' first stages, the
register behind wk_ready, the clock controllers' capture sequencers, which
run on the raw clocks, and the SRAM contents. Eight chains are stitched by
location after placement, each within one domain: five in clk_pb, two in
clk_core and one in clk_axi. No chain ends on a synchronizer's first
stage. Clock gates are ``clock_gate`` wrappers of
sky130_fd_sc_hd__sdlclkp, whose test enable is scan_en. The SRAMs are not
scanned.
