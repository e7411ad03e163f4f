..
   ===========================================================================
   eco1.rst  Trials of ECO 1 on the routed release
   ===========================================================================

ECO 1, Selection Margin, First Trial
####################################

1. Change and start
*******************

ECO 1 adds SELECT_MARGIN (offset 0x048) to release 1.1. The selector then
changes branch only when the other branch's sum over the last paired frame
is lower by more than the margin (specification, section 7.5). Release
1.1's RTL, constraints and layout scripts stay as they are. The RTL, model
and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, which ``make eco1-src`` applies to a copy under
``build/eco1/src``. The layout change is ``flow/eco1.tcl`` on release 1.1's
routed database, ``build/flow/6_final.odb``, which make builds from this
checkout. The figures below come from one run of the commands below on
the tree of the commit that adds this record, on a build of the release
whose layout is the one that sign-off run I judged::

    make eco1-logic eco1 eco1-timing eco1-chains LAYOUT_THREADS=4
    make eco1-equiv
    make clock-report CLOCK_STAGE=7_eco1 LAYOUT_THREADS=4

Each stage is kept as ``7_eco1_1_edit.odb``, ``7_eco1_2_place.odb``,
``7_eco1_3_route.odb`` and ``7_eco1.odb``, with ``7_eco1.def``,
``7_eco1.v``, both SPEF files and ``7_eco1_scan_chains.txt``.

1.1 Patched RTL
===============

