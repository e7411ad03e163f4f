..
   ===========================================================================
   closure.rst  Function fixes, layout classes and the closing runs
   ===========================================================================

Closure by Class
################

1. Function items
*****************

A seeded 256-QAM acquisition with a seed carrier error of 1.5e-4 cycles per
symbol stayed in acquisition in 9 of 60 trials of the cycle-exact model.
With the carrier frequency integrator held while acquiring, the acquiring
loop is of first order, and the static phase error of 3.4 degrees moves the
256-QAM corners by 163 units against half a decision spacing of 128. The
AGC ran while acquiring too, and its level, taken ahead of the derotator,
moves with the carrier phase. While acquiring, F now takes the outer-point
detector limited to 9 bits from 16-QAM up, and the AGC holds (59c63f4).
The model trials (seeds 1 to 60, random carrier phase, clk_pb 10 ppm off)
are listed below as locked trials and median lock symbol.

=========  ================  ================  ================
Order      Seed error 0      1.5e-4            3e-4
=========  ================  ================  ================
QPSK       60 / 60, 486      60 / 60, 489      60 / 60, 532
16-QAM     60 / 60, 547      60 / 60, 566      29 -> 60, 626
64-QAM     60 / 60, 622      60 / 60, 661      19 -> 60, 858
256-QAM    60 / 60, 871      51 -> 60, 1082    0 -> 54, 1644
=========  ================  ================  ================

Seeds 1 to 10 at 256-QAM and 1.5e-4 lock in 10 of 10. The bench's qam run
now switches to a 256-QAM channel whose record carries that seed error, and
every protection symbol after pairing equals the model's.

The elastic buffer cannot overflow: a cycle completes at most one pair,
and with three pairs stored the take rule takes one in the same cycle. Its
count, the COUNT_EB_OVERFLOW register and its irq bit were removed, and the
address and bit read zero.

The model's demodulator is now cycle-exact (b63803c), and
``make demod-exact`` compares the demodulator alone with it over eleven
cases and 88,777 symbols with no mismatch. The bench checks every selected
protection symbol, the lock edge, the three loop-state registers and
METRIC_PB against it. With directed cases for the correlator threshold
(agreement 63 and 62), a joining buffer at exactly full fill, protection
alone past the fec_ready rule and a clk_pb reset in test mode, the mutant
check catches 30 of 30 (all) and 18 of 20 (control). The two control
survivors are an unreachable condition of the frame selector's start logic
and the seed FIFO's read clear, which the reader's resynchronization after
every hold overwrites.

2. Layout classes
*****************

The fixes of each class and their figures on the previous RTL are listed
below. "Before" is run C (9283661); "after" is the flow with each fix on
its own, before the classes were merged.

==============================  ================================  ================================
Class                           Before                            After
==============================  ================================  ================================
Port buffers                    4 ports without a buffer          246 held buffers, placed at the
                                                                  pins before placement
Slew at ss                      22 pins, worst 1.245 ns           0 pins
SRAM input slew at ss           up to 0.725 ns (din0)             0.138 ns worst (din0)
Equivalence of routed netlist   undecided at 1,395 s              proved in 39 s, no copy kept
Clock-pin slew at tt            198.5 ps at 254 pins              114.7 ps, 0 pins over
clk_core/clk_axi pair at ss     0.711/0.781/0.778 ns              0.348/0.375/0.367 ns
Die                             derived from the netlist          fixed, 5133.5 x 1351.4 um
==============================  ================================  ================================

Port buffers and SRAM input drivers are inserted before placement and
held, so that repair cannot remove them. The ECO no longer sizes clock
cells, and the tree step sizes its leaves by load instead. The first cell
behind each clock-gate enable is held, so that the copies of a gate keep
one enable source and the equivalence job pairs every copy.

3. Merged flow on the new RTL
*****************************

