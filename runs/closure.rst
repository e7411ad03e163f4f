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

5. After run D
**************

Run D left three layout classes open: the reset trees (setup in shift and
capture, recovery), the ECO's detours (slew, capacitance and the func setup
miss on one equalizer net) and the clk_pb insertion. The runs below start
from the synthesized netlist of 37b7a77 (the RTL did not change) and go
through the whole flow. Their sign-off figures come from ``signoff run
--only slack,electrical`` on each layout, their clock figures from ``make
clock-report``, and their flow figures from the flow's own extraction at
ss (func). A run that was not judged by sign-off says so.

=======  ==============================================  ======================================================
Run      Change                                          Result
=======  ==============================================  ======================================================
int9     repeaters (buf_16, 600 um) on every reset-tree  flow +0.034 ns. Sign-off: recovery and shift setup
         net above the leaves, every tree cell and net   pass (clk_core recovery +2.640 ns, +0.055 ns in run
         held                                            D); func and capture -0.007 ns (switch path); 164
                                                         slew pins, worst 1.802 ns, and 3 capacitance pins,
                                                         all on nets of the ECO's second round routed round
                                                         detours. Clock report: clk_core 4.406 ns (a 0.21 ns
                                                         controller delay), clk_pb 4.526, clk_axi 4.580 ns
int10    global placement by timing with the pins        flow +0.051 ns; detours after routing 10 nets (31 in
         fixed (without -skip_io)                        int9). The placer buffered the reset and scan_en nets
                                                         before their trees were built: rst_axi_n -2.032 ns in
                                                         shift; one clk_pb hub at 0.853 ns of slew (48 pins)
