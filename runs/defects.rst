..
   ===========================================================================
   defects.rst  Five defects of release 2.1 and release 2.2
   ===========================================================================

Defects of release 2.1, release 2.2
###################################

Release 2.2 is release 2.1 with five defects of its RTL repaired, built
anew from synthesis and laid out by the same flow, spare groups included.
Each defect was reproduced in simulation of the RTL at the top level. Each
repair has a unit run that fails on release 2.1's RTL (fed594c) and passes
on release 2.2's, and each rule that changed is stated in the specification
and the reference model.

1. Defects and repairs
**********************

The defects, their causes and the repairs are listed below.

===  ======================================  ========================================  ========================================
No.  Defect                                  Cause                                     Repair
===  ======================================  ========================================  ========================================
1    57 to 66 symbols lost at the output     pairs were read whenever both buffers     pair reads are paced like single reads:
     FIFO at each alignment with fec_ready   held a word, whatever the output FIFO     one pair for each word that the later
     low 48 cycles in 128                    held (specification 7.3)                  branch writes, surplus pairs only while
                                                                                       the FIFO holds fewer than eight words
                                                                                       (c45e9e9), and a full buffer is read
                                                                                       whatever the FIFO level (3dd2dd0)
2    a branch joining 2,047 symbols ahead    the 11-bit count after a seek read        the count after a seek reads 2,048 where
     never stays paired                      2,048 unread words as none                the pointers are equal, and the joining
                                                                                       branch's attempt is dropped only when a
                                                                                       write would overwrite its frame start
                                                                                       (df1c6e7)
3    a branch whose count slipped is         the correlator marked a frame start at    only a hit marks a frame start; marks are
     paired on its old marks                 every expected position, hit or not,      confirmed at lock and at each hit, and
                                             and a branch returned to service as       lose confirmation at a miss or after 64
                                             soon as its symbols did                   cycles without a symbol; service needs
                                                                                       confirmed marks (0e7d6a2); a branch in
                                                                                       lock that receives symbols still offers
                                                                                       its starts to an alignment (ba5df42)
4    SWITCH_DONE, SEEDING and PB_SEEDED      rst_core_n cleared the seed tag while     the demodulator reports not seeded from
     report a seed before it is loaded,      the demodulator kept reporting its last   the time that it sees clk_core in reset
     after a clk_core reset                  seed's tag, so the first tag after the    until it has loaded the next seed, and
                                             reset matched the old report              drops a seed cut by the reset (d4b7fd6)
5    equalizer outputs and taps wrap at      the LMS step was held in 24 bits and      the step is held in 25 bits, its sum with
     two corners                             the filter's pair sums in 25              the accumulator in 26, and the pair sums
                                                                                       in 26 (963c57e)
===  ======================================  ========================================  ========================================

The rules are in the specification, sections 2.2, 3.5, 6, 7.1, 7.3 and 7.4,
the interface specification, section 3.4, and the demodulator
specification, sections 2.3, 2.4 and 4.1. The reference model follows the
correlator's marks and confirmation, branch service and the equalizer's
arithmetic; it works at symbol level and does not model the read pacing,
the buffer count or the seed report.

2. Unit runs against release 2.1's RTL
**************************************

Every unit run was made against release 2.1's RTL (``make unit
UNIT_RTL=...`` on a copy of fed594c's rtl folder) and against release
2.2's. The runs below check the defects through ports that release 2.1
already had, so they fail on its behaviour:

=========================  ======  ===========  ========================================================
Run                        Defect  Release 2.1  First error on release 2.1
=========================  ======  ===========  ========================================================
alignment_pacing           1       25 errors    output FIFO overflow, a symbol is dropped (lead 70)
alignment_offset_2047      2       24 errors    PB_LOCK_LOST, the protection branch left service
alignment_offset_2046      2       pass         control at 2,046, which release 2.1 already met
slip_gap_pb                3       6 errors     ALIGN reads 0x0000001c, a shifted offset
slip_gap_wk                3       9 errors     working branch in service on marks that may have slipped
slip_drop                  3       10 errors    frame start 15 symbols into frame 16
slip_miss                  3       4 errors     protection branch still in service after a missed word
seed_status                4       6 errors     PB_SEEDED low again 52 cycles after the switch
seed_status_control        4       pass         control without the reset
equalizer                  5       20 errors    accumulator Q of tap 0 takes -8388608, the arithmetic
                                                gives 8388607
=========================  ======  ===========  ========================================================

