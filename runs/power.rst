..
   ===========================================================================
   power.rst  Power analysis and recovery of release 2.0
   ===========================================================================

Power analysis and recovery, release 2.0
########################################

Release 2.0 implements release 1.2's function at lower power. The goal is
sign-off's ``power_mw`` (tt, func, the bench's workload run over its whole
length at the signed-off period) at most 240.0 mW, 10% below release
1.2's 267.7 mW (run J), with every other limit still met. It stands as a
goal in ``signoff/rubythroat_bsc.toml``, since the locked limits do not
hold it: 267.7 x 0.9 = 240.9 mW, rounded down to 240.0 mW, so that 27.7
mW must be recovered.

1. Run P1, the starting point
*****************************

Run P1 is the sign-off command's power check alone (``--only power``) on
release 1.2's layout, rebuilt by ``make signoff-eco`` at e550d17 with
every figure equal to run J. It gave 267.68 mW, as run J did.
``scripts/power_analysis.py`` reads the run folder (each instance's power,
the workload's activity on every pin and the netlist) and wrote
``runs/power/release_1_2.txt``, from which the tables below are taken.

2. Power by group
*****************

The split below is sign-off's. Counted per instance, with the clock
network traced from the clock ports through buffers, gates and muxes to
the register and macro pins, the script gives the same figures to 0.01
mW.

==============  =========  ======================================================
Group           mW (P1)    Made of
==============  =========  ======================================================
Clock network   50.19      2,412 sdlclkp_4 gates (21.1), 298 clkbuf_16 (17.8), leaves
Registers       42.22      13,648 flops; 3,175 on ungated clocks take 16.4
Logic           64.87      5,989 fa_1 (5.9), inverters and buffers (about 20), gates
SRAMs           110.40     79.0 fixed (8 and 5 mW a macro), 31.4 the kit's view
Total           267.68
==============  =========  ======================================================

Of the SRAMs' 31.4 mW, 31.2 mW is internal power that the kit's view
charges on every edge of clk0, whatever csb0 is (3.09 mW a 512x32 macro,
2.15 mW a 256x32 macro). The view is typical-only, so this part is an
estimate.

3. Power by unit
****************

Each cell with a hierarchical name counts to its unit. Cells that
synthesis left without one count to the units of the first named cells
that they drive, split evenly. The fixed per-macro figures are left out,
and so are units under 0.05 mW (0.22 mW in all).

======================================  =========  =====  =====  =====
Unit                                    Registers  Logic  SRAMs  Total
======================================  =========  =====  =====  =====
Equalizer                               16.69      37.85  0.00   54.53
Clock network                                                    50.19
Front end                               8.94       13.89  0.00   22.83
Alignment buffer, protection            1.61       1.53   12.46  15.60
Alignment buffer, working               1.55       1.29   12.46  15.30
Shadow manager                          2.08       0.08   6.47   8.63
Carrier recovery                        2.89       4.22   0.00   7.11
Frame selector                          2.27       0.98   0.00   3.25
Correlators (two)                       2.88       1.26   0.00   4.13
Output ports' buffers                   0.00       2.11   0.00   2.11
Other units                             3.16       1.62   0.00   4.78
======================================  =========  =====  =====  =====

4. Clock gates
**************

The design has 121 gates in its RTL, 2,273 copies that the clock tree
step makes, so that every register lies within 120 um of its driver, and
18 copies that ECO 1 made. All
2,412 take 21.1 mW, against 25.8 mW in the 10,473 registers behind them.
A gate or copy drives 4.3 registers on average, and 938 drive fewer than
four.
Each gate costs about 8.8 uW whatever its enable does, since its clock pin
toggles every cycle.

The enable duties fall into four classes. None is high all the time.

====================================================  ======  ==========================================
Gates                                                 Duty    Cause
====================================================  ======  ==========================================
Front end, first evaluator and AGC stages             0.947   one sample per cycle while pb_valid is high
Equalizer, carrier loop, slicers, correlators         0.47    one protection symbol every two cycles
Elastic buffer entries, status handshake              0.12    one entry of four per sample
FIFOs, skid, seed buffer, second evaluator            0.000   idle on this workload
====================================================  ======  ==========================================

The front end's gates follow pb_valid (duty 0.946), which is their load
condition, so none is found high without cause.

5. Registers on ungated clocks
******************************

The 3,175 registers on ungated clocks take 16.4 mW. The load duty of a
group is the share of its clock cycles in which its busiest bit changed.
Most of these groups load every cycle in the RTL (pipeline stages of the
front end and the settings copies), so they have no load condition to
gate. The groups below have one, with a load duty near zero.

================================================  ====  =====  =========  ============================
Group                                             Bits  mW     Load duty  Load condition in the RTL
================================================  ====  =====  =========  ============================
Shadow manager, seed queue                        136   0.719  0.0005     push to the entry, or pop
Seed loader, word                                 34    0.152  0.0002     seed_valid and not seed_read
Seed loader, loop words                           96    0.428  0.0002     take_loop
Seed loader, AGC gain word                        16    0.071  0.0001     take_last
Alignment buffers, held word and address (two)    86    0.384  0.0008     hold_write
SRAM read-data registers (eleven)                 352   1.72   0.22       every cycle; see measure 1
================================================  ====  =====  =========  ============================

The read-data registers change in up to 22% of cycles because the kit's
model drives dout0 unknown after every clock edge. They load every cycle
in the RTL; the plan loads them only after a read (measure 1).

6. SRAM access
**************

Each macro's access duty is the share of the run with csb0 low.

===================================  ======  =====  ========
Macros                               Access  Write  View mW
===================================  ======  =====  ========
Protection alignment, four 512x32    0.229   0.118  3.115
Working alignment, four 512x32       0.233   0.117  3.116
Bank A, bank B, loop state, 256x32   0.001   0.001  2.158
===================================  ======  =====  ========

The alignment macros are interleaved on the address's low two bits, and
each branch writes one word and reads one word every two cycles, so each
macro is accessed in about one cycle of four. The shadow macros are
accessed only while a snapshot is stored or a seed is read.

7. Measures and estimates
*************************

Each estimate comes from the figures above, at 8.8 uW a gate or gate copy
on the clock tree.

=====================================  ==========================================================  ========
Measure                                Estimate                                                    mW
=====================================  ==========================================================  ========
1a. SRAM clock gates                   8 x 3.115 x 0.77 + 3 x 2.158 x 0.999, less 11 gates          25.5
1b. Read-data registers on a gate      1.72 x 0.9, less 11 gates and about 33 copies               1.2
2. Register groups behind gates        1.75 (table of section 5), less about 40 gates and copies    1.4
3. Clock network                       gate copies cut from 2,273 to about 1,400 at 8.8 uW          5 to 7
4. Operand isolation                   none (see below)                                            0
5. Layout recovery stage               downsizing off the critical paths                           1 to 3
=====================================  ==========================================================  ========

Measures 1a, 1b and 2 come to 28.1 mW against the 27.7 mW needed, with
no margin for the cost of the new gates' enable wiring or for the
estimate of the kit's SRAM view. Measure 3 covers the rest: the clock tree
step splits a gate's registers by halving until each part has at most
ten sinks, spans at most 120 um and carries at most 0.030 pF, and halving
a spread group leaves many parts of one to three registers. Measure 5
adds what the recovery stage finds.

Measure 4 is not applied. The equalizer holds 54.5 mW and its product
stage switches once more per symbol after the accumulators load, but it
holds the worst setup path (review case P1), and isolation there would
put logic on that path. The other arithmetic units (front end 22.8 mW,
carrier recovery 7.1 mW) load their results on every cycle that they
switch, at the duties of section 4.

8. Run P2, the RTL measures
***************************

Run P2 is the sign-off command's power, slack, electrical and clocks
checks (``--only``) on a layout of the changed RTL built from synthesis
at e83fd46's settings, at four layout threads. It passed all four: slack
66 of 66 (setup +0.447 ns, hold +0.131 ns), electrical 28 of 28 and
clocks 27 of 27, and gave 230.57 mW. ``make clock-report`` on the same
layout failed none of its 66 figures (clk_core insertion 4.229 ns at ss
in shift, against 4.404 ns in run J).

=============  ==========  ==========  ========
Group          P1, mW      P2, mW      Change
=============  ==========  ==========  ========
Clock network  50.19       46.76       -3.43
Registers      42.22       39.23       -2.99
Logic          64.87       59.65       -5.22
SRAMs          110.40      84.93       -25.47
Total          267.68      230.57      -37.11
=============  ==========  ==========  ========

The saving of each measure is counted below from the instances that it
changed, with its new gates and their copies.

=====================================  =========  ========  ===============================================
Measure                                Estimate   Measured  Instances
=====================================  =========  ========  ===============================================
1a. SRAM clock gates                   25.5       25.51     views 31.40 to 5.93; 11 gates +0.06; 11 leaf buffers -0.10
1b. Read-data registers on a gate      1.2        1.16      352 flops 1.715 to 0.183; 11 read_done +0.06; 11 gates, 57 copies +0.31
2. Register groups behind gates        1.4        1.51      372 flops 1.773 to 0.029; 9 gates, 66 copies +0.23
Measures 1 and 2                       28.1       28.18
=====================================  =========  ========  ===============================================

The other 8.9 mW of the change come with the new layout rather than from
a measure. Release 1.2 kept release 1.1's repaired layout with ECO 1 on
it, and P2 is built anew from synthesis: the logic of the equalizer and
the front end reads 6.0 mW lower (34.54 and 11.20 mW, against 37.85 and
13.89), and the alignment buffers' read-data multiplexers 0.9 mW lower,
since the read-data registers no longer pass on the unknowns that the
kit's SRAM model drives after every clock edge. No part of this is
claimed for a measure.

Run K was ``make signoff`` from a clean checkout of e83fd46, whose layout
equals run P2's. Its sign-off run with ``--record`` ended in SIGNOFF PASS
(30 checks passed), but its make was stopped before the project checks
when measure 3 was adopted, so it is kept only as a record, and the
figures that it recorded in its own checkout were not committed.

Measures 3 and 5 were then tried on their own layouts (section 10).

9. Checks of the change
***********************

The changed RTL was checked against release 1.2's RTL (the fold of ECO 1)
as listed below.

==============================  ==================================================================
Check                           Result
==============================  ==================================================================
``make rtl-equiv``              seed_loader proved; align_buffer and shadow_manager proved with
                                their SRAM wrappers kept as boxes; the SRAM wrappers, and the two
                                units with them, not equivalent at the macro's clk0 pin (listed)
``make unit``                   40 runs, all pass but the listed demod_exact256
Unit runs on damaged RTL        each new enable stuck off, or with a rare term dropped, fails at
                                least one run: the SRAM, alignment buffer, seed loader and shadow
                                manager benches
Faults of the sign-off command  4 new faults, each caught by the bench (``--only faults``)
Placed timing at ss             func +0.661 ns, capture +0.661 ns, shift +1.919 ns (see below)
==============================  ==================================================================

The checker compares a macro at its pins, so the gate in front of clk0 is
a difference there, also with the clock gates read as enables and clk0
among the box controls. The wrapper's change therefore rests on
simulation: its own unit runs (reads against a reference memory, clk0
pulsing exactly on access edges, read data held between reads, and with
scan_en high every edge passed), the runs of the units around it, the
locked bench and the faults. A formal proof of it is open.

One weakness was found by the new checks in an existing bench: the
shadow manager bench compared seed words with ``!=``, so words that were
all unknown passed. It now uses ``!==``. The frame selector bench has the
same form of compare at one place, which was not examined. The seed
loader's ``~seed_read`` term in the word enable saves power only: a copy
without it still passes every run and is proved equal to release 1.2.

The worst placed setup paths at ss (placement estimate, ideal clocks)
are those of release 1.2, none through a changed module: the carrier
loop's rotation (cosine to rotate_low_i, +0.66 ns) and the equalizer's
product stage (accumulator_i to middle_i, +0.66 ns).

10. Measures 3 and 5
********************

10.1 Clock network
==================

The clock tree step had split the registers of each gate by halving their
bounding box until every part met the cluster limits (10 sinks, 120 um,
30 fF), and each part costs a copy of the gate. Halving a spread group
left many parts of one to three registers: in run P2, 2,395 copies and
616 cluster buffers, fed by 351 taps. The step now grows each cluster
from the westmost free sink, taking the free sink that widens its box
least while the limits hold, and counts each sink's own clock-pin
capacitance (2.42 fF for a flop with reset against the 1.7 fF counted for
every pin before), since clusters of reset flops filled by the flat count
gave the worst leaves. Each SRAM's clock gate is placed where its leaf
buffer stood, 8 um west of the pin, and is not copied.

Run P3 is the same four checks as run P2 (``--only power,slack,electrical,
clocks``) on a layout of commit e83fd46 with this change, built from the
same placement. ``make clock-report`` on that layout failed none of its
66 figures.

================================  =========  =========
Figure                            P2         P3
================================  =========  =========
Gate copies                       2,395      1,681
Cluster buffers                   616        408
Taps                              351        216
Clock network power, mW           46.76      36.06
Total power, mW                   230.57     218.25
Setup at ss, func and capture     +0.447 ns  +0.411 ns
Setup at ss, shift                +0.988 ns  +0.987 ns
Hold at ff                        +0.131 ns  +0.141 ns
Clock-pin slew at tt              130.63 ps  113.68 ps
clk_core insertion at ss, shift   4.229 ns   4.143 ns
================================  =========  =========

Of the 12.32 mW saved, 10.70 mW is in the clock network: the gate copies
5.03 mW, the taps 4.31 mW, the cluster buffers 1.30 mW and the trunks
and hubs 0.11 mW. The estimate of section 7 (5 to 7 mW for the copies)
left out the taps that the fewer drivers need. The other 1.6 mW is in
logic that the new clock tree's placement moved, and is not claimed.

10.2 Layout recovery
====================

The figures of this section come from an uncommitted trial: the stage's
scripts were not committed and are no longer at hand, so nothing in the
repository can rebuild them, and they stand only as a trial's record.

A recovery stage after the routed timing ECO was written and tried on
release 1.2's routed layout (the fourth ECO 1 trial, equal to run J). The
router's own power recovery (``repair_timing -recover_power``) resized
no cell on this layout at setup margins of 0 to 0.15 ns, and resized
cells only when the clocks were relaxed to 12 ns. The trial stage
therefore stepped each cell down one size at a time and kept a step only
where every path through the cell and through the cells driving its
inputs kept 0.25 ns of setup slack at ss in func, and every load stayed
within 0.5 ns of slew. Of six trials of margin and slew bound, the kept
one downsized 8,319 cells and rerouted 19,225 nets, with no router or
antenna violation and no pin over a limit.

The sign-off command's power check gave 266.55 mW against 267.68 mW on
the same layout, 1.13 mW less: logic 64.87 to 63.75 mW. Slack (66 of 66)
and electrical (28 of 28) passed, but setup in shift fell from +0.566 to
+0.390 ns and in func from +0.107 to +0.081 ns. Logic power is mostly the
switching of wires and pins, which a smaller cell does not change. The
stage is not part of release 2.0: its 1.1 mW would have cost a stage of
its own, 19,000 rerouted nets and 0.18 ns of shift setup, where measure 3
already brings the block 21.7 mW under the goal.

11. Run L, the release run
**************************

Run L is ``make signoff`` from a clean checkout of commit 380764c, placed
beside the lock: the whole build from synthesis, the sign-off command
with ``--record`` and the project's checks, then ``make handoff``, ``make
check-handoff`` and ``signoff run --release`` on the same build. Its
layout is the layout of run P3 (the final DEF files are equal), so the
figures of P3 hold for it. The analysis of its power check is in
``runs/power/release_2_0.txt``.

The power by unit before and after is listed below, with the fixed
per-macro figures left out as in section 3.

======================================  ==========  ==========
Unit                                    P1, mW      L, mW
======================================  ==========  ==========
Equalizer                               54.53       50.07
Clock network                           50.19       36.06
Front end                               22.83       20.17
Alignment buffer, protection            15.60       4.89
Alignment buffer, working               15.30       4.62
Shadow manager                          8.63        1.06
Carrier recovery                        7.11        7.90
Frame selector                          3.25        3.73
Correlators (two)                       4.13        5.11
Output ports' buffers                   2.11        1.68
Other units                             4.78        3.83
======================================  ==========  ==========

The alignment buffers and the shadow manager fall with their macros'
clocks. The equalizer and front end fall by 7.1 mW in all and carrier
recovery, the frame selector and the correlators rise by 2.2 mW, with
the new layout's cells and wires; no measure changed their RTL.

The verdicts of run L are listed below.

=======================================  ==================================================================
Step                                     Result
=======================================  ==================================================================
``signoff run --record``                 SIGNOFF PASS, 30 passed: slack 66 of 66 (setup +0.411 ns, hold
                                         +0.141 ns), electrical 28 of 28, clocks 27 of 27 (113.68 ps),
                                         power 218.25 mW, goals 3 of 3, DRC 3 of 3, LVS 11 of 11, faults
                                         6 of 6, coverage 97.4% and 96.5%, mutants 30 of 30 and 19 of 20
``make clock-report``                    0 of 66 figures fail; clk_core insertion 4.143 ns at ss in shift
``make scan-shift``                      8 chains, 13,619 flops, 0 errors
``make four-state``                      7,312 checks pass
``make clock-controller-sim``            0 errors in all six runs
``make ppm-long``                        both runs pass over 100,000 symbols
``make unit``                            39 of 40 pass; demod_exact256 fails, listed
``make rtl-equiv``                       3 of 7 proved; the SRAM wrappers and the two units with them
                                         fail, listed
``make demod-exact``                     pass
Flow gate                                pass; SRAM input slew 0.134 ns worst
``make handoff``                         24 files
``make check-handoff``                   every check passes
``make pair-slack``                      hold 0.178 ns at ff, clk_core to clk_axi, the least
``signoff run --release``                SIGNOFF PASS, 31 passed, record 16 of 16
=======================================  ==================================================================

``make signoff`` therefore ended non-zero, on the listed misses alone.