The patched RTL was synthesized and placed on its own (``make eco1-synth
eco1-place eco1-place-timing``) to judge the compare stage (review case
E5) before the ECO. Synthesis gave 89,437 cells against 89,279 and 73 new
registers: 16 in clk_axi (SELECT_MARGIN) and 57 in clk_core (16 in the
transfer, 16 in the selector's copy, 25 in the running difference). The
placed timing at ss in func mode, with ideal clocks and the placement
estimate, is listed below against the release's placement.

===========================  ==========  ==========
Registers                    Release     Patched
===========================  ==========  ==========
Whole design, worst setup    +0.466      +0.525
pb_sum_lower                 +2.826      +2.093
wk_sum_lower                 +2.951      +2.072
sum_difference               none        +0.771
sum_wk                       +1.808      +1.139
sum_pb                       +1.672      +0.734
select_margin_q              none        +6.536
===========================  ==========  ==========

The compares keep about 2 ns, so the running difference serves. Its own
adder is the new stage's worst path, at +0.771 ns.

1.2 Bench and unit runs
=======================

On the patched copy all 12 bench runs pass (``make eco1-bench``) and 32 of
the 33 unit runs (``make eco1-unit``). The one miss is demod_exact256, the
listed miss of release 1.1, whose demodulator the patch does not touch.
The only changes to released checks are the two that wrote 0x048 and
expected zero: the reset_axi run of the bench and the register-file unit
bench. The new checks follow the released part of the fade and reset_axi
runs, because the bench already has the twelve runs that sign-off allows.
With the comparison changed from ``>`` to ``>=``, or the margin left out,
the fade run fails at frame 15, the case of a difference of exactly the
margin.

1.3 Equivalence
===============

``make eco1-equiv`` proved the ECO's final netlist, ``7_eco1.v``, equal
to the patched RTL, with scan_en held at 0 and the scan outputs left out,
as for the release.

2. Nets of the release
**********************

Every input of the patch is a net found by instance and pin name. The
registers keep their RTL names in the netlist, so most inputs are the Q
nets of registers, as listed below.

=========================  ====================================================
Patch input                Net of the release
=========================  ====================================================
write_ready                Q of u_axi_regs.write_ready
write_address[9:0]         Q of u_axi_regs.aw_address_in[9:0]
write_data[15:0]           Q of u_axi_regs.w_data_in[15:0]
write_strobe[1:0]          Q of u_axi_regs.w_strobe_in[1:0]
read_address[9:0]          Q of u_axi_regs.ar_address_in[9:0]
read_data_old[15:0]        D of u_axi_regs.s_axi_rdata[15:0], the read mux
settings_enable_old        output of the settings gate's enable source
wk_read_valid              Q of u_core_domain.u_buffer_wk.read_valid
pb_read_valid              Q of u_core_domain.u_buffer_pb.read_valid
wk_read_word[7:0]          Q of u_core_domain.u_buffer_wk.read_word[7:0]
pb_read_word[7:0]          Q of u_core_domain.u_buffer_pb.read_word[7:0]
=========================  ====================================================

The read valid flags are registers of the alignment buffers, not logic.
The enable source was found by walking back from the GATE pin of
u_axi_regs.u_settings_gate through buffers and inverters to the first
other cell, a nand4b (_125005_) whose inputs are the reset and the decoded
writes. Its net _044487_ reaches the gate and its 21 copies through pairs
of inverters and buffers. Its one load moves to the new enable, and
the script checks that every gate enable behind it is reached through an
even number of inverters. The pb_sum_lower and wk_sum_lower D pins move to
the new compares, and the 52 cells of the old compares, left without loads,
are removed (``reports/7_eco1_removed.txt``).

3. Patch logic
**************

The patch holds 327 cells and 1,891.8 um2, and its worst slack is
+0.041 ns on wires estimated by fan-out. The read words and valid flags come from the alignment
buffers, about 0.5 mm from the sums, and get 3.0 ns of input delay; the
other inputs get 1.5 ns and the outputs 2.0 ns. With 1.5 ns at every input
a trial missed setup by 0.159 ns into sum_difference[22] after the route,
because the boundary select had been merged into the adder's input.

4. Cells and nets
*****************

The new registers stand at the registers they mirror (frame_len,
core_frame_len, frame_len_q, and the mean of sum_wk and sum_pb for
sum_difference), and take their reset and scan enable nets. The patch
cells start at the mean of the pins they join. The counts of the run are
listed below.

==================================================  =========
Item                                                Count
==================================================  =========
Registers added (sdfrtp_1 57, sdfxtp_1 16)          73
Patch logic cells added                             327
Buffers added by repair (slew 173, hold 8)          181
Cells removed                                       52
Cells of the release resized                        0
Cells of the release moved                          0
Largest displacement from the wanted place          50.5 um
Nets of the release routed again                    268
New nets routed                                     581
Router violations after detailed route              0
Antenna violations                                  0
==================================================  =========

The largest displacement is sum_difference[7], among the sums of the frame
selector, where no site was free nearer. The first slew repair ran on
placement estimates. After the first route 32 touched pins were still over
a slew or capacitance limit, so one further round repaired slew and hold on
the touched nets alone and routed them again. After it no pin of the
design is over a limit.

5. Clock leaves
***************

Each new register goes on the leaf with the fewest sinks among those whose
driver stands within 120 um of it. Thirteen leaves end above the largest
sink count of any leaf of the same gate in the release, as listed below
(``reports/7_eco1_leaves.txt`` gives each leaf).

========================  ==============  ===============  =============
Registers                 Leaves used     Release limit    Leaves over
========================  ==============  ===============  =============
select_margin             11 of 22        7                3
core_select_margin        7 of 18         5                3
select_margin_q           9 of 363        6                1
sum_difference            9 of 10         6                6
========================  ==============  ===============  =============

The 25 sum_difference registers cannot fit within six sinks on the ten
leaves of u_gate_sums, which hold 48 sinks already, so a new copy of that
gate is needed. The other three groups would fit with a wider reach. Both
are left to a later step.

6. Scan chains
**************

Each new register goes ahead of the nearest register of a chain of its own
domain, on the end of the link into it, so that the link keeps its
buffers. The clk_core registers are split so that the two chains differ by
one. The chain lengths before and after are listed below, and ``make
eco1-chains`` passes every chain rule of the floorplan check.

==============  ==========  ==========
Chain           Release     ECO 1
==============  ==========  ==========
5, clk_core     1,888       1,916
6, clk_core     1,888       1,917
7, clk_axi      504         520
==============  ==========  ==========

7. Timing
*********

The touched paths are those through any pin of a new or changed net, and
those from and into the registers on touched clock leaves. Their worst
slack on the ECO's own extraction is listed below, with the whole design.

=========  ==============  ==============  =============  =============
Mode       Setup ss        Hold ff         Setup ss       Hold ff
           touched (ns)    touched (ns)    design (ns)    design (ns)
=========  ==============  ==============  =============  =============
func       +0.512          +0.058          +0.048         +0.058
shift      +1.280          +0.060          +0.765         +0.060
capture    +0.654          +0.108          +0.048         +0.101
=========  ==============  ==============  =============  =============

The new and changed registers in func mode are listed below by their
worst data input.

============================  ==============  ==============
Registers                     Setup ss (ns)   Hold ff (ns)
============================  ==============  ==============
sum_difference                +0.654          +0.363
pb_sum_lower, wk_sum_lower    +1.277          +0.370
select_margin                 +12.474         +0.288
core_select_margin            +5.708          +0.058
select_margin_q               +1.918          +1.311
============================  ==============  ==============

The release and the ECO compare as follows in func mode, on the flow's
extraction and ``make clock-report``.

==========================================  ==========  ==========
Figure                                      Release     ECO 1
==========================================  ==========  ==========
Worst setup at ss (ns)                      +0.054      +0.048
Worst hold at ff (ns)                       +0.136      +0.058
clk_core insertion at ss (limit 4.5 ns)     4.359       4.484
clk_core skew at ss (limit 0.7 ns)          0.355       0.476
clk_axi insertion at ss (ns)                4.233       4.277
clk_core and clk_axi pair at ss (ns)        0.413       0.517
==========================================  ==========  ==========

All 66 clock figures pass, but clk_core insertion is 0.016 ns under its
limit. Its latest sinks, at 4.483 to 4.484 ns, are select_margin_q[3], [7]
and [13] and three registers of u_correlator_pb on a cluster leaf that went
from three sinks to six.

8. Open items
*************

- The router moved the wires of 3,399 nets of the release whose pins did
  not change (``reports/7_eco1_rewired.txt``). In one trial an equalizer
  path of clk_pb whose own nets were rewired set the worst setup of the
  design at +0.017 ns. The frozen check of the ECO's sign-off counts these
  nets, so they must be held in place before that run.
- Thirteen clock leaves are over the release's sink counts, and clk_core
  insertion has 0.016 ns left. A new copy of u_gate_sums, and leaves
  chosen within the release's counts, are the next step (review case E2).
- The second incremental global route left one gcell edge one track over
  its adjusted capacity, with free tracks, and detailed routing ended clean.
  The release flow stops at any overflow, and the ECO does not yet judge
  it.
- The timing of this record comes from the flow's own extraction, not from
  sign-off's parasitics. No sign-off run of the ECO was made, so the
  frozen check, the ECO's own goals and its configuration are not yet
  written, and no gate-level simulation or scan shift of the ECO's netlist
  was run.

9. Second trial
***************

The second trial closes the open items of section 8 in ``flow/eco1.tcl``
and its make target. Its figures come from one run of the commands below
on the tree of the commit that adds this section, with the release stages kept as
built::

    make eco1-logic eco1 eco1-timing eco1-chains LAYOUT_THREADS=4
    make clock-report CLOCK_STAGE=7_eco1 LAYOUT_THREADS=4

9.1 Clock leaves
================

Each new register now takes a leaf of the gate that its RTL names, or of
the clk_core tree for select_margin_q. A leaf is taken only while it stays
within the most sinks of any leaf of that gate in the release and within
its load limit by the tree step's estimate (Rubythroat-BSC Floorplan and
Clocking, section 5.2).
That limit is 30 fF for a gate leaf, or its release estimate where that
is higher. A cluster buffer was sized for its own load, so its leaf may
grow by 5 fF at most. With only the 30 fF limit, one cluster leaf of
select_margin_q went from 16 to 108 um of wire and put its registers
0.09 ns after the latest register of the release.