The benches of the correlator, the frame selector, the seed loader and the
demodulator reach ports that release 2.2 added (``marks_confirmed``,
``receiving``, ``core_in_reset``), so against release 2.1 they stop at
elaboration. The frame selector's bench holds four further cases of
defects 1 and 2, and the correlator's bench checks confirmation and
``receiving``, which fail when ``receiving`` is held high. ``make
demod-exact`` gained three corner cases of defect 5. Run with release
2.1's RTL and model, corner_pair fails (2,888 of 2,896 symbols differ).
Release 2.1's model wrapped the LMS step at 24 bits at LMS_MU 0, as its
RTL did, so corner_mu0 passes there; the model now follows the
documented arithmetic. corner_mu1 passes on both releases. On release 2.2 every unit run
passes but demod_exact256, the listed miss of earlier releases (50 runs).

3. The locked bench
*******************

The locked top-level bench passes all 12 runs at RTL on release 2.2. Its
fec_stall run pauses the protection samples for 120 cycles and later the
working stream for 200, with no symbol dropped, and expects the branches
to pair again at the first frames after each pause. A pause of 64 cycles
ends the paused branch's confirmed marks, and with service alone gated by
confirmation the branches paired a frame late (12,590 cycles after the
first pause, where the bench allows 8,000). A start is marked only where
the unique word was found, so a branch in lock that receives symbols now
offers its starts to an alignment while its marks await confirmation,
and pairs only once they are confirmed (specification, section 7.4).
fec_stall then pairs 4,396 and 20,372 cycles after its pauses, and the
slip runs of section 2 still pass.

4. RTL equivalence
******************

The equivalence checks against release 1.2's RTL cover the seed loader and
the alignment buffer, both changed here. The seed loader's new input
``core_in_reset`` is held at 0 against the release form, which proves the
loader otherwise unchanged. The boxed alignment buffer check carries the
2,048-word seek count into the release form by a sed script
(tests/equiv/align_buffer_count.sed), which proves the rest of the buffer,
its held-write gate included. Both checks fail without these steps.

5. Release run O
****************

Run O was ``make signoff`` from a clean checkout of fcc2b5f placed beside
the lock, with the layout at four threads. The flow met timing at every
stage without a change of its settings: after the trees and routing,
setup was +0.363 ns at ss and hold +0.104 ns at ff, and after the ECO
rounds +0.364 ns and +0.146 ns. The sign-off command with ``--record``
ended as below.

.. code-block:: text

   PASS  slack        66 of 66 items passed, 536 s
   PASS  clocks       27 of 27 items passed, 812 s
   PASS  power        5 of 5 items passed, 967 s
   PASS  gatesim      24 of 24 items passed, 1295 s
   PASS  lvs          11 of 11 items passed, 1876 s
   PASS  drc          3 of 3 items passed, 3684 s
   PASS  faults       6 of 6 items passed, 306 s
   SIGNOFF PASS rubythroat_bsc: 30 passed; not applicable: frozen, rebuilt, levels, record

The project's own checks in the same run are listed below. ``make
signoff`` ended with status 1 because of the listed misses alone.

=============================  =========================================================
Check                          Result in run O
=============================  =========================================================
``make clock-report``          0 of 66 figures failed
``make spare-coverage``        pass, 181 groups, 3,077 cells, none moved since the stage
``make spare-clocks``          362 of 362 spare flops clocked in func, shift and capture
``make scan-shift``            8 chains, 14,064 flops, 0 errors
``make four-state``            7,312 checks of the control outputs pass
``make clock-controller-sim``  0 errors at three periods, one and two pulses
``make ppm-long``              both runs of 100,000 symbols pass
``make unit``                  49 of 50, demod_exact256 the listed miss
``make rtl-equiv``             3 of 7 proved, the 4 listed misses
``make rtl-equiv-models``      0 of 4, listed; see below
``make demod-exact``           14 of 14 cases
``scripts/flow_gate.py``       pass, SRAM input slew 0.132 ns at worst (din0)
=============================  =========================================================

In run O the modelled alignment buffer check ended not equivalent, where
its pending row gives an undecided end: at fcc2b5f only the boxed check
carried the 2,048-word seek count into the release form. From 7df3944 all
three alignment buffer checks carry it, and a run of ``make rtl-equiv`` and
``make rtl-equiv-models`` at that commit gave the listed results: the
unboxed check fails at the wrappers' clk0, and the modelled one ends
undecided (exit 2, budget used up at 536 s).

The figures of run O are listed below against release 2.1's run N.

