..
   ===========================================================================
   missed_word.rst  A missed unique word in release 2.2 and release 2.3
   ===========================================================================

Missed Unique Word, Release 2.3
###############################

Release 2.3 is release 2.2 with the rule for a missed unique word
repaired, built anew from synthesis and laid out by the same flow, spare
groups included. Release 2.2 let only a found unique word mark a frame
start and took a branch out of service as soon as its marks lost
confirmation. A single noise miss, with no symbol lost, therefore left the
frame after it without a start and took the branch that carried the output
out of service. Each case below was reproduced at the top level on release
2.2's RTL, and each has a unit run that fails on release 2.2's RTL
(fcc2b5f) and passes on release 2.3's.

1. Defect and repair
********************

The three cases and what release 2.2 did are listed below.

====  =======================================  =============================================
Case  Input                                    Release 2.2
====  =======================================  =============================================
A     working branch alone, one word with      no fec_start with the first symbol of the
      one sign too many wrong                  next frame, WK_IN_SERVICE falls until the
                                               next found word
B     protection branch carrying alone         PB_IN_SERVICE falls and PB_LOCK_LOST is set,
      after the working symbols stop, one      the protection words of a frame are dropped,
      of its words missed                      and 369 symbols are lost at the FEC port
C     working branch carrying, protection      the protection branch takes the output at its
      qualified but not yet aligned, one       own read position, so the output repeats or
      working word missed                      skips the differential delay (84 or 14)
====  =======================================  =============================================

The cause was the service rule. The correlator cleared the confirmation
at any miss in lock and set no frame start, and the selector made service
and qualification need confirmed marks. Release 2.1 marked every expected
position in lock and kept a branch in service through three missed words,
so a single miss reached none of these paths. Release 2.2's rule was made
so that a branch whose count may have slipped is not aligned, paired or
selected against the other branch on its old marks. Release 2.3 keeps
that rule and moves the confirmation to the decisions that involve the
other branch:

* In lock every expected position marks a frame start, hit or miss
  (specification, section 6).
* A branch enters service, and the protection branch qualifies, only with
  confirmed marks, and then stays in service through missed words while
  its correlator keeps lock and its symbols keep coming. A gap of 64
  cycles still ends service, so a branch that may have slipped in a gap
  returns only after a hit (section 7.1).
* An alignment takes only starts written while the branch's marks are
  confirmed, and pairing begins only when both branches' marks are
  confirmed (section 7.4).
* A paired branch whose marks are not confirmed at a frame's start gives
  no frame. The other branch takes it whatever the sums, SELECT_MARGIN or
  CONTROL.FORCE_EN say, and with neither confirmed the carrying branch
  keeps it. The pair itself goes on, so a hit at the next expected
  position lets the branch give frames again without a new alignment, and
  a branch that slipped leaves the pair when it loses lock (sections 7.4
  and 7.5).

The RTL change is 21ee9c9 (the correlator's start flag, the selector's
service and qualification registers, its alignment start terms, the
pairing condition and the frame choice). The reference model follows the
same rules at 7d63639, and ``make model-check`` (tests/model_check.py)
checks the model's marks, confirmation, service and selection; it failed
10 checks on release 2.2's model.

2. Unit runs against release 2.2's RTL
**************************************

Every unit run was made against release 2.2's RTL (``make unit
UNIT_RTL=...`` on a copy of fcc2b5f's rtl folder) and against release
2.3's. The new bench, tests/unit/miss_tb.sv, drives the core domain with
working symbols and protection FIFO words directly and checks the FEC port
strictly from the first frame start: every position once and in order,
fec_start exactly on the first symbol of each frame, and each paired frame
against the selection rule with its confirmation. Its runs and the two
changed runs are listed below.

=========================  ====  ===========  ==============================================================
Run                        Case  Release 2.2  First errors on release 2.2
=========================  ====  ===========  ==============================================================
miss_alone_wk              A     12 errors    WK_IN_SERVICE fell; no frame start at position 1950, the
                                              first of frame 13
miss_alone_pb              B     5 errors     PB_IN_SERVICE fell; PB_LOCK_LOST; position 4783 follows 4413,
                                              369 skipped
miss_before_pair_lag       C     5 errors     WK_IN_SERVICE fell; PB_IN_SERVICE rose before an alignment;
                                              position 2574 follows 2657, 84 repeated
miss_before_pair_lead      C     5 errors     the same, position 2672 follows 2657, 14 skipped
miss_paired_pb             pair  11 errors    PB_IN_SERVICE fell; the pair ended (PAIRED fell)
miss_paired_wk             pair  9 errors     WK_IN_SERVICE fell; the pair ended
slip_miss                  pair  2 errors     the pair ended after the protection branch, then the working
                                              branch, missed a word