Registers that no leaf within 240 um can take are split as the tree step
splits a gate's sinks, and each group gets a copy of the nearest leaf
driver. A copy has the same cell, takes each input from the same net as
that driver (clock, held enable and scan_en for a gate), and stands at the
centre of its registers. The leaves of each group are listed below
(``reports/7_eco1_leaves.txt`` gives every leaf with its count before and
after).

========================  ==============  ===========  ==========  ===========
Registers                 Release leaves  Leaves used  New copies  Leaves over
========================  ==============  ===========  ==========  ===========
select_margin             22, up to 7     5            3           0
core_select_margin        18, up to 5     7            4           0
select_margin_q           363, up to 6    3            4           0
sum_difference            10, up to 6     2            5           0
========================  ==============  ===========  ==========  ===========

Three copies of the core_select_margin gate clock one register each,
because the registers stand too far apart for one cluster. The late
latency at ss of the new registers against the other sinks of their
gate's leaves is listed below (``reports/7_eco1_summary.txt``).

========================  ==================  ==================
Registers                 Gate sinks (ns)     New registers (ns)
========================  ==================  ==================
select_margin             4.128 to 4.295      4.162 to 4.279
core_select_margin        4.153 to 4.310      4.174 to 4.310
select_margin_q           4.018 to 4.344      4.068 to 4.294
sum_difference            4.200 to 4.374      4.253 to 4.374
========================  ==================  ==================

9.2 Held wires
==============

The patch, its repairs and the incremental global route run as before,
and the design is then written with the wires of the changed nets
removed. A second router session makes every other routed net special,
with its shapes as special wires, and routes the changed nets on the
guides of the first session's incremental route. Their wiring is spliced
into the patched DEF (``flow/def_nets.py``), which a third session reads
back for extraction and the results. The DEF carries no dont_touch, so
the held cells and nets of the patched design are marked again there.

Held wires shut some new pins in (DRT-0073), since new cells stand where
fill was and old met1 ran over it. A net with met1 or its vias over a
new or reconnected pin is therefore routed again with the changed nets,
and these nets go first. The clock trunks and the nets of the release's
paths within 0.25 ns of failing setup at ss are never released. New cells
are kept off their met1 by placement blockages, which are removed before
the fill. Released, nets of equalizer paths of clk_pb took detours (one
from 562 to 864 um) and missed setup by up to 0.091 ns.

The frozen check counts the nets of the start whose wiring differs. The
ECO compares the release's DEF with its own, and 1,570 nets differ: 263
whose pins changed and 1,307 whose pins did not. The 52 nets that only
the removed cells drove are gone.

9.3 Results
===========

The second trial is listed below against the first, on the flow's own
extraction. The release's clock figures are those of Rubythroat-BSC
Floorplan and Clocking, section 5.4.