==========================================  =============  ==============  ==============
Figure                                      Limit          Run N           Run O
==========================================  =============  ==============  ==============
Synthesized cells                                          89,810          91,826
Cell area after routing                                    1.206 mm2       1.196 mm2
Power at tt, func (estimate)                <= 240.0 mW    224.5 mW        222.8 mW
Setup at ss, func and capture               >= 0 ns        +0.409 ns       +0.517 ns
Setup at ss, shift                          >= 0 ns        +1.811 ns       +1.854 ns
Recovery at ss                              >= 0 ns        +2.030 ns       +2.136 ns
Hold at ff, func and capture                >= 0 ns        +0.140 ns       +0.139 ns
Hold at ff, shift                           >= 0 ns        +0.140 ns       +0.119 ns
Insertion at ss, clk_core, clk_pb, clk_axi  <= 4.5 ns      4.279, 4.071,   4.306, 4.056,
                                                           4.275 ns        4.264 ns
Skew at ss, clk_core, clk_pb, clk_axi       <= 0.7 ns      0.332, 0.567,   0.407, 0.438,
                                                           0.263 ns        0.267 ns
Skew between clk_core and clk_axi           <= 0.7 ns      0.348 ns        0.374 ns
Clock-pin slew at tt                        <= 150 ps      122.70 ps       120.97 ps
IR drop, vssd1 and vccd1                    <= 3%          0.12%, 0.06%    0.12%, 0.06%
Coverage, lines and branches                >= 90%         97.4%, 96.5%    97.5%, 96.5%
Mutants, all and control                    26/30, 14/20   30/30, 19/20    30/30, 18/20
Scan flops in the eight chains                             13,970          14,064
Spare groups and cells                                     176, 2,992      181, 3,077
Cell to nearest group, worst                <= 150 um      139.8 um        139.8 um
Register to own-domain spare flop, worst    <= 250 um      236.6 um        236.2 um
==========================================  =============  ==============  ==============

The spare stage is the same; on the new netlist it placed 181 groups (85
of clk_pb, 76 of clk_core, 20 of clk_axi), five more than in run N.

Sign-off draws its mutants from the RTL, so the draw changed with it. Two
control mutants survive the locked bench: the seed FIFO's ``read_clear``
held low (survivor 107) and the frame selector's ``pb_flush`` never
asserted (survivor 109). The second fails the frame_selector,
alignment_offset_2047 and alignment_offset_2046 unit runs. The first left
the asynchronous FIFO's unit runs passing, so that bench now checks that a
joint reset clears both pointers, and fails on the mutant (read pointer
unknown after the first reset, stale after joint resets). The bench
change came after fcc2b5f, at ea27709, and touches no layout input.

``make handoff`` and ``make check-handoff`` passed on the same build (the
check took 201 s, every view within 0.030 ns of flat timing, worst -0.007 ns
at fec_valid setup), as did ``make check-floorplan`` (55.10% at the
floorplan). ``signoff run --release`` on the same build ended in SIGNOFF
PASS, 31 checks passed, record 16 of 16.

6. Not checked and weak points
******************************

* A single missed unique word now takes a branch that carries alone out of
  service until its next hit, about a frame. With the protection branch
  carrying alone, the working symbols then pass without frame starts for
  that frame. PB_LOCK_LOST is set by such a miss as by a loss of lock,
  while WK_LOCK_LOST still marks only the working correlator's loss of
  lock.
* A slip of an exact multiple of FRAME_LEN leaves the marks on found words
  and cannot be seen.
* When the carrying branch misses its word while an alignment is still
  pending, the output passes to the other branch as it did on a loss of
  lock, with the jump that this path already had.
* In slip_drop the working branch is read before its miss is known, so the
  damaged frame also holds up to 14 symbols of the next frame; the bench
  allows this within the frame in which the source dropped symbols.
* At an offset of 2,047 the frame start could still be lost if the leader
  wrote in the cycle before a seek and again in the seek cycle, which
  needs two protection symbols one cycle apart. The alignment then ends at
  its first pair and is tried again, with no output lost. No bench reaches
  this case, nor a full buffer read at a FIFO level of eight or more.
* The unit benches of these rules run QPSK, one slip and one gap length per
  case, and only the default EQ_TAPS of 16 for the equalizer and the seed
  report.
* The reference model's ``alignment_made`` takes an offset below
  FRAME_LEN // 2, so for an odd FRAME_LEN it refuses the offset
  (FRAME_LEN - 1)/2, which the specification and the RTL accept. It was
  left as it is, since no case uses an odd frame length.
* The 60-of-60 figure of the demodulator specification, section 4.2, was
  made by a trial script that is not in the repository; its pulse shape
  (raised cosine, roll-off 0.5) was inferred by repeating trials with the
  reference model, which locked 118 of 120 draws at that roll-off.
