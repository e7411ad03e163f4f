..
   ===========================================================================
   spares.rst  Spare cell groups of release 2.1
   ===========================================================================

Spare cells, release 2.1
########################

Release 2.1 is release 2.0's function, RTL and synthesized netlist, laid
out again with spare cell groups so that a fix after tape-out can be made
in metal and vias alone. The outline, pins, macro rows, modes, clocks,
chains by domain, locked limits and the power goal of at most 240.0 mW stay
as in release 2.0. The group, its connections and the recipe for a
metal-only change are in doc/integration.rst, section 9, and the placement
rules in doc/floorplan.rst, section 7.

1. The plan's figures
*********************

A group holds 17 cells: two sdfrtp_1, one sdlclkp_4, two each of nand2_2,
nor2_2 and inv_2, one each of and2_2, or2_2, mux2_2, xor2_2, a21oi_2,
o21ai_2 and buf_4, and its own conb_1. Its cells take 187.7 um2 in three
rows about 27 um wide. The plan's figures are listed below against the
release run's (section 6).

============================================  ==================  ===================
Figure                                        Plan                Run N
============================================  ==================  ===================
Groups                                        about 140           176
Spare cells                                   about 2,500         2,992
Spare flops                                   about 280           352
Spare cell area                               about 2% of cells   33,032 um2, 3.8% of
                                                                  the synthesized and
                                                                  2.7% of the final
                                                                  cell area
Core utilization added                        about 0.4 points    0.48 points
Spare flops of clk_axi, control region        at least 24         36
Spare flops of clk_core, control region       at least 24         34
Power of the spares                           about 2 mW          1.74 mW of their own
============================================  ==================  ===================

The bars of 150 um and 250 um over the whole row area that holds logic
need more groups than the plan's about 140: the channel is cut by the
trunk band, the macro rows hold logic only in pieces, and each group must
stand within reach of a leaf of its own domain's reset tree. The count is
the stage's outcome, not a target.

2. The stage
************

The stage runs after global placement and the reset trees, where each
region's domain and each reset leaf are known, and before the stitch, so
the spare flops join their domain's chains (doc/floorplan.rst, section 7).
Until release 2.0 the chains were stitched after a first, throwaway
placement, and placement proper started from it. A spare plan drawn on that
first placement did not hold: on trial T1 the placement proper moved cells
so far that 1,670 cells stood beyond 150 um of a group and 507 registers
beyond 250 um of a spare flop. Global placement, the port buffers, the
regions and the reset trees therefore moved ahead of the spare stage, and
the stitch follows it, on the placement that the layout keeps.

``scripts/spares.py plan`` reads a table of the placed design that the
router writes (``flow/spare_table.tcl``). Candidate sites lie on a 5 um
grid, clear of the keep-outs. It works in four steps.

1. Control region. Twelve groups of clk_axi and twelve of clk_core are
   spread over the region's registers of their domain.
2. Cells and row area. Every cell, and every point of a 10 um grid over
   the row area outside the macros and their gaps, must lie within 150 um
   of a group, at sites within reach of some domain's reset leaves (points
   beyond every such site, 702 in run N and no cell among them, are left
   to the check, which judges cells). Groups start on a lattice of Manhattan balls
   that tiles the plane, the rest follow in a sweep from west to east, and
   groups that cover nothing alone are dropped. Points stand for the cells
   that repair and the tree add later: on trial T2, planned on cells alone,
   28 repair buffers in the sparse east channel stood up to 289 um from a
   group.
3. Domains. Each domain in turn takes the group that covers most of its
   registers not yet within 240 um of one of its spare flops, and a new
   site where none does. The rest take the domain with most registers about
   them.
4. Fill, up to the count, where registers are furthest from a spare flop of
   their domain.