==============================================  ============  ============  ============
Figure                                          Release       First trial   Second trial
==============================================  ============  ============  ============
Cells added                                                   581           715
Leaf copies among them                                        0             16
Repair buffers among them                                     181           299
Cells removed, resized, moved                                 52, 0, 0      52, 0, 0
Start nets rewired, pins changed                              268           263
Start nets rewired, pins unchanged                            3,399         1,307
Router violations, antenna violations                         0, 0          0, 0
Global route overflow (tracks)                                1             0
Leaves over their limit                                       13            0
Worst setup at ss, func (ns)                    +0.054        +0.048        +0.009
Worst setup at ss, capture (ns)                               +0.048        +0.009
Worst setup at ss, shift (ns)                                 +0.765        +0.716
Worst hold at ff, func (ns)                     +0.136        +0.058        +0.135
Worst hold at ff, shift (ns)                                  +0.060        +0.061
Worst hold at ff, capture (ns)                                +0.101        +0.135
Touched setup at ss, func (ns)                                +0.512        +0.468
Touched hold at ff, func (ns)                                 +0.058        +0.142
Pins over the slew limit                        0             0             3
clk_core insertion at ss (ns)                   4.359         4.484         4.388
clk_core skew at ss (ns)                        0.355         0.476         0.370
clk_pb insertion at ss (ns)                     4.065         4.093         4.103
clk_pb skew at ss (ns)                          0.378         0.389         0.389
clk_axi insertion at ss (ns)                    4.233         4.277         4.295
clk_axi skew at ss (ns)                         0.287         0.310         0.317
clk_core and clk_axi pair at ss (ns)            0.413         0.517         0.410
==============================================  ============  ============  ============

The first trial counted rewired nets by the size of their wire in the
database, and the second by their DEF wiring, which is what the frozen
check compares. All 66 clock figures pass, and the chain lengths are
those of section 6. The list for the frozen check's exceptions is
``reports/7_eco1_frozen_except.txt``: the 52 removed cells, the 73 new
registers and the 16 leaf copies, under a line naming each reason. No
cell of the release is resized.

9.4 Open items
==============

- Three pins of released nets of the release are over the 0.75 ns slew
  limit at ss: rebuffer82041/A (0.78 ns), rebuffer20831/A (0.77 ns) and
  rebuffer15575/A (0.75 ns). One of these nets came back 1,159 um long
  against 931 um. The electrical check of sign-off will fail on them.
- 1,307 nets of the release with unchanged pins are still rewired, all of
  them released for access to a new pin. The goal of rerouting only the
  changed nets is not met.
- Worst setup at ss is +0.009 ns, on an equalizer path of clk_pb whose
  nets were not protected. Small changes of the script moved it between
  -0.056 and +0.047 ns over the trials, so the routing of the released
  nets sets it.
- No sign-off run of the ECO was made, so sign-off's extraction, the
  clock-pin slew at tt and the frozen check are unchecked, and the ECO's
  configuration is not yet written. The equivalence run, gate-level
  simulation and scan shift were not repeated on this netlist.

10. Third trial
***************

The third trial closes the slew and setup items of section 9.4 and makes
the ECO stop make on any miss. Its figures come from runs of the
commands below on the tree of commit 2ce0b28, with the release stages kept
as built, in two build folders, with the same figures::

    make eco1 eco1-timing eco1-chains LAYOUT_THREADS=4
    make clock-report CLOCK_STAGE=7_eco1 LAYOUT_THREADS=4

10.1 Held nets
==============

The second trial listed near-critical nets from the paths of a timing
report, five an endpoint. That list missed release nets at 0.14 to
0.22 ns of setup slack at ss, and the route released them along with
nets just above its 0.25 ns bound. net76974, at +0.285 ns, went from 727
to 922 um and took its path to +0.009 ns. The nets that ended over the
slew limit had grown by 6% to 18% (net20822 from 931 to 1,096 um and
from 0.58 to 0.77 ns).

``flow/eco1_critical.tcl`` now judges every pin of the release on its own
extraction. The held nets are listed below.

==========================================  ==========
Nets held                                   Count
==========================================  ==========
Clock nets                                  3,574
Setup slack at ss under 0.40 ns             28,538
Slew at ss over 0.50 ns                     296
All                                         32,408
==========================================  ==========

The slack bound leaves room for a loss such as net76974's 0.28 ns above
the release's own 0.054 ns. The slew bound is two thirds of the 0.75 ns limit. Clock
nets are held so that the release's tree keeps its latencies. With three
times as many held nets, placement blockages are made only in 20 um bins
within the pin boxes of the touched nets, and none over a touched net,
whose wires are removed anyway. That gives 196,535 blockages in 4,283
bins.

10.2 Route
==========

With these nets held, a released net's pin (remap44062/B1) was walled in
by held wires on both sides. The router stopped after three rounds with
194 violations, and extraction then refused the shorts. The route session
therefore checks each route, releases the held nets named in its
violations (not the clock trunks), reads the guides again and routes
once more, at most three times in all. One held net, net6804 (held
for 0.58 ns of slew), was released in the second round, and that round
ended with no violation. The route
session now fails on any violation left, and ``flow/eco1_finish.tcl``
exits with an error on any miss of its checks, on any pin of the design
over a slew or capacitance limit, or on negative worst setup at ss or
hold at ff. ``flow/eco1_timing.tcl`` does the same for the whole design
in each mode.

