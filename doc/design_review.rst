..
   ===========================================================================
   design_review.rst  Review findings, fixes and their tests
   ===========================================================================

Rubythroat-BSC Design Review
############################

1. Findings
***********

The plan was reviewed against the requirements before design work began.
Each finding below was worked through a concrete case, and the plan was
fixed without easing a requirement. The test or run in the last column
must exist and pass before the finding is closed. Bench runs are named by
their plusargs (``test=NAME``).

The findings of the first review are listed below.

=====  =====================================================  ========  ======================================================  ===========================================
Item   Failing case                                           Severity  Fix                                                     Test or run
=====  =====================================================  ========  ======================================================  ===========================================
R1     clk_pb 50 ppm slow gives 55.9972 MBd against a         high      Two interpolants in a cycle, elastic buffer of eight,   bench ``ppm_plus`` and ``ppm_minus``;
       payload at exactly 56 MBd, so the elastic buffer                 a symbol in one cycle above half full, full-rate        own 100,000-symbol run
       overflows within about 1 ms                                      multiply capacity (demodulator specification, 3)        (``make ppm-long``)
R2     A reset of one domain alone changes a Gray pointer     high      Crossing state cleared only with both domains in        bench ``reset_core``, ``reset_pb``,
       or held data that the partner samples                            reset, one side frozen, the partner flushes             ``reset_axi``, ``reset_min``; unit tests of
                                                                                                                                the FIFO and handshake
R3     FEC back-pressure takes alignment range and never      high      Buffers never stalled by fec_ready, output FIFO of      bench ``fec_stall``
       gives it back                                                    32, fec_ready low at most 48 of 128 cycles,
                                                                        overflow counted
R4     A frame's own metric is complete too late for its      medium    Frame k taken on the metrics of frame k-1, ties keep    bench ``fade`` against the model
       own selection                                                    the carrying branch, FRAME_LEN above twice the delay
R5     ``set_max_delay -datapath_only`` is rejected by the    high      ``-ignore_clock_latency 8.928`` with                    early sign-off run of every mode in CI
       timer                                                            ``set_false_path -hold`` on named points
R6     In capture, scan_clk and the 112 MHz pulses have no    medium    Bounded as capture-only crossings, scan_clk capture     full sign-off run in capture mode
       valid relation                                                   edge after the last pulse
R7     A switch can seed from an empty bank, and a seed       medium    Valid bit per channel, refusal, records wait under a    bench ``switch``; shadow manager unit test
       read can meet a record write on one macro                        seed read
R8     A second switch finds the selector qualified on        high      The accepting cycle clears protection lock, rotation    bench ``switch``
       stale state                                                      and alignment
R9     clk_axi strobes are taken twice and clk_core           medium    Phase enable in clk_core, strobes once, events held     bench ``phase``; unit test of the transfer
       events are lost
R10    The working branch had no metric, and the branches     medium    One soft-symbol format, a slicer per stream in          bench ``fade``
       no common scale                                                  clk_core
R11    The clk_core insertion delay was planned at 1.5 ns     high      met3 express line of single clkinv_16 stages about      trunk timing after the floorplan; insertion
       for the trunk and is about 2.9 ns                                1 mm apart with hubs and taps (the planned pairs        and skew script on every routed run
                                                                        lost pessimism removal), about 4.2 ns in all
R12    At 55% the die exceeds 7 mm2 with 1.0 mm2 of cells     high      Cells at most 0.96 mm2 with a 5 um margin, EQ_TAPS      first synthesis record in runs/
                                                                        set from the first synthesis
R13    The stage budget used optimistic flop figures          medium    Stages planned at 5.8 ns, cross-strip paths register    placed timing at the slow corner; carrier
                                                                        to register                                             loop stages reported from it
R14    SRAM control pins lie on the macros' sides and the     medium    60 um gaps with soft blockages and ties, east rows      floorplan check in CI; global route without
       east rows had no room for gaps                                   from about 2,000 um, row lengths checked                overflow at the gaps
=====  =====================================================  ========  ======================================================  ===========================================

2. Second review
****************

A second reading of the plan found the cases below. Each held for the plan
as written, and each was fixed in the specification.

=====  =====================================================  ========  ======================================================  ===========================================
Item   Failing case                                           Severity  Fix                                                     Test or run
=====  =====================================================  ========  ======================================================  ===========================================
S1     rst_axi_n falls just before the clk_core edge that     high      Both reset edges synchronized; the domain first         bench ``reset_min`` (each cycle offset),
       takes a switch strobe, and strobe and channel clear              freezes its crossings and transfers, then resets two    ``reset_axi``; reset synchronizer unit test
       at different times, so a wrong channel is seeded                 cycles later; test mode drives the pins directly
