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