10.3 Results
============

The third trial is listed below against the second, on the flow's own
extraction and ``make clock-report``.

==============================================  ============  ============  ============
Figure                                          Release       Second trial  Third trial
==============================================  ============  ============  ============
Cells added                                                   715           726
Repair buffers among them                                     299           310
Cells removed, resized, moved                                 52, 0, 0      52, 0, 0
Nets on the held list                                         9,966         32,408
Nets released for access to new pins                          1,367         1,164
Held nets released for violations                             0             1
Start nets rewired, pins changed                              263           263
Start nets rewired, pins unchanged                            1,307         1,114
Largest displacement from wanted place (um)                   50.5          69.3
Router violations, antenna violations                         0, 0          0, 0
Global route overflow (tracks)                                0             0
Pins over the slew limit                        0             3             0
Pins over the capacitance limit                 0             0             0
Worst setup at ss, func (ns)                    +0.054        +0.009        +0.051
Worst setup at ss, capture (ns)                               +0.009        +0.051
Worst setup at ss, shift (ns)                                 +0.716        +0.757
Worst hold at ff, func (ns)                     +0.136        +0.135        +0.134
Worst hold at ff, shift (ns)                                  +0.061        +0.062
Worst hold at ff, capture (ns)                                +0.135        +0.134
Touched setup at ss, func (ns)                                +0.468        +0.466
Touched hold at ff, func (ns)                                 +0.142        +0.167
clk_core insertion at ss (ns)                   4.359         4.388         4.444
clk_core skew at ss (ns)                        0.355         0.370         0.427
clk_pb insertion at ss (ns)                     4.065         4.103         4.108
clk_pb skew at ss (ns)                          0.378         0.389         0.387
clk_axi insertion at ss (ns)                    4.233         4.295         4.307
clk_axi skew at ss (ns)                         0.287         0.317         0.323
clk_core and clk_axi pair at ss (ns)            0.413         0.410         0.461
==============================================  ============  ============  ============

The 1,377 rewired start nets are within the frozen check's 1,730, and
the cells added and removed are within 790 and 57. The worst setup path
is the release's own worst, into
u_protection_demod.u_equalizer.middle_q[7][15], at +0.054 ns in the
release and +0.051 ns after the ECO. All 66 clock figures pass, and
``make eco1-chains`` passes every chain with the lengths of section 6.

10.4 Open items
===============

- clk_core insertion at ss rose to 4.444 ns, 0.056 ns under its limit.
  The latest sinks are on the sum_difference leaves, whose new registers
  reach 4.444 ns. Those registers now stand up to 69.3 um from their
  wanted places, probably because the held clock nets' met1 is blocked
  for placement as well. The cause was not traced further.
- The worst setup at ss has 0.001 ns above the 0.05 ns aim, on the
  flow's extraction. Sign-off has read up to 0.04 ns worse than the flow.
- 1,114 start nets with unchanged pins are still rewired. Of the nets
  released in the second trial, 64 lay only over reconnected pins of
  release cells, and releasing them was kept, since a held wire can wall
  such a pin in as well.
- No sign-off run of the ECO was made, so sign-off's extraction, the
  clock-pin slew at tt and the frozen check are unchecked. The
  equivalence run, gate-level simulation and scan shift were not
  repeated on this netlist.

11. Sign-off of the third trial
*******************************

The third trial's layout was run through the sign-off command with its own
configuration, ``signoff run signoff/rubythroat_bsc_eco1.toml`` (without
``--record``), on the build of section 10, and through the project's own
checks. It ended in SIGNOFF FAIL: 29 checks passed, and clocks, goals and
record failed. The last lines were as follows::

    PASS  frozen       7 of 7 items passed, 903 s
    PASS  electrical   28 of 28 items passed, 1150 s
    PASS  slack        66 of 66 items passed, 1187 s
    FAIL  clocks       24 of 27 items passed, 1928 s
            fail slew/func/tt_025C_1v80: 155.71 ps (at most 150), ...sum_difference[9]$_DFF_PN0_/CLK; 6 of 13648 pins over
    PASS  lvs          11 of 11 items passed, 2674 s
    PASS  drc          3 of 3 items passed, 4078 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail nets_rerouted: 2155 (at most 1730)
    PASS  faults       2 of 2 items passed, 206 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL rubythroat_bsc-eco1 (not signed off): 29 passed; failed: clocks, goals, record

Its figures are listed below against release 1.1's run I.