uw_correlator              A     4 errors     no frame start at the positions after a missed word
=========================  ====  ===========  ==============================================================

miss_alone_wk runs at UW_THRESHOLD 52 and 63, with one missed word and
then three in a row, and checks COUNT_WK_FRAME_MISMATCH. The paired runs
miss a word of one branch three times: with the metric in its favour,
with CONTROL.FORCE_EN forcing it, and with the other branch missing the
same word. In the case C runs the working symbol of a tick leaves one
cycle ahead of the protection symbol, so the lag of 84 reads ALIGN
0x00000055 once the branches pair.

The slip bench's drop and miss tests asserted release 2.2's rule that a
branch leaves service and the pair at a miss. In drop, the slipped working
branch may now stay in service and paired until it loses lock, and must
be out of service and unpaired 40 cycles after that; the check that no
frame comes from it after the slip now starts when the slip is set up,
not at its first miss. In miss, both branches must stay in service and
paired through the miss, and the frame after the miss must come from the
other branch. The correlator's bench now expects a start at every
expected position in lock, and none where the fourth miss loses lock.
Every other check of these benches is unchanged. slip_drop passes on
both releases, since leaving at the miss is still allowed.

Checks were also seen to fail on copies of release 2.3's RTL with one
rule taken back: service kept after a loss of lock fails slip_drop, and
selection without confirmation fails slip_miss and the paired runs.
Alignment on unconfirmed starts failed the case C runs on an earlier
draft of the repair. On release 2.3
every unit run passes but demod_exact256, the listed miss of earlier
releases (56 runs).

3. The locked bench
*******************

The locked top-level bench passes all 12 runs at RTL on release 2.3, and
its cases expect nothing that the repair changes: none of them misses a
unique word in lock. The reference model, run over the same cases, gives
files identical to the locked ones.

4. A new layout
***************

The repair reaches the start flag of both correlators, the selector's two
service registers, its alignment start terms, the pairing condition and
the frame choice, which gains two registers. A metal-only change on the
spare groups would need each of these cones rewritten by hand onto spare
cells and proved against the new RTL. Synthesis of release 2.3 gives
91,130 cells against 91,826, with the new logic merged into the
surrounding cones. Release 2.3 was therefore built anew from synthesis by
the same flow, and no spare-cell change was tried.

5. Release run P
****************

Run P laid out release 2.3 from a clean checkout of 21ee9c9 placed beside
the lock (``make synth place route final gds``, the layout at four
threads). ``make signoff`` then ran in the same checkout at fc2aea9. The
commits between them change only the unit benches, the reference model
and its check, make targets and documents, so the layout stages' inputs
were the same and none was rebuilt. The flow met timing at every stage without a
change of its settings: after the trees and routing, setup was +0.260 ns
at ss and hold +0.104 ns at ff on the flow's own extraction, and after the
ECO rounds +0.169 ns and +0.134 ns, with no overflow and no router or
antenna fault. The sign-off command with ``--record`` ended as below.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 740 s
   PASS  clocks       27 of 27 items passed, 1065 s
   PASS  power        5 of 5 items passed, 1329 s
   PASS  gatesim      24 of 24 items passed, 1440 s
   PASS  lvs          11 of 11 items passed, 2244 s
   PASS  drc          3 of 3 items passed, 3991 s
   PASS  faults       6 of 6 items passed, 267 s
   SIGNOFF PASS rubythroat_bsc: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks in the same run are listed below. ``make
signoff`` ended with status 1 because of the listed misses alone.

=============================  =========================================================
Check                          Result in run P
=============================  =========================================================
``make clock-report``          0 of 66 figures failed
``make spare-coverage``        pass, 193 groups, 3,281 cells, none moved since the stage
``make spare-clocks``          386 of 386 spare flops clocked in func, shift and capture
``make scan-shift``            8 chains, 14,090 flops, 0 errors
``make four-state``            7,312 checks of the control outputs pass
``make clock-controller-sim``  0 errors at three periods, one and two pulses
``make ppm-long``              both runs of 100,000 symbols pass
``make unit``                  55 of 56, demod_exact256 the listed miss
``make rtl-equiv``             3 of 7 proved, the 4 listed misses
``make rtl-equiv-models``      0 of 4, listed, each undecided (exit 2)
``make demod-exact``           14 of 14 cases
``make model-check``           pass
``scripts/flow_gate.py``       pass, SRAM input slew 0.139 ns at worst (din0)
=============================  =========================================================

The figures of run P are listed below against release 2.2's run O.