int11    clk_pb hubs every 600 um (int9's placement)     clk_pb 4.386 ns; clk_core 4.602 ns and clk_axi
                                                         4.862 ns, from a hub target raised by an overshoot
int12    placement for routes alone (without -skip_io,   detours after routing: 1 net. Flow -0.936 ns: three
         not by timing); repeaters every 400 um on a     further ECO rounds on one SRAM read net beside a
         double-spacing rule; ECO rounds until no pin    south SRAM edge, routed at 1.9 mm for 140 um, each
         is over; hub target fixed before any pad;       round worse; 3 slew pins
         controller inputs within 0.06 ns left
int13    clk_axi hubs balanced too                       clock report 0 of 66 fail (clk_core 4.256, clk_pb
                                                         4.167, clk_axi 4.324 ns, pair 0.441 ns); flow +0.029
                                                         ns. Sign-off: 2 slew pins (0.833 ns) beside a north
                                                         SRAM edge; shift and capture -1.505 ns, rst_axi_n
                                                         into the settings handshake, whose 40 held registers
                                                         had spread over 1.4 mm
int14    soft blockages 12 um deep in front of the       2 slew pins after three ECO rounds; shift and capture
         SRAM pin edges                                  -2.614 ns (the same class)
int15    ECO slew repair with buffers of size 6 and up   ECO done after two rounds, electrical passes; shift
         (int14's route)                                 and capture -2.617 ns
int16    settings handshake in a 400 x 200 um box        ECO done after one round, flow +0.055 ns; shift and
                                                         capture -0.941 ns (the same class); clk_core 4.504 ns
                                                         in shift, from a hub padded 0.067 ns past its target
int17    a pad more than 0.025 ns past its hub's target  clk_core tap arrivals 3.610 to 3.746 ns at the tree
         comes out again                                 step (3.584 to 3.881 ns in int16); flow +0.041 ns; not
                                                         judged by sign-off
int18    setup repaired in capture after the tree        flow +0.048 ns, ECO done after two rounds, clock
         (0.3 ns margin), then hold in capture           report 0 of 66 fail. Sign-off: electrical passes;
                                                         shift and capture -0.212 ns (rst_pb_n into the seed
                                                         FIFO, 14 endpoints); shift hold at ff -0.029 ns
                                                         (status handshake, 11 endpoints)
int19    capture stage first (setup at 0.5 ns margin),   four ECO rounds left one pin over, 0.835 ns at a
         then shift hold                                 repeater of the clk_core reset tree, which the router
                                                         had led round a detour and which the ECO may not
                                                         touch; not judged by sign-off
int20    int19 with the reset-tree nets freed for the    flow -0.681 ns (TNS -110.7 ns) once the ECO's repair
         ECO's slew repair                               had changed the freed nets; not judged by sign-off
int21    int18 with the SRAM pin strips taken out after  the floorplan check passes again (int18 left three
         global placement                                SRAM drivers 17 um from their pins, against 15 um);
                                                         flow +0.023 ns, hold +0.143 ns at ff, one ECO round;
                                                         clock report 0 of 66 fail; early run passes.
                                                         Sign-off: electrical passes; shift and capture
                                                         -0.204 ns (rst_pb_n into the seed FIFO, 49
                                                         endpoints); shift hold -0.086 ns at ff (status
                                                         handshake, 20 endpoints)
=======  ==============================================  ======================================================

Run E, ``make signoff`` from a clean checkout of 2216e65 (int18's flow),
was stopped in its sign-off run once int18 was found to fail the
floorplan check; design, size, bench, structure, coverage, equiv,
antenna, mutants, grid, placement and macros had passed by then. Run F is
int21's flow from a clean checkout. The causes found on the way are
listed below.

* Repair split every long reset-tree net into buf_2 and buf_12 slew
  buffers in turn, about 0.25 ns for each 150 um: 10 ns across the die for
  the clk_axi reset in run D. With held buf_16 repeaters the clk_axi reset
  reaches the settings handshake 3.9 ns after its mux (int16).
* ``global_placement -skip_io`` turns off the placer's room for routes (and
  its timing weights). Global routing then used every track of the channel
  west of the SRAM rows, and the router led 31 nets round detours of up to
  1.8 mm. Each ECO round's new nets there detoured again; in run D a 70 um
  net of the second round was routed at 1.1 mm (1.9 ns of slew).
* Placed by timing, the placer buffers wide nets itself, so the reset
  trees were never built (int10). Placement for routes alone is kept.
* Small repair buffers on a detoured net break the slew limit again in the
  next round. With buffers of size 6 and up, and strips in front of the
  SRAM pin edges left to the SRAM drivers, the ECO ends with no pin over.
* The hub balance raised its target after each overshoot, and a late hub
  cannot be mended by the taps below it, while an early one can. The
  target is now fixed, and a pad that overshoots comes out.
* The flow repaired setup in func only. The reset pins' paths in shift and
  capture (the 8.928 ns bound from the pins) were seen by no repair; the
  capture stage now repairs them, but its 0.3 ns margin left 0.212 ns, and
  because it runs after the shift stage's hold repair it undid 0.029 ns of
  hold at the status handshake. int19 put capture first with 0.5 ns, and
  its ECO then left one held reset-tree net over the slew limit.

The repeaters' nets still draw repair's crosstalk warning: switching
neighbours could move 4 to 12 of them by 0.66 to 0.73 of the supply (int12
to int18; 13 nets at 0.69 in int9, before the double spacing). No check of
the project or of sign-off judges crosstalk, and this stays a weakness of
the reset trees.

6. Run F
********

Run F is ``make signoff`` from a clean checkout of commit 94e70c8 (int21's
flow: synthesis to GDS, then ``signoff run --record``, which wrote
runs/signoff.csv, and the project's own checks). Its flow figures equal
int21's to the last digit. Lines from its report are listed below.

::

    PASS  design, size, bench, structure, coverage, equiv, antenna, grid,
          crossings, macros, placement, parasitics, corners, power,
          exceptions, clocks, constrained, sdc, ir, gatesim, routing, rtl,
          goals
    PASS  electrical   28 of 28 items passed
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    PASS  lvs          11 of 11 items passed (466,458 instances, 136,712 nets)
    PASS  ir           vssd1 0.15% (2.68 mV), vccd1 0.07% (1.32 mV)
    PASS  power        267.2 mW at tt
    PASS  clocks       clock-pin slew at tt 138.73 ps, 0 of 13,575 over
    OPEN  slack        61 of 66 items passed: setup/shift/ss and
                       setup/capture/ss -0.204 ns (rst_pb_n to
                       u_seed_fifo.read_binary[0]/D, 49 endpoints);
                       hold/shift -0.086 ns at ff, -0.065 ns at tt, -0.010 ns
                       at ss (u_status_handshake.held_data[1] to
                       receive_data[1]); func setup +0.043 ns at ss, func
                       hold +0.124 ns at ff
    SIGNOFF OPEN rubythroat_bsc (not signed off): 27 passed; open: slack

The project's checks in the same run gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Clock report               0 of 66 figures fail
Scan shift                 pass, 8 chains, 13,535 flops, 3,840 shifts
Four-state                 pass, 7,312 checks of the control outputs
Clock controller           pass, 50 phases, 0 errors
+/-50 ppm, 100k symbols     pass at +50 and -50 ppm
Demodulator units          pass, carrier_loop included
demod-exact                pass
Flow gate                  pass, flow setup +0.023 ns at ss
Hand-off                   ``make handoff`` and ``make check-handoff`` pass on
                           run F's layout
=========================  ==========================================================

The table below gives run D and run F side by side at ss unless noted.

==============================  ================================  ================================
Figure                          Run D (37b7a77)                   Run F (94e70c8)
==============================  ================================  ================================
Setup, func                     -0.774 ns (equalizer net)         +0.043 ns
Setup, shift and capture        -5.535 ns (rst_axi_n tree)        -0.204 ns (rst_pb_n, seed FIFO)
Recovery, every mode            -2.401 ns (rst_axi_n tree)        +1.409 ns
Hold, shift                     met                               -0.086 ns at ff (status
                                                                  handshake)
Slew pins over, ss and tt       124 and 14                        0 and 0
Capacitance pins over           1                                 0
clk_pb insertion                4.593 ns                          4.136 ns
clk_core, clk_axi insertion     4.273, 4.360 ns                   4.359, 4.317 ns
clk_core/clk_axi pair           0.550 ns                          0.410 ns
Flow setup, final               -0.978 ns                         +0.023 ns
==============================  ================================  ================================

The two classes left each had two attempts (int18, and int19, which moved
both with one stage change but was not judged by sign-off), not three;
they are listed in ``signoff/pending`` with their figures and causes.

7. After run F
**************

Run F left two slack classes open, each after two attempts: setup in shift
and capture at ss (rst_pb_n into the seed FIFO) and hold in shift (the
status handshake). Both runs below start from the synthesized netlist of
run F (the RTL and synthesis did not change); their sign-off figures come
from ``signoff run --only slack,electrical`` on each layout, and their flow
figures from the flow's own extraction at ss.

Reading int21's routed design in shift and capture with the flow's own
extraction showed both classes there too: capture setup -0.162 ns (sign-off
-0.204 ns) and shift hold -0.089 ns at ff (sign-off -0.086 ns). The flow's
ECO ran in func alone, so after routing no repair saw either class. The
capture stage had left +0.300 ns of setup at worst on placement estimates,
and +0.780 ns on the path (to u_status_handshake.held_data[27]) that was
worst after routing at -0.162 ns; the route stage's and the func ECO's slew
repair had put two more small buffers on the rst_pb_n pin's net.

The worst path, read from sign-off's report of int22, is listed below in
short (ss, shift). The pin's net to its mux is a chain of seven slew
buffers, in adjacent pairs, over about 350 um; the tree then crosses the
die to a clk_pb leaf at x = 3,321 um, whose gate in the seed loader feeds
the seed FIFO's read side at x = 568 um.

::

    rst_pb_n (in)                                         0.079
    rst_pb_n_port260/X (buf_4, port buffer)               0.291
    load_slew3178 ... load_slew232283 (7 buffers)         1.495
    u_pb_reset.u_reset_mux.u_cell/X (mux2_8)              1.891
    _009322__fanout_01119/X (buf_8, tree leaf)            6.208
    _109085_/Y (nand2b_4), x = 3,338 um                   6.636
    4 inverters of size 16, 2.8 mm west                   8.137
    u_seed_fifo.read_gray[1]/D, x = 568 um                8.533
    required (8.928 ns bound less setup)                  8.478
    slack                                                -0.056

=======  ==============================================  ======================================================
Run      Change                                          Result
=======  ==============================================  ======================================================
int22    ECO rounds in capture then shift after the      capture round: 312 cells resized, flow capture setup
         func rounds, on the routed extraction of each   +0.044 ns; shift round: 160 resized, 35 buffers for
         mode: setup with 0.12 ns in hand, hold with     setup, 79 resized and 195 buffers for hold; flow func
         0.05 ns (int21's layout)                        setup +0.044 ns, hold +0.143 ns at ff. Sign-off:
                                                         electrical passes; hold passes in every mode; shift
                                                         and capture setup -0.056 ns (rst_pb_n to
                                                         u_seed_fifo.read_gray[1], 6 endpoints)
int23    int22, and the reset pins' nets (port buffer    placed WNS -0.20 ns (int21: -0.13 ns); ECO: two func
         to synchronizer and muxes) get buf_16           rounds (2 slew pins after the first), capture round
         repeaters at placement and are held with the    305 resized, shift round 60 resized and 201 hold
         trees                                           buffers; flow setup +0.054 ns, hold +0.136 ns at ff,
                                                         router and antenna 0. Sign-off: electrical passes and
                                                         every slack item passes: setup +0.130 ns (func and
                                                         capture), +0.610 ns in shift; hold +0.050 ns at ff in
                                                         shift, +0.125 ns in func and capture; floorplan check
                                                         and flow gate pass. Repair's crosstalk warning names
                                                         14 tree nets in the ECO (12 in int21)
=======  ==============================================  ======================================================

Before int22 the ECO's margin was tried at 0.05 ns for setup and hold alike
on int21's layout, and judged at the flow only: capture setup ended at
+0.045 ns there, against the 0.04 ns by which the flow read these paths
better than sign-off, so setup was given 0.12 ns. In int23 the pin reaches
the rst_pb_n mux input at 0.72 ns at sign-off (1.49 ns in int22), so the
reset paths of shift have +0.61 ns; the worst setup of capture is now a
path of the demodulator's front end, the same as in func.

The causes are listed below.

* The reset pins' nets were left to repair, which split each into slew
  buffers in every stage and never took one out. Built and held like the
  trees, each net has three repeaters, one for each load.
* The ECO repaired setup and hold in func alone. The reset pins' paths of
  shift and capture and the hold of the crossings on scan_clk were last
  repaired on placement estimates after the tree, and the later stages'
  buffers and resizing moved them by up to 0.94 ns (setup) and 0.24 ns
  (hold). The ECO now ends with a round in each test mode on the routed
  extraction.

8. Runs G and H
***************

Runs G and H are ``make signoff`` from two clean checkouts of commit
7a25c61 (int23's flow). Run G's checkout had no lock folder beside it, so
its lock check read N/A. While its sign-off command was in the DRC deck,
the kernel stopped it for want of memory (it held 12.9 GB, and run H's
layout ran beside it); every check before DRC and every project check of
run G passed. Run H ran from a checkout beside the lock, and its figures
equal run G's and int23's to the last digit. ``signoff run --record``
wrote runs/signoff.csv. Lines from run H's report are listed below.

::

    PASS  lock, design, size, bench, structure, coverage, equiv, crossings,
          mutants, antenna, grid, parasitics, macros, placement, corners,
          exceptions, constrained, sdc, power, ir, gatesim, routing, rtl,
          goals
    PASS  electrical   28 of 28 items passed
    PASS  slack        66 of 66 items passed
    PASS  clocks       27 of 27 items passed; clock-pin slew at tt 127.23 ps,
                       0 of 13,575 pins over
    PASS  ir           vssd1 0.149% (2.68 mV), vccd1 0.073% (1.32 mV)
    PASS  power        266.7 mW at tt
    PASS  lvs          11 of 11 items passed (465,468 instances, 136,050 nets)
    PASS  drc          3 of 3 items passed (236 KLayout rules)
    SIGNOFF PASS rubythroat_bsc: 29 passed; not applicable: frozen, rebuilt,
          levels, faults, record

The worst slack of each mode at sign-off is listed below.

=======  ==========================  ==========================  ==========================
Mode     Setup, ss (ns)              Hold, ff (ns)               Recovery, ss (ns)
=======  ==========================  ==========================  ==========================
func     +0.130 (front end)          +0.125 (pb_data port)       +1.167
shift    +0.610 (rst_pb_n, seed      +0.050 (scan_in[7] port)    +1.909
         FIFO)
capture  +0.130 (front end)          +0.125 (pb_data port)       +1.909
=======  ==========================  ==========================  ==========================

The project's checks in run H gave the results below.

=========================  ==========================================================
Check                      Result
=========================  ==========================================================
Clock report               0 of 66 figures fail
Scan shift                 pass, 8 chains, 13,535 flops, 3,840 shifts
Four-state                 pass, 7,312 checks of the control outputs
Clock controller           pass, 50 phases, 0 errors, at the nominal period and
                           +/-50 ppm
+/-50 ppm, 100k symbols     pass at +50 and -50 ppm
Demodulator units          pass, carrier_loop included
demod-exact                pass
Flow gate                  pass, flow setup +0.054 ns at ss
Hand-off                   ``make handoff`` and ``make check-handoff`` pass on
                           run H's layout
=========================  ==========================================================

The table below gives run F and run H side by side at ss unless noted.

==============================  ================================  ================================
Figure                          Run F (94e70c8)                   Run H (7a25c61)
==============================  ================================  ================================
Setup, func                     +0.043 ns                         +0.130 ns
Setup, shift and capture        -0.204 ns (rst_pb_n, seed FIFO)   +0.610 ns shift, +0.130 ns
                                                                  capture
Hold, shift                     -0.086 ns at ff                   +0.050 ns at ff
Hold, func and capture          +0.124 ns at ff                   +0.125 ns at ff
Recovery, every mode            +1.409 ns                         +1.167 ns
Clock-pin slew at tt            138.73 ps                         127.23 ps
clk_core/clk_axi pair           0.410 ns                          0.440 ns
Power at tt                     267.2 mW                          266.7 mW
Verdict                         SIGNOFF OPEN                      SIGNOFF PASS
==============================  ================================  ================================

DRC density and the SRAMs' insides were not checked by the deck, as its
notes say, and the SRAM timing and power figures rest on the kit's typical
view alone, so they are estimates. Repair's crosstalk warning on the reset
trees' repeater nets stays (14 nets at up to 0.70 of the supply in the ECO),
and no check judges it.