==========================================  ==============  ==============
Figure                                      Run I           ECO 1, third
==========================================  ==============  ==============
Setup at ss, func and capture (ns)          +0.130          +0.107
Setup at ss, shift (ns)                     +0.610          +0.569
Hold at ff, func and capture (ns)           +0.125          +0.125
Hold at ff, shift (ns)                      +0.050          +0.050
Recovery at ss, func (ns)                   +1.167          +1.076
Clock-pin slew at tt (ps)                   127.23          155.71
Cells added, removed, resized, moved                        726, 52, 0, 0
Nets of the start rewired                                   2,155
Power at tt, func (mW, estimate)            266.7           267.6
Static IR drop, vssd1                       0.15%           0.15%
Coverage, lines and branches                97.5%, 96.7%    97.4%, 96.5%
Mutants caught, all and control             30/30, 18/20    30/30, 19/20
==========================================  ==============  ==============

The frozen check passed every item (ports, pins, pin order, outline,
placement and clock tree, with the exceptions of the configuration), and
DRC, LVS, electrical, slack in every mode and corner, equivalence and the
gate-level runs passed. Both faults of the new comparison were caught by
the bench (fade at frame 15, and reset_axi).

The project's checks on the ECO's layout and the patched RTL passed: the
clock report (0 of 66 figures fail, clk_core insertion 4.451 ns in shift),
scan shift through the eight chains with their new lengths (13,608 flops,
0 errors), four-state (7,312 checks), the clock controllers, the +/-50 ppm
runs over 100,000 symbols, demod-exact, and the equivalence of the ECO's
netlist with the patched RTL (44 s, after ``tools/equiv.sh`` learned the
ECO's gate copies; before that it ended undecided at 2,374 s). Of the unit
runs, 32 of 33 passed, and demod_exact256 is release 1.1's listed miss.

Three items are open and listed in ``signoff/pending`` under the ECO's
name:

- Clock-pin slew at tt of 155.71 ps on six sum_difference registers,
  which hang on the ECO's copies of u_gate_sums and stand up to 69.3 um
  from their wanted places. The flow's own figures did not show it, since
  its clock report does not judge slew at tt.
- nets_rerouted of 2,155 against the bound of 1,730. The bound was set 10%
  above the ECO's own count of the second trial, and that count (1,377 in
  the third trial) reads fewer nets than the frozen check, so the bound
  rests on the wrong measure as well as on too many released nets.
- The record check, since the run was made without ``--record``.

No ``make signoff-eco`` from a clean checkout, no ``make handoff`` or
``make check-handoff`` on the ECO's layout and no release run of the ECO
were made.

12. Fourth trial
****************

The fourth trial closes the clock-pin slew and the count of rerouted nets
of section 11. Its figures come from runs of the commands below on the
tree of commit ef945f9, with the release stages kept as built, twice, with
the same figures::

    make eco1 eco1-timing eco1-chains eco1-gds LAYOUT_THREADS=4
    make clock-report CLOCK_STAGE=7_eco1 LAYOUT_THREADS=4

12.1 Clock leaves on the placed registers
=========================================

The leaves of section 9.1 were chosen on the registers' wanted places.
Legalization then moved sum_difference registers up to 69.3 um, and two
leaves of the release that had taken three of them each ended far longer
than their estimate. On sign-off's typical extraction of the third trial
the leaves were as listed below.

=================================  ==========  =====  ===========
Leaf                               Wire (um)   Pins   Slew at tt
=================================  ==========  =====  ===========
clock_gate_copy_239 (release)      171.5       7      155.7 ps
clock_gate_copy_242 (release)      129.9       7      141.0 ps
eco1_clock_gate_copy_15 (new)      145.2       6      136.3 ps
Worst leaf of the release alone    80.0        11     127.0 ps
=================================  ==========  =====  ===========