==========================================  =============  ==============  ==============
Figure                                      Limit          Run O           Run P
==========================================  =============  ==============  ==============
Synthesized cells                                          91,826          91,130
Cell area after routing                                    1.196 mm2       1.213 mm2
Power at tt, func (estimate)                <= 240.0 mW    222.8 mW        225.0 mW
Setup at ss, func and capture               >= 0 ns        +0.517 ns       +0.421 ns
Setup at ss, shift                          >= 0 ns        +1.854 ns       +1.344 ns
Recovery at ss                              >= 0 ns        +2.136 ns       +2.186 ns
Hold at ff, func and capture                >= 0 ns        +0.139 ns       +0.110 ns
Hold at ff, shift                           >= 0 ns        +0.119 ns       +0.060 ns
Insertion at ss, clk_core, clk_pb, clk_axi  <= 4.5 ns      4.306, 4.056,   4.285, 4.009,
                                                           4.264 ns        4.219 ns
Skew at ss, clk_core, clk_pb, clk_axi       <= 0.7 ns      0.407, 0.438,   0.497, 0.417,
                                                           0.267 ns        0.282 ns
Skew between clk_core and clk_axi           <= 0.7 ns      0.374 ns        0.435 ns
Clock-pin slew at tt                        <= 150 ps      120.97 ps       121.05 ps
IR drop, vssd1 and vccd1                    <= 3%          0.12%, 0.06%    0.12%, 0.06%
Coverage, lines and branches                >= 90%         97.5%, 96.5%    97.2%, 96.2%
Mutants, all and control                    26/30, 14/20   30/30, 18/20    30/30, 18/20
Scan flops in the eight chains                             14,064          14,090
Spare groups and cells                                     181, 3,077      193, 3,281
Cell to nearest group, worst                <= 150 um      139.8 um        139.8 um
Register to own-domain spare flop, worst    <= 250 um      236.2 um        240.0 um
==========================================  =============  ==============  ==============

The hold in shift fell to +0.060 ns at ff, on the input snap_data[22] into
the shadow manager's skid register, and setup in shift to +1.344 ns, on
rst_core_n into the protection symbol FIFO's read pointer. Both stay above
zero, and no setting of the flow was changed for them. The spare stage is
the same; on the new netlist it placed 193 groups (93 of clk_pb, 77 of
clk_core, 23 of clk_axi), twelve more than in run O, and their flops and
clock gates add 1.92 mW of the block's 225.0 mW.

Sign-off draws its mutants from the RTL, so the draw changed with it. Two
control mutants survive the locked bench, the same faults as in run O: the
seed FIFO's ``read_clear`` held low (survivor 106) and the frame
selector's ``pb_flush`` never asserted (survivor 108). On copies of the
RTL with each fault, the first fails the asynchronous FIFO's unit run
async_fifo_28x16, and the second fails frame_selector,
alignment_offset_2047 and alignment_offset_2046.

``make handoff`` and ``make check-handoff`` passed on the same build (the
check took 117 s, every view within 0.030 ns of flat timing, worst
-0.008 ns at s_axi_rdata[2] setup in capture), as did ``make check-floorplan`` (55.04% at the
floorplan, against 55%). ``signoff run --release`` on the same build
ended in SIGNOFF PASS, 31 checks passed, record 16 of 16.

6. Not checked and weak points
******************************

* The selector judges a branch's confirmation when a frame start is read
  from its buffer, not when it was written. The two agree while the read
  lags the write by less than a frame, which pairing keeps (the leader's
  buffer holds the offset, below FRAME_LEN/2, and a few words); no bench
  builds a larger lag at the moment of a miss.
* A slip of an exact multiple of FRAME_LEN still leaves the marks on found
  words and cannot be seen.
* A paired branch whose count slipped stays paired, giving no frame, until
  its fourth miss loses lock, about four frames. If the other branch
  leaves service in that time, the slipped branch carries alone on its
  old marks, as any lone branch does after a slip.
* The frame in which a branch slipped can still be taken from it, since
  its miss is known only at the frame's end.
* The new runs use QPSK, SELECT_MARGIN 0 and one frame length per case.
  Alignment on unconfirmed starts was seen to fail the case C runs only on
  an earlier draft of the repair, not on a copy of release 2.3's RTL.
* The reference model has no alignment function, so the rule that only
  confirmed starts align is checked by the unit benches alone, and the
  case writer's frame choice does not apply the confirmation rule (no
  locked case misses a word in lock).
* A spare-cell change of release 2.2's routed layout was not tried, so the
  spare groups' use for a change of this size is untested.
* Crosstalk, DRC density and the SRAMs' insides are not checked, and the
  SRAM views are typical only, as in earlier releases.
