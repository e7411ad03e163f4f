..
   ===========================================================================
   floorplan.rst  Floorplan, power grid and clocking plan
   ===========================================================================

Rubythroat-BSC Floorplan and Clocking
#####################################

1. Outline
**********

The block is a 4:1 strip between the working demodulators (north) and the
protection front end (south). The core holds the eleven macros and the
standard cells at 55% starting utilization, and a die margin of 5 um is
added on every side. The margin was 10 um until the RTL's last changes took
the cells, taps included, to 0.932 mm2, just over what a 10 um margin
allows (0.93 mm2).

The macro areas are listed below.

=============================================  =====  ================  ===========
Macro                                          Count  Size (um)         Area (mm2)
=============================================  =====  ================  ===========
sky130_sram_2kbyte_1rw1r_32x512_8              8      683.10 x 416.54   2.2763
sky130_sram_1kbyte_1rw1r_32x256_8              3      479.78 x 397.50   0.5721
Total                                                                   2.8483
=============================================  =====  ================  ===========

The core area is (macros + cells) / 0.55, and with a 4:1 aspect the core
height is the square root of a quarter of that. The outline that follows
from the cell area is listed below.

=================  ===========  ===========  ============  ===========
Cell area (mm2)    Core (mm2)   Core W (um)  Core H (um)   Die (mm2)
=================  ===========  ===========  ============  ===========
0.90               6.815        5,221        1,305         6.880
0.93               6.870        5,242        1,310         6.935
0.96               6.924        5,263        1,316         6.990
1.00               6.997        5,290        1,323         7.063
=================  ===========  ===========  ============  ===========

The synthesized cells, taps included, must therefore stay within about
0.96 mm2, and EQ_TAPS is set at the first full synthesis to come nearest
90,000 cells within that area.

The outline was frozen with the RTL, and the floorplan script takes it as
fixed figures rather than from the netlist. They are listed below.

=========================  ======================  =============================
Figure                     Value                   Rule
=========================  ======================  =============================
Die                        5,133.5 x 1,351.4 um    at most 6,937,412 um2
Core                       5,123.48 x 1,340.96 um  11,138 sites by 493 rows
Margin                     5 um                    4.96 to 5.44 um on the sites
Starting utilization       55%                     within 1 point either way
=========================  ======================  =============================

The floorplan check reports the starting utilization of the netlist in hand
against 55% and fails beyond the tolerance. One point is about 68,700 um2
of cells, so synthesis may move by several thousand cells before the
outline must be revisited.

2. Macro rows
*************

The macros form two rows along the north and south core edges, with the
logic in the channel between them. Each macro's data pins (din0, dout0 and
wmask0) face the channel, so the north row is mirrored. The control pins
(clk0, csb0, web0 and most of addr0) lie on each macro's west side within
184 um of the data edge, and port 1's tied pins on its east side and outer
edge. Every macro therefore has a 60 um gap on its west side, and the last
of each row one on its east side, with a soft placement blockage over each
gap, in which the tie cells of port 1 are placed.

The row lengths are listed below.

=========  ==============================================================  ===========
Row        Contents from the west edge                                     Length (um)
=========  ==============================================================  ===========
North      control region 300, gap 60, bank A 479.8, gap 60, bank B         4,412
           479.8, gap 60, four 512x32 with gaps 3,032.4
South      control region 300, front end about 1,000, gap 60, loop state    about 4,873
           479.8, four 512x32 with gaps 3,032.4
=========  ==============================================================  ===========

Both fit within the 5,123.5 um core of section 1. The channel is the core
height less one 512x32 macro in each row, about 477 um.

The regions along the strip are listed below.

===================  ================================  ===================================  =================================
x from west (um)     North row                         Channel                              South row
===================  ================================  ===================================  =================================
0 to 300             none                              clock controllers, resets, clk_axi   none
                                                       mux, register file
300 to 2,000         snapshot banks A and B            shadow manager, equalizer (taps      front end under the sample ports,
                                                       lengthwise), carrier recovery        loop-state macro (mirrored)
2,000 to east edge   four working alignment macros     FIFOs, correlators, slicers,         four protection alignment macros
                                                       selector, output FIFO
===================  ================================  ===================================  =================================

3. Pins
*******

The pin sides follow the neighbours of the block. The protection samples
lie on the south edge above the front end, the working symbols and
snapshots on the north edge in the gap west of their macros, the FEC output
on the east edge, and the control port, clocks, resets and test ports on
the west edge. Signal pins use met2 and met3, and signals route on met1 to
met4.

4. Power grid
*************

The grid uses met1 rails, met4 straps and a few met5 straps, which are the
block's supply pins. The rest of met5 belongs to the chip. Every SRAM's met4
ring is reached by met5 straps that cross it. The static drop limit is 3% of
each rail, with 8 mW for each 512x32 macro and 5 mW for each 256x32 macro.

5. Clocking
***********

5.1 Trunks
==========