``flow/eco1.tcl`` now judges each leaf that took new registers again
after legalization, on the placed clock pins and the placed driver, with
the limits of section 9.1. A leaf over its limit gives its new registers
(all of a new copy's registers) to new groups, split as the tree step
splits a gate's sinks; a new copy keeps the first group and moves to its
centre, and each other group gets a copy of the leaf's driver. The new
cells are legalized again, and the round repeats, at most three times.
In this trial four leaves were over in the first round (43.6, 38.3, 31.4
and 33.8 fF against 30 fF), six copies were added, and none was over in
the second round. No sum_difference register now hangs on a leaf of the
release: the 25 are on eleven copies of u_gate_sums, with one to four
registers each (``reports/7_eco1_leaves_placed.txt``).

12.2 Clock-pin slew at tt in the ECO's own run
==============================================

The layout sessions load the slow and fast corners alone, so the ECO did
not see the slew at tt. ``flow/eco1_clock_slew.tcl`` now reads the
typical cells with the ECO's own extraction at the maximum rules, and
stops make when a clock pin of a register or latch is over 150 ps. Its
readings are listed below against sign-off's.

================================  ================  =================
Layout                            This stage (ps)   Sign-off at tt
================================  ================  =================
Release, routed stage 5_eco       142.3             127.23 (run I)
ECO 1, third trial                166.5, 11 over    155.71, 6 over
ECO 1, fourth trial               142.2             126.99
================================  ================  =================

It failed on the third trial's layout, as it should, and reads 11 to
15 ps above sign-off, since the maximum rules give more resistance and
capacitance than the typical ones. Its worst pin in the fourth trial is
the release's own, u_status_handshake.receive_data[17] on
clock_gate_copy_2240.

12.3 Rerouted nets
==================

The frozen check's nets_rerouted of the third trial, 2,155, is the sum of
the start nets whose wiring differs (1,377), the start nets removed (52)
and the new routed nets (726). The ECO's DEF comparison counted only the
first, so ``flow/def_nets.py`` now prints all three and their sum. The
bound of the configuration is set again on that measure, 10% above the
fourth trial's 2,165, at 2,380. Less the bounds' share of new and
removed nets of this trial (731 and 52), that leaves 1,597 start nets,
under the 1,730 that the old bound allowed for start nets alone.

12.4 A narrower release, tried and dropped
==========================================

Of the 2,165 nets, 1,121 are start nets whose pins did not change, all
released for access to a changed pin (section 10). One trial released
only the nets over pins that had no room for an access via: a point along
the middle of the pin's li1 shape where a 0.29 um met1 pad keeps 0.14 um
from every held met1 shape, supply rails included, with the wider rule
kept as a fallback if the router still found a pin without access
(DRT-0073). It judged 888 of the 2,435 changed pins shut and released 891
nets, and gave 1,932 rerouted nets, but the route then released 17 held
nets for violations, 14 pins ended from 0.76 to 0.79 ns against the
0.75 ns slew limit, and the worst setup at ss fell to +0.006 ns. With a
clearance of 0.255 um the router found pins without access, and the
fallback released 629 more nets. The change was not kept, and the 1,121
rewired start nets remain a weakness of the ECO.

12.5 Results
============

The fourth trial is listed below against the third, on the flow's own
extraction and ``make clock-report``.

==============================================  ============  ============  ============
Figure                                          Release       Third trial   Fourth trial
==============================================  ============  ============  ============
Cells added                                                   726           731
Leaf copies among them                                        16            22
Repair buffers among them                                     310           309
Cells removed, resized, moved                                 52, 0, 0      52, 0, 0
Start nets rewired, pins changed                              263           261
Start nets rewired, pins unchanged                            1,114         1,121
Start nets removed, new nets                                  52, 726       52, 731
Nets rerouted, frozen check's measure                         2,155         2,165
Leaves over their limit on placed pins                        not judged    0
Router violations, antenna violations                         0, 0          0, 0
Global route overflow (tracks)                                0             0
Pins over the slew or capacitance limit         0             0             0
Clock-pin slew at tt, this stage (ps)           142.3         166.5         142.2
Worst setup at ss, func and capture (ns)        +0.054        +0.051        +0.047
Worst setup at ss, shift (ns)                                 +0.757        +0.753
Worst hold at ff, func and capture (ns)         +0.136        +0.134        +0.134
Worst hold at ff, shift (ns)                                  +0.062        +0.062
clk_core insertion at ss, func (ns)             4.359         4.444         4.398
clk_core insertion at ss, shift (ns)                          4.451         4.404
clk_core skew at ss (ns)                        0.355         0.427         0.381
clk_pb insertion at ss (ns)                     4.065         4.108         4.109
clk_axi insertion at ss (ns)                    4.233         4.307         4.306
clk_core and clk_axi pair at ss (ns)            0.413         0.461         0.413
==============================================  ============  ============  ============

All 66 clock figures pass, and ``make eco1-chains`` passes every chain
with the lengths of section 6. The new sum_difference registers reach
4.206 to 4.358 ns at ss, 5 ps before the earliest other sink of their
gate and 37 ps before its latest.

A sign-off run of this layout with ``--only clocks,frozen,goals`` (its
own --out, without --record) read 126.99 ps of clock-pin slew at tt on
the release's own worst pin, passed frozen 7 of 7, and met every goal of
the ECO (cells added 731, removed 52, resized 0, moved 0, nets rerouted
2,165 against 2,380). Its clocks check failed only on the pending row of
the slew, which then had nothing left to list, and its goals check
reported the two figures that the partial run did not make. Both pending
rows and the record row were removed for the whole run of section 13.

13. Release 1.2: sign-off of ECO 1 (run J)
******************************************

Release 1.2 is commit e550d17. Run J was ``make signoff-eco`` from a clean
checkout of that commit, placed beside the lock, with an empty build
folder. It rebuilt release 1.1's layout, applied the patches, synthesized
the patched RTL and the patch logic, ran the ECO at four layout threads
with the figures of section 12 exactly, and then ran ``signoff run
signoff/rubythroat_bsc_eco1.toml --record`` and the project's checks. It
took 100 minutes to the end of the checks. The sign-off run ended as
follows::

    PASS  frozen       7 of 7 items passed, 784 s
    PASS  clocks       27 of 27 items passed, 1059 s
    PASS  slack        66 of 66 items passed, 688 s
    PASS  electrical   28 of 28 items passed, 674 s
    PASS  lvs          11 of 11 items passed, 2393 s
    PASS  drc          3 of 3 items passed, 3974 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       2 of 2 items passed, 223 s
    SIGNOFF PASS rubythroat_bsc-eco1: 31 passed; not applicable: rebuilt, levels, record

The record check had nothing to compare, since ``runs/signoff.csv`` held no
row of this configuration before; the run wrote its 14 rows. Then, on the
same build, ``signoff run signoff/rubythroat_bsc_eco1.toml --release``
(with its own --out) ended in SIGNOFF PASS, 32 passed, the record check
among them (16 of 16 figures equal to the rows just written), in 67
minutes. ``make eco1-handoff`` wrote 24 files, and ``make
eco1-check-handoff`` passed (0 timing checks failed) on the same build.

13.1 Frozen figures and goals
=============================

======================  ==========  ==========
Figure                  Run J       Bound
======================  ==========  ==========
cells_added             731         790
cells_removed           52          57
cells_resized           0           0
cells_moved             0           0
nets_rerouted           2,165       2,380
======================  ==========  ==========

The frozen check passed ports, pins, pin order, outline, placement and
clock tree with no change outside the exceptions, and found no exception
name that matched no change.

13.2 Slack before and after
===========================

Sign-off's slack per mode and corner, release 1.1 (run I) against release
1.2 (run J), in ns:

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup ss    Setup tt    Setup ff    Hold ss     Hold tt     Hold ff
=========  ==========  ==========  ==========  ==========  ==========  ==========
func, I    +0.130
func, J    +0.107      +2.432      +2.956      +0.469      +0.227      +0.123
shift, I   +0.610                                                      +0.050
shift, J   +0.566      +4.266      +5.840      +0.219      +0.109      +0.051
capture,J  +0.107      +2.432      +2.956      +0.469      +0.227      +0.123
=========  ==========  ==========  ==========  ==========  ==========  ==========

Run I's record gives only the worst figures listed (``runs/release.rst``);
its func and capture hold at ff was +0.125 ns. Recovery at ss is +1.080 ns
in func (run I +1.167) and removal +1.269 ns.

13.3 Other sign-off figures
===========================

======================================  ==============  ==============
Figure                                  Run I           Run J
======================================  ==============  ==============
Clock-pin slew at tt (ps)               127.23          126.99
Port skew at ss, clk_core (ns)          n/a             0.167
Power at tt, func (mW, estimate)        266.7           267.7
Static IR drop, vssd1 and vccd1         0.15%, 0.07%    0.15%, 0.07%
Coverage, lines and branches            97.5%, 96.7%    97.4%, 96.5%
Mutants caught, all and control         30/30, 18/20    30/30, 19/20
Faults of the new comparison            none            2 of 2 caught
======================================  ==============  ==============

The power of run J splits as clock network 50.2 mW, registers 42.2 mW,
logic 64.9 mW and SRAMs 110.4 mW, the last with the specification's
per-macro figures that the configuration adds, as for run I.

13.4 Project checks on the ECO's layout
=======================================

- ``make clock-report CLOCK_STAGE=7_eco1``: 0 of 66 figures fail;
  clk_core insertion at ss is 4.398 ns in func and 4.404 ns in shift.
- Scan shift through the eight chains with their new lengths (1,851 five
  times, 1,916, 1,917 and 520): PASS, 13,608 flops, 0 errors.
- ``make eco1-chains``: every chain rule of the floorplan check passes.
- Equivalence of the ECO's netlist, ``7_eco1.v``, with the patched RTL:
  EQUIVALENT.
- Four-state on the patched RTL: PASS, 7,312 checks.
- Clock controllers: 0 errors over 50 phases at the three periods.
- The +/-50 ppm runs over 100,000 symbols: both pass.
- Unit runs on the patched copy: 32 of 33 pass; demod_exact256 is the
  listed miss of release 1.1, and ``make signoff-eco`` exits non-zero on
  it.
- The flow gate on the rebuilt start: FLOW GATE PASS.
- demod-exact did not run inside run J: the target ran the patched copy's
  checks in one make, which stopped at the unit miss. It was run on the
  same build afterwards (``make -C build/eco1/src demod-exact``) and
  passed. The commit that follows e550d17 runs each of these checks in a
  make of its own; it changes only that recipe.

13.5 What failed or went unchecked
==================================

- demod_exact256 stays a listed miss, in release 1.2 as in 1.1.
- 1,121 start nets whose pins did not change were rerouted for access to
  changed pins (section 12.4); the goal of rerouting only changed nets is
  met only as the bound of section 12.3 counts it.
- The ECO's own setup at ss is +0.047 ns on the flow's extraction, against
  sign-off's +0.107 ns.
- clk_core insertion has 0.096 ns left at ss in shift.
- Crosstalk is not checked, the SRAM views are typical-only, and the deck
  checks neither density nor the SRAMs' insides, as for release 1.1.
- No layout picture of the ECO was made; ``doc/layout.png`` is release
  1.1's layout, which differs by the ECO's 731 cells.