S2     wk_* carries no channel identity, so after a switch    high      The source of wk_* moves before the command; a          bench ``switch``
       frames of two channels can be paired                             switch to another channel flushes both branches
S3     A delay of 1,500 symbols left in the working buffer    high      Macros interleaved by the low address bits; a read      bench ``switch`` (lead reversed after the
       plus a new lead of 1,000 needs 2,500 words                       takes a macro ahead of the write, so extra reads        protection branch returns); selector unit
                                                                        drain surplus delay before a new alignment              test
S4     A clk_pb reset alone loses the demodulator settings    high      Settings resent when clk_axi sees the clk_pb reset      bench ``reset_pb``
       while the registers still show them                              end; the demodulator idles until they arrive
S5     Seed words left in the FIFO by a reset of its reader   high      The reader takes the synchronized write pointer after   bench ``reset_pb`` (mid-seed)
       shift every later seed                                           its own reset; the writer aborts the seed and waits
                                                                        for the FIFO to read empty
S6     Loop state has one copy, so a seed can mix an old      medium    Two loop-state copies in the 256-word macro, flipped    bench ``switch``; shadow manager unit test
       and a new record                                                 with the taps on the last word of a good record
=====  =====================================================  ========  ======================================================  ===========================================

3. Review of ECO 1
******************

ECO 1 adds the selection margin of release 1.2 (specification, section 7.5)
as a functional ECO on release 1.1's routed database. Its plan was reviewed
in the same way before work began, and the cases below were fixed in the
plan. The test or run in the last column must exist and pass on the ECO's
layout before the finding is closed.

=====  =====================================================  ========  ======================================================  ============================================
Item   Failing case                                           Severity  Fix                                                     Test or run
=====  =====================================================  ========  ======================================================  ============================================
E1     The plan put every new flop in the clk_axi chain on    high      New flops counted by domain (16 in clk_axi, 16 for      floorplan and scan check, and scan shift
       a clk_axi leaf, while the clk_core copy of the                   the transfer and 16 for the selector's copy and 25      through every chain with its new length,
       margin is reset by rst_core_n; a clk_axi reset then              for the running difference in clk_core); each in a      on the ECO's layout
       clears it, equivalence fails, chain 7 holds a                    chain of its own domain, stitched in place, the two
       clk_core flop, and chains 5 and 6 differ by 16                   clk_core chains kept balanced
E2     A new flop on the nearest leaf may take a read-data    high      Each new flop takes a leaf of the gate that its RTL     equivalence of the ECO's netlist against the
       gate copy, so a write loads only with a read; 16                 names; a new copy of that gate where a leaf would       patched RTL; clocks check and
       more sinks on one leaf reach about 230 ps of slew                exceed its sink count or the slew target, fed from      ``make clock-report`` on the ECO's layout
       against 150                                                      the same held enable cell
E3     The top-level clk_axi reset run and the register-file  medium    Exactly these two checks move to the new register and   ECO bench and unit benches; every other
       unit bench write 0xFFFFFFFF to 0x048 and expect 0,               write the margin back to 0; the ECO's record names      released run unchanged
       and the top-level run goes on at a margin of 65,535              them as the only changes to released runs
E4     The base flow's timing ECO rounds repair the whole     medium    The ECO script locks every start cell, repairs only     frozen check and the ECO's goals in its
       design and reroute neighbours, so start cells move               new and changed nets, and runs none of the base         sign-off run
       and the frozen check fails                                       rounds; cells moved bounded at 0
E5     The margin added in series puts a second carry chain   medium    A running difference of the two sums is kept per        placed timing of the patched RTL at ss, then
       into the registered 24-bit compare of the selector               pair, so the frame-start compare stays one carry        the slack check of the ECO's sign-off run
                                                                        chain
=====  =====================================================  ========  ======================================================  ============================================

The review also found sound: offset 0x048 is free in the register map, so no
port changes; the largest sum plus 65,535 stays below 2^23; a margin of 0
with a strict comparison is the released rule; and the lock check accepts an
ECO configuration that includes the locked limits.

4. Review of release 2.0
************************

Release 2.0 recovers power on release 1.2's function (``runs/power.rst``).
Its plan was reviewed in the same way before any RTL change, and the cases
below were fixed in the plan. The SRAM clock gating itself was worked
through and found sound: the clk0 gate on the registered macro enable
passes exactly the access edge, the delayed enable exactly the next edge,
and back-to-back and held writes, a one-domain reset in either phase, shift
with the test enable high and capture behave as released.