The merged flow on the new RTL (59c63f4 and later) met every class above
but missed setup in two classes: the switch command registers, which had
followed the clk_axi transfer 2.3 mm east of the seed queue, and the
recovery paths of the clk_core and clk_pb reset trees. The runs are listed
below (final figures at ss, flow extraction).

===========  ======================================  ==========  ===========
Run          Change                                  Setup (ns)  TNS (ns)
===========  ======================================  ==========  ===========
int1         classes merged                          -0.663      -64.5
int3         clk_axi transfer in the west region,    -2.286      -103.1
             upper tree buffers toward the driver
int7         tree buffers held, centres again        -1.803      -697.4
===========  ======================================  ==========  ===========

The transfer's move cured the switch path at placement (worst slack +0.16
ns against -0.14 ns). The reset trees are not closed. Each tree's top
buffer stands at the centre of its sinks, and the net from the reset
synchronizer in the west region to it becomes a chain of about 20 slew
buffers (5.5 ns), through which even registers beside the synchronizer
are reached. Placing upper buffers at the corner of their group nearest
the driver shortened that chain but left long upper nets, and holding the
whole tree stopped repair from mending them.

The three builds of the reset trees are listed below, each at the routed
stage before the ECO (flow extraction, ss).

==================================================  ==========  ================================
Tree build                                          Setup (ns)  Worst class
==================================================  ==========  ================================
Top buffers at group centres, repair free (int4)    -2.351      clk_core reset, 40 buffers deep
All tree buffers and nets held (int7)               -2.158      clk_core reset, driver chain
Upper buffers toward the driver (int3, run D)       -0.247      clk_core reset, recovery
==================================================  ==========  ================================

4. Run D
********

Run D is ``make signoff`` from a clean checkout of commit 37b7a77 (synthesis
to GDS, then ``signoff run --record``, which wrote runs/signoff.csv, and the
project's own checks). Lines from its report are listed below.

::

    PASS  bench, coverage, mutants, equiv, rtl, gatesim, crossings, structure
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir, power, grid, routing, antenna, parasitics, placement, macros
    PASS  clocks       27 of 27 items passed
    PASS  sdc, exceptions, constrained, corners, goals
    FAIL  electrical   slew/func/ss_100C_1v60: 124 pins over; worst
                       load_slew60018/A 1.896 ns; capacitance: 1 pin, 246.3 fF
    OPEN  slack        setup/func/ss -0.774 ns (equalizer); setup/shift/ss and
                       setup/capture/ss -5.535 ns, rst_axi_n to
                       clock_gate_copy_2024/GATE; recovery/shift/ss and
                       recovery/capture/ss -2.401 ns, rst_axi_n
    SIGNOFF FAIL

The project's checks in the same run gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Clock report               3 of 66 figures fail: clk_pb insertion 4.593 ns at ss
                           (4.600 in shift) against 4.5 ns; pair 0.550 ns in func
Scan shift                 pass, 8 chains, 13,535 flops, 3,840 shifts
Four-state                 fail, 4 errors in 7,312 checks: the testbench still
                           expected IRQ_ENABLE to read 0x1FF after bit 4 became
                           reserved; with 0x1EF expected it passes on the RTL of
                           37b7a77, outside run D
Clock controller           pass, 50 phases, 0 errors
+/-50 ppm, 100k symbols     pass at +50 and -50 ppm
Demodulator units          pass, carrier_loop included
demod-exact                pass, eleven cases
Flow gate                  pass, with flow_setup_slow open at -0.978 ns
=========================  ==========================================================

The electrical and func setup misses sit on one net: the ECO's second
round reroutes the sign bit of an equalizer product around the die, and
its new slew buffers break the slew and capacitance limits. The first
round alone left -0.396 ns and no such net, and a run without the second
round was not made. The hand-off views of run D pass ``make
check-handoff``. DRC density and the SRAMs' insides were not checked by
the deck, as its notes say.