Each clock has a trunk from its west pin through its controller. The pin
buffer and the first trunk cells sit in the west control region beside the
controllers. The trunk runs east along the centre line of the channel on
met3 as an express line of single cells (a clkbuf_16, then clkinv_16 stages
about 1 mm apart), with a double-spacing rule, and carries only hubs. Each
slice of about 800 to 900 um (about 575 um for clk_pb, which has 2,164
cluster drivers against 860 for clk_core in run I) has one hub, and taps
hang off the hubs north and south of the trunk. With 900 um slices the
clk_pb hubs drove up to 54 taps each, and its latest register came at
4.53 to 4.59 ns.

The plan first named paired clkbuf_16 on a wide rule. A pair splits launch
and capture at the controller for timing, so pessimism removal gave back
only 0.15 ns on a path inside the equalizer against 0.42 ns with single
cells, and a loaded clkbuf_16 stage took 0.50 to 0.80 ns where an inverter
drives 1 mm of met3 in 0.35 to 0.40 ns. With the wide rule the routed
express nets had 28% more capacitance, and clk_core insertion was 4.67 ns
against 4.01 ns with double spacing.

5.2 Leaves
==========

Every register hangs off a clock gate, a copy of one, or a cluster buffer,
so no buffer level stands below a functional gate. Each SRAM clock pin is
driven by its own clock gate, placed 8 um west of the pin,
where a leaf buffer would otherwise stand. A cluster holds at most 10
sinks within 120 um and an estimated load of 30 fF or less. The estimate
counts each sink's own clock-pin capacitance (1.66 fF for a plain scan
flop and 2.42 fF for one with reset, at ss) and 0.25 fF for each micron of
the half-perimeter of the sinks, because the routed wire of a cluster
carries 0.18 to 0.25 fF for each micron and is most of its load. The
largest gate, sdlclkp_4, then drives its sinks in about 120 ps at tt,
against 150 ps allowed at every clock pin.

Clusters are grown rather than cut. Each starts at the westmost free sink
and takes the free sink that widens its box least while the limits hold.
Every cluster of a gate costs a copy of the gate, whose clock pin toggles
every cycle (about 8.8 uW each), and halving a gate's spread registers had
left 938 of 2,412 gates driving fewer than four registers.

The tree step times the slow corner only. The routed clock pins see 1.6 to
1.7 times their tt slew at ss, so the leaves are held to 0.19 ns at ss.
Each cluster buffer takes the size nearest the median gate delay among the
sizes that meet this. A gate's delay follows the slew at its clock input
more than its load, so the taps are held to 0.25 ns at the gate inputs.

5.3 Balance
===========

The taps first take their fastest size, and the hubs of each clock are
then padded in 0.25 ns steps to the latest hub: the mean of each hub's
sinks is balanced for clk_core and clk_axi, and the latest sink for
clk_pb, whose insertion limit binds first. The target is the latest hub
before any pad goes in, and a pad whose shortest cell leaves its hub later
past the target than it was early comes out again. The taps of each clock
are then sized, or given a delay cell, to one output arrival. All of this
is judged on global routes, which came within 0.04 ns of the routed
design.

Before clk_axi's hubs were balanced, its taps arrived from 1.96 to 2.83 ns
once placement made room for routes and spread its registers over 3 mm,
and the tree step read the clk_core and clk_axi pair at 0.71 ns. With a
target that each pass raised to the latest padded hub, one 0.02 ns
overshoot once moved the clk_core target from 4.057 to 4.233 ns and its
latest register to 4.60 ns.

clk_axi and clk_core must stay within 0.7 ns of each other at every pair
of registers, in every mode. The clk_axi tree is short, so it is delayed
at its root until the midpoint of its sink latencies meets that of
clk_core, which makes the worst pair least. This is the last change to
either tree in the tree step.

In func each clock enters its root through the functional input of the
joining cell (the output OR of the clk_core controller, input A0 of the
clk_axi mux), and in shift both come from scan_clk through the scan
inputs. In capture clk_core takes the functional input and clk_axi the
scan input, so both inputs of each joining cell must reach the root at
the same time. The tree step times the scan inputs with a probe clock on
scan_clk and puts delay cells on the earlier input where the inputs differ
by more than 0.06 ns. Where the difference is below one cell's delay
(about 0.17 ns at ss), the later input takes a cell as well and the two are
sized to the difference. Balancing 0.020 ns so put 0.21 ns ahead of every
clk_core register, so smaller differences are left, for the pair has the
margin. The tree step then estimates the worst pair in each mode from the
func latencies and the offsets at the two roots, and reads 0.264 ns in
func, 0.270 ns in shift and 0.261 ns in capture (run I). The two joining
cells at ss, with the scan input against the functional one, are listed
below (run I).

=====================  ================  ==================================  ================
Joining cell           Scan input        Delay cells                         Remaining
=====================  ================  ==================================  ================
u_core_clock.u_output  0.007 ns earlier  none                                0.007 ns earlier
u_axi_clock (mux2_4)   0.097 ns later    on the earlier input                0.013 ns earlier
=====================  ================  ==================================  ================

5.4 Figures
===========

The final design of run I (``make clock-report``, on the flow's own
extraction) gives the figures below at ss. Skew is within each domain,
SRAMs included, and the pair is the worst clk_core and clk_axi register
pair. The limits are 4.5 ns, 0.7 ns and 0.7 ns. The clock-pin slew is that
of sign-off's clock check on the same design, the worst of its clock pins
at tt, against 150 ps.