Every group of a domain stands within the reset-leaf bound, less 15 um, of
a leaf of that domain's reset tree. The bound is derived on each layout as
the distance from the block's farthest register, with a reset or without,
to the nearest leaf of its own domain's tree, so that a spare flop takes
its reset by a wire no longer than the longest that some register of the
block would need. Most registers of clk_pb and clk_core have no reset, and
their reset leaves stand where the reset registers are, so the bound is
large (852.4 um on run N's final layout).

The stage builds each group, packs its rows into free sites past the taps
(the tie cell with a free site on each side), joins the regions it stands
in, measures coverage (section 3), and fixes every cell. The tie nets and
every spare cell but the flops are held (dont_touch), so no repair sizes or
buffers them. The flops stay free for the stitch and the tree step, which
connect them like any register, and their sites stay fixed.

3. Coverage
***********

``scripts/spares.py coverage`` measures a table of a layout by unit and
domain: every standard cell to the nearest group's box, every register to
the nearest spare flop of its clock domain, and every spare flop to the
nearest leaf of its domain's reset tree. It fails beyond a bar, on a spare
flop whose clock is traced to another domain than its name's, on fewer than
24 spare flops of clk_axi or of clk_core in the control region, on a spare
that stands in the region without being its member, and, on the final
layout, on any spare cell that moved, changed or is no longer fixed since
the spare stage. Cells in a macro gap or between a macro and the core's edge
(port 1's ties, SRAM drivers and gates, and the repair buffers of their
nets), where no group may stand, are counted apart and held to no bar.

The stage runs it before it fixes the groups, and ``make spare-coverage``
runs it on the final layout. The figures of run N are listed below.

==========================================================  ===========  ===========
Measure (Manhattan, um)                                     Spare stage  Final
==========================================================  ===========  ===========
Cells to the nearest group's box, worst (bar 150)           139.5        139.8
Cells to the nearest group's box, mean                      75.4         74.7
Registers to a spare flop of their domain, worst (bar 250)  235.4        236.6
Spare flops to a leaf of their reset tree, worst            827.9        829.4
Reset-leaf bound                                            852.8        852.4
Cells held to no bar (gaps and outer strips)                278          392
Spare cells moved, resized or unfixed since the stage       n/a          0
==========================================================  ===========  ===========

At the spare stage 90 cells still lay over a macro, where legalization
then moved them, and were held to no bar there. By domain on the final
layout, the spare flops lie 216.9 um (clk_pb), 218.4 um (clk_core) and
104.9 um (clk_axi) from their nearest reset leaf on average. The cells held to no bar are port 1's tie cells (78), the SRAM
drivers and their nets' repair buffers, the SRAM clock gates (15) and six
registers that placement put in the macro gaps; the worst stands 513.2 um
from a group. The full report, by unit and domain, is
``build/flow/reports/spare_coverage.txt`` of each build.

3.1 The check seen to fail
==========================

On run N's final layout, the check with the 38 groups of the control
region left out of the table (``make spare-coverage
SPARE_DROP_BOX=0,0,305.06,1351.4``) failed, as it must:

.. code-block:: text

   damage: 38 groups in (0 0) (305.06 1351.4) left out of the table
   FAIL  0 clk_axi spare flops in the control region
   FAIL  0 clk_core spare flops in the control region
   FAIL  1712 cells beyond 150 um of a group, worst load_slew4185 at 770.8 um
   FAIL  358 registers beyond 250 um of a spare flop of their domain
   spare coverage: FAIL

The same check on the undamaged table passed (section 3). On the trials it
failed of itself on T2, T3 and T4 (section 5) and in the spare stage of T4's
first try.

4. Clocks of the spare flops
****************************

The spare flops hang on their domain's clock root, so the tree step gives
them cluster leaves like any register, and the group's gate stays a spare
with its inputs tied (review case S1). ``make spare-clocks`` reports the
clock arrival at every spare flop in each mode, and fails on any flop
without one. The arrivals on trial T5, before any sign-off run, and in run
N were as listed below (late arrival at ss).

==============  ========  =====  ==============  ==============  ==============
Layout          Domain    Flops  func (ns)       shift (ns)      capture (ns)
==============  ========  =====  ==============  ==============  ==============
T5              clk_pb    166    3.582 to 3.979  3.589 to 3.985  3.582 to 3.979
T5              clk_core  164    3.918 to 4.375  3.913 to 4.370  3.918 to 4.375
T5              clk_axi   38     3.998 to 4.240  4.018 to 4.260  4.018 to 4.260
Run N           clk_pb    162    3.503 to 4.071  3.492 to 4.059  3.503 to 4.071
Run N           clk_core  144    3.951 to 4.250  3.932 to 4.230  3.951 to 4.250
Run N           clk_axi   46     4.004 to 4.179  4.026 to 4.201  4.026 to 4.201
==============  ========  =====  ==============  ==============  ==============

In shift every spare flop is clocked by scan_clk, and in capture the clk_axi
ones too, as the registers of their domains are. On T5 the clock report
passed all 66 figures with the spares as sinks (clk_core insertion 4.375 ns
at ss against 4.5 ns), and in run N as well (section 6). T1, on the older
stage order, clocked all 362 of its spare flops in the three modes too.

5. Trials
*********

The trials below led to the stage as committed. Each ran the flow to the
final layout at four layout threads.

==========  =====================================================  ======  ===================================================
Trial       Change                                                 Groups  Result on the final layout
==========  =====================================================  ======  ===================================================
T1          plan on the stitch's throwaway placement, cells only   181     at placement 1,670 cells beyond 150 um and 507
                                                                           registers beyond 250 um; every spare flop clocked
                                                                           in all three modes
T2          stages reordered (3_gp, 3_spares, 3_stitch),           161     28 cells beyond 150 um, worst 288.8 um: repair
            cells only                                                     buffers in the sparse east channel
T3          channel area points                                    168     4 cells beyond 150 um, worst 257.4 um, at the top
                                                                           of the logic beside bank B
T4          row area within 200 um of a cell, on a 10 um grid;     170     4 cells beyond 150 um, worst 195.9 um, same place
            sites within reach of a reset leaf
T5          the whole row area                                     184     cells and registers within the bars (worst 140.1
                                                                           and 240.2 um), one clk_core spare flop 952.1 um
                                                                           from a leaf against a bound of 948.6 um
==========  =====================================================  ======  ===================================================

On T4 the first try put a group in the strip east of the last macros,
1.09 times the bound from any leaf, and the spare stage stopped, so sites
beyond reach of every domain's leaves were taken out of the cell step.
After T5 the margin between a site's reach and the bound went from 15 um to
40 um, because the bound moved by 3.6 um between the spare stage and the
final layout. The sign-off command's logic and timing checks ran on T1
with the spares in: structure, equiv, rtl, crossings, electrical, clocks
and constrained passed with no setting for the spares. Slack failed on
hold in shift at tt and ff (-0.027 ns, scan_in[7] to the first flop of
chain 7), on T1's older stage order, where the scan inputs were buffered
after the stitch.

6. Runs M and N
***************

Run M was ``make signoff`` from a clean checkout of 236593c placed beside
the lock. The sign-off command failed three checks; it was stopped after
DRC and the goals, before faults, once the causes were known, and every
other check that had run passed.

- routing and drc: 26 mcon cut-spacing findings (ct.2 in the deck), every
  one on a group's LO net at the pins of xor2_2, whose two inputs stand
  close together. The router's own check had passed them. The xor's B input now takes the group's HI net
  (660a584).
- gatesim: the final netlist failed the reset_pb run from every start
  (``wk_ready low at edge 32871 after the clk_core reset``, eight cycles).
  The testbench raises scan_en at a clk_core rising edge, before test_mode,
  so every clk_core chain shifts once on entering test mode. The register
  behind wk_ready (u_correlator_wk.in_ready) took its chain neighbour's
  value, which in run M was a spare flop's 0, until the first capture pulse
  restored it. In release 2.0 its neighbour was the correlator's ready_0,
  which is high too, so the same shift passed unseen. The register now
  stays out of the chains (3de66e8), since the interface holds wk_ready
  high whenever clk_core is out of reset. The shift itself still moves
  every other clk_core chain register once on entering test mode, and the
  bench's other checks passed with it in runs L and M. The integration
  notes ask the tester to raise test_mode before scan_en.

Run N was ``make signoff`` from a clean checkout of 3de66e8 placed beside
the lock. Its first invocation built the layout and was ended early in the
sign-off command, when the machine's disk had filled with other builds and
the shell that started it was restarted. ``make signoff`` was started again
in the same checkout; it reused the layout stages, whose inputs had not
changed, and ran the sign-off command and the project checks in full.

The sign-off command with ``--record`` ended in SIGNOFF PASS, 30 checks
passed, and frozen, rebuilt, levels and record had nothing to judge. The
main figures are listed below against release 2.0's run L.

==========================================  ==============  ==============
Figure                                      Run L (2.0)     Run N (2.1)
==========================================  ==============  ==============
Setup at ss, func and capture               +0.411 ns       +0.409 ns
Setup at ss, shift                          +0.987 ns       +1.811 ns
Hold at ff, every mode                      +0.141 ns       +0.140 ns
Recovery at ss, func                        +2.175 ns       +2.030 ns
Clock-pin slew at tt                        113.68 ps       122.70 ps
Static IR drop, vssd1 and vccd1             0.12%, 0.06%    0.12%, 0.06%
Power at tt, func                           218.3 mW        224.5 mW
Clock network                               36.1 mW         37.8 mW
Registers                                   39.2 mW         41.0 mW
Logic                                       58.1 mW         60.8 mW
SRAMs                                       84.9 mW         84.9 mW
Standard-cell area                                          1.206 mm2
Cells, placed                                               118,483
==========================================  ==============  ==============

DRC (3 of 3, after 3,715 s), LVS (447,242 instances), routing, antenna,
gatesim, equiv and rtl with the spares in, structure with no [[allow]]
entry for a spare, faults (6 of 6), mutants (30 of 30, 19 of 20) and the
goals (power 224.5 of at most 240.0 mW) passed.

The project checks of ``make signoff`` gave: the clock report 0 of 66
figures failed (clk_core insertion 4.279 ns at ss, worst skew in a domain
0.567 ns in clk_pb, clk_core to clk_axi 0.348 ns); spare coverage passed
(section 3); every one of the 352 spare flops was clocked in each mode
(section 4); scan shift through the eight chains, 13,970 flops, 0 errors;
four-state 7,312 checks; the clock controllers over 50 phases, 0 errors;
the +/-50 ppm runs passed; unit 39 of 40 runs, with demod_exact256 the
listed miss; rtl-equiv 3 of 7 proved with four listed misses, and
rtl-equiv-models 0 of 4 proved, every one undecided and listed; demod-exact and the flow gate passed.
The target itself failed, as it does while the listed misses stand.

``runs/power/release_2_1.txt`` is the power analysis of run N
(``make power-analysis``). The spare cells' own power is 1.74 mW, all of it
the spare flops' clock pins (0.78% of the total), and the 173 cluster
leaves that clock spare flops take 1.83 mW in all, shared with the
registers on them.

``make handoff`` wrote 25 files, the spare map among them. ``make
check-handoff`` first failed on the map alone: the map gave each cell's
database origin, which for a cell flipped about x is its upper left corner,
and the check compared it with the DEF's lower left corner. 0765789 writes
and checks the map with ``flow/spare_map.py`` in DEF's terms; the layout
stages read neither file, so the layout stands. On the same build, ``make
handoff`` and ``make check-handoff`` at 0765789 then passed, map included,
and the check failed on a copy with one spare cell moved a site
(``flow/handoff_damage.py --kind moved-spare``). ``scripts/spares.py``
keeps its own map and check commands, which the hand-off no longer uses;
they go with the next change of the spare stage, whose input the script
is. ``signoff run --release`` on the same build ended in SIGNOFF PASS, 31 checks passed, record 16 of 16.

The layout picture with the groups marked by domain is ``doc/spares.png``
(``make spare-picture``, ``flow/spare_picture.py``). It is now drawn from
the final DEF of release 2.3's run P (``runs/missed_word.rst``), where the
same stage placed 193 groups.

.. image:: ../doc/spares.png
   :width: 900

7. Left open
************

- The count is 176 groups against the plan's about 140, and the spare
  cells take 3.8% of the synthesized cell area against about 2% (section 1).
- The spares' own power is 1.74 mW, as planned, but the block rose by
  6.25 mW over release 2.0 (section 6). The rest lies in the clock network,
  registers and logic that the new stage order and the 352 extra sinks
  placed and built differently, and is not split further.
- The reset-leaf bound is large (852.4 um), because most registers have
  no reset and the reset leaves stand only where the reset registers are.
  A spare flop used with a reset may need a reset wire that long, which
  the recipe's change must time.
- The testbench's entry into test mode shifts every clk_core chain once
  (section 6). Only the register behind wk_ready is kept out of it; the
  integration notes ask the tester to raise test_mode first.
- Cells in the macro gaps and between a macro and the core's edge (392 on
  the final layout) are held to no coverage bar, since no group may stand
  there.
- The plan is drawn on the placement before legalization and repair, and
  the bars hold on the final layout with 10.2 um (cells) and 13.4 um
  (registers) to spare; a change of the flow that moves cells further could
  break them, and the check would then fail.
- No spare has yet been used by a metal-only change, so the recipe of the
  integration notes is unexercised.