=====  =====================================================  ========  ======================================================  ============================================
Item   Failing case                                           Severity  Fix                                                     Test or run
=====  =====================================================  ========  ======================================================  ============================================
P1     Operand isolation of the equalizer's product stage,    high      No isolation on the product stage; isolation only       placed timing of the changed RTL at ss, the
       which switches once more per symbol, puts an AND on              where placed slack at ss covers the cell, its enable    slack check of the release 2.0 sign-off run,
       384 weight bits and the line_valid tree onto the                 tree and the margin; its waste may be removed only by   and the locked bench
       worst setup path (0.2 to 0.5 ns at ss)                           changing when existing registers load
P2     An enable chosen from measured duty gates 26 flops     high      Each new enable is the group's full load condition in   equivalence of each changed module against
       of the protection correlator with valid_4, and drops             the RTL, with every flush, restart, load and clear      release 1.2's RTL with gates read as
       the switch flush in a cycle without a symbol                     term                                                    enables, and a unit test per enable with a
                                                                                                                                rare term, asserted while the common term
                                                                                                                                is low
P3     The SRAM measures come to about 26.7 mW against the    medium    Each measure estimated from per-instance power before   the power analysis (``runs/power.rst``) and
       27.7 mW needed, and the other measures carry no                  any RTL change; the analysis names the measures that    sign-off's power_mw goal
       figure                                                           cover the rest; a miss after three attempts is listed
                                                                        with its best figure and cause
P4     After the fold, ECO 1's patches no longer apply, so    medium    The fold commit retires ECO 1's targets, CI steps and   CI on the fold commit, and the README's
       CI fails, and release 1.2's commit holds release                 configuration; each release is rebuilt from its own     table of releases with commit and command
       1.1's bench, which the new lock rejects                          commit beside the lock as it stood then
=====  =====================================================  ========  ======================================================  ============================================

5. Review of release 2.1
************************

Release 2.1 lays out release 2.0's netlist again with spare cell groups for
metal-only changes (``runs/spares.rst``). Its plan was reviewed before any
layout, and the cases below were fixed in the plan. Found sound: spare flops
with no partner and no reader pass the equivalence checks without a
setting, the frozen check's base_layers mode compares cell types and places
so a metal-only change passes it, and chains stay balanced by domain when
the spares join them before the stitch.

=====  =====================================================  ========  ======================================================  ============================================
Item   Failing case                                           Severity  Fix                                                     Test or run
=====  =====================================================  ========  ======================================================  ============================================
S1     A group gate enabled from a tie cell is folded to a    high      The spare flops hang on their domain's clock root like  ``make spare-clocks`` on the trial layout
       constant by the timer, which then sees no clock on               any register and take a cluster leaf in the tree step;  and on the release layout (every spare flop
       the spare flops in any mode                                      the group's gate stays a spare with its inputs tied     clocked in func, shift and capture); the
                                                                                                                                slack, clocks and constrained checks
S2     [[allow]] entries planned for the spares' tied         medium    Nothing is listed for the spares; the tied inputs and   the structure check of the release run,
       inputs and open outputs match no finding of the                  open outputs are stated in the spare map and the        with no [[allow]] entry for a spare
       logic check, whose items cover ports only                        integration notes
S3     Groups placed by density pile into the equalizer and   high      Groups placed greedily for coverage of every cell, the  ``make spare-coverage``, and the same check
       leave the logic beside bank B, east of the loop-state            row area that holds logic and each domain's             seen to fail with the control region's
       macro and under the sample ports 150 to 400 um away              registers, never in macro gaps, pin strips or the       groups left out
                                                                        trunk band; coverage measured in the spare stage
                                                                        before the groups are fixed
S4     The control region holds too few spares for an ECO     medium    At least 12 groups of clk_axi and 12 of clk_core in     the coverage check's region counts, and its
       the size of ECO 1, and non-members there are moved               the region, every spare there a member, and every       comparison of each spare's site with the
       out by legalization                                              spare fixed from its stage to the end                   one where the stage fixed it
S5     A spare flop used with RESET_B still tied is never     medium    The recipe joins RESET_B to the nearest leaf of its     the spare map's reset-leaf column, the
       reset, so a reset of its domain alone leaves the new             domain's reset tree; the map names that leaf and its    coverage check's reset-leaf bound and the
       register unchanged                                               distance, and the coverage check bounds it              integration notes (section 9)
=====  =====================================================  ========  ======================================================  ============================================