==========================  ==========  ==========  ==========
Figure                      func        shift       capture
==========================  ==========  ==========  ==========
Insertion clk_core (ns)     4.359       4.366       4.359
Insertion clk_pb (ns)       4.065       4.068       4.065
Insertion clk_axi (ns)      4.233       4.213       4.213
Skew clk_core (ns)          0.355       0.355       0.355
Skew clk_pb (ns)            0.378       0.378       0.378
Skew clk_axi (ns)           0.287       0.287       0.287
clk_core/clk_axi pair (ns)  0.413       0.440       0.433
Clock-pin slew at tt (ps)   127.2       127.2       127.2
==========================  ==========  ==========  ==========

The insertion delay at ss along the latest clk_pb path of run F's design
(4.136 ns, against 4.068 ns in run I) is listed below.

=====================================================  ==========
Stage                                                  Delay (ns)
=====================================================  ==========
Port and pin buffer                                    0.38
Controller gate and OR                                 0.54
Express line, one stage                                0.91
Hub delay cell between two inverters                   0.88
Hub                                                    0.34
Tap                                                    0.53
Clock gate copy                                        0.55
Total at the latest sink of clk_pb                     4.13
Limit                                                  4.5
=====================================================  ==========

5.5 Reset trees
===============

The three synchronized resets leave the west region through their reset
muxes, and each drives a tree built at placement: leaf buffers (buf_8) at
the centre of groups of up to 16 sinks within 150 um, and upper buffers
(buf_16) at the corner of their group nearest the driver. Every net above
the leaves takes buf_16 repeaters at most 400 um apart, its first ones
close to the driver, on a double-spacing rule, and every cell and net of
the trees is held, so that no repair rebuilds them. The net of each reset
pin, from its port buffer to the synchronizer and the reset and freeze
muxes about 350 um east, is built the same way: one buf_16 repeater for
each of its three loads, held. In shift and capture the pins reach every
reset through the muxes within the 8.928 ns bound, and these paths are
repaired on the routed design in an ECO round of each test mode. In run F
the clk_axi reset reached the settings handshake 3.9 ns after its mux, and
recovery and removal pass in every mode. Repair still warns that
switching neighbours could move up to 14 repeater nets of the trees by up
to 0.70 of the supply (int23); no check judges crosstalk
(``runs/closure.rst``, sections 5 and 7).

6. Timing budget
****************

A clk_core stage at the slow corner has 8.928 ns less 0.25 ns of
uncertainty, 0.15 ns of OCV on a shared clock path (0.4 ns where launch and
capture share little), 0.8 ns of clock-to-output and 0.68 ns of setup of a
reset scan flop, and 0.3 ns of skew. That leaves about 6.75 ns, or 6.4 ns
before the 5% derate. RTL stages are planned at 5.8 ns, which is four
full-adder delays (1.2 ns each) and 1 ns of wire. Every multiplier has at
least two stages, and paths across the strip and from clk_axi to clk_core go
register to register.

An SRAM read has its data after the falling edge at 4.46 ns plus about
0.6 ns of access (typical view, 10% derate), which leaves about 3.4 ns to
the register beside the macro.

SRAM timing rests on the kit's typical view alone, whose tables end at
0.04 ns of input slew. Every SRAM figure at a slower input edge is
extrapolated beyond the table, so the SRAM setup, hold and access times of
the layout are estimates. To keep the edges near the table, each SRAM input
but the clocks is driven by a buffer placed beside its pin, and the
constraints hold these pins to 0.2 ns at the slow corner. The final stage of
the layout reports the worst slew of each pin class against that limit, and
the flow's gate fails on any class above it.

7. Spare cells
**************

Spare cell groups for metal-only changes are placed by their own stage
between global placement and the stitch. The placement stages run in the
order below.

=========  ====================  ===============================================================
Stage      Script                Result
=========  ====================  ===============================================================
3_gp       global_place.tcl      port buffers, SRAM drivers, regions, global placement, reset
                                 trees with their repeaters
3_spares   spares.tcl            spare groups planned, built, measured for coverage and fixed
3_stitch   scan_stitch.tcl       chains stitched by location, the spare flops among them
3_place    place.tcl             scan_en tree, repair, legalization
=========  ====================  ===============================================================

A group is placed for coverage, not density. The plan covers every cell of
the placed design, a 10 um grid over the whole row area outside the macros
and their gaps, and each domain's registers, with the
bars of 150 um from a cell to a group and 250 um from a register to a spare
flop of its domain (Manhattan). No group stands in a macro gap, within
20 um of a macro or of the core's edge, across the control region's edge,
or in the band of rows from 15 below to 4 above the tree step's trunk line,
where the express stages, hubs and taps stand. Each group stands within the
reach of a leaf of its own domain's reset tree (runs/spares.rst, section 2).
The control region holds at least 12 groups of clk_axi and 12 of clk_core,
each a member of the region. The spare flops hang on their domain's clock
root and take cluster leaves in the tree step like any register.
