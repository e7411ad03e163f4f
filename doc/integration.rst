..
   ===========================================================================
   integration.rst  Hand-off views and notes for the chip integrator
   ===========================================================================

Rubythroat-BSC Integration Datasheet
####################################

1. Block
********

rubythroat_bsc is one flat hard block in sky130hd, 5133.5 x 1351.4 um,
with its signal pins on met2 and met3 at the die edge and its supply on
met5 straps. It is placed between the working demodulators, which face its
north edge, and the protection front end, which faces its south edge. The
control port, clocks, resets and test pins are on the west edge and the FEC
output on the east edge.

1.1 Placement
=============

The block is placed in its drawn orientation (R0), because each pin side
faces the neighbour that drives or reads it. A mirrored or rotated copy
would put the sample and symbol pins on the wrong side of the strip.

The pins on each edge are listed below.

======  =====  ======  ========================  ================================================
Edge    Pins   Layer   Span (um)                 Ports
======  =====  ======  ========================  ================================================
West    139    met3    y 274.4 to 1076.8         control port, irq, clocks, resets, test and scan
North   65     met2    x 309.8 to 2060.6         working symbols and snapshots
East    27     met3    y 618.5 to 733.4          FEC output and fec_ready
South   25     met2    x 318.1 to 952.0          protection samples
======  =====  ======  ========================  ================================================

The block closes met1 to met4 over its whole die, so every pin is reached
from outside its edge. A halo of 20 um is kept free of the chip's cells on
the west and east sides, where the chip's vertical met4 supply ring and the
met5 stubs to the strap ends of section 2 stand beside the met3 pins. A
halo of 10 um is kept on the north and south sides. It lets each met2 pin
leave on its own track and holds 14 met3 tracks (0.68 um pitch) for wires
that turn along the edge. The block's own 5 um margin, inside its die,
holds no cells.

2. Power
********

The supply pins are the grid's met5 straps, 12 of vccd1 and 13 of vssd1,
each 1.6 um wide and running from x = 5.06 um to x = 5128.54 um. The straps
of the two nets alternate 51.75 um apart, so each net repeats every
103.5 um. The chip joins them at their west and east ends with met5 of its
own, in line with each strap.

The LEF closes met5 on the straps only. The chip may route met5 across the
block in the 50.15 um between two straps, and must keep the kit's met5
spacing to the straps themselves.

The block's own static drop in sign-off run P was 0.12% (2.11 mV) on
vssd1 and 0.06% (1.04 mV) on vccd1, against a limit of 3%. The drops of
the two levels add, so the chip's grid must hold its own drop at the strap
ends within what the chip's budget leaves above that figure.

The block's power in run P, the release run of release 2.3 at commit
fc2aea9, was 225.0 mW at tt in func, on the bench's workload at the
signed-off period. Its parts are listed below.

==========================================  ==========
Part                                        mW
==========================================  ==========
Clock network (trees and gates)             38.6
Registers                                   41.6
Logic                                       59.9
SRAM macros                                 84.9
Total                                       225.0
==========================================  ==========

The SRAM figure is an estimate. 5.9 mW of it is the power that the kit's
typical-only SRAM views give under the workload, mostly internal power at
the clock pins. Each macro's clock is gated by its access, so a macro of
the alignment buffers sees about one clock edge in four, and a shadow
macro almost none. The other 79.0 mW are the specification's per-macro
figures, 8 mW for each of the eight 512x32 macros and 5 mW for each of the
three 256x32 macros, which the locked sign-off configuration adds to every
instance. The two parts overlap where the view already counts the same
power, so the macro figure is an upper estimate, and no slow or fast SRAM
view exists to check it. A chip that budgets the macros' clock power by
the view should note that it charges every clock edge whatever csb0 is.

3. Clocks
*********

All four clocks enter on the west edge. Each one is buffered at its pin
and runs through the block's own clock controller or clock mux and trunk,
so the chip delivers only the edge at the pin.

The clock pins are listed below.

============  =========  ====================  ================================================
Pin           y (um)     Period                Relation
============  =========  ====================  ================================================
clk_core      645.66     8.928 ns              chip PLL
clk_axi       685.78     17.856 ns             chip PLL, half rate, rising edges with clk_core
clk_pb        666.06     8.928 ns +/- 50 ppm   protection converter, asynchronous to both
scan_clk      706.18     40.0 ns               test controller, low outside test
============  =========  ====================  ================================================

3.1 Insertion delay
===================

The port budgets of section 6 count from the clock at the block's
registers. The chip balances the clock of each register that talks to a
pin to the block's insertion delay, which is given as the early and late
arrival at the register that the budgets name. The delays of each mode and
corner are listed below (figures from run P, the release run of release
2.3 at commit fc2aea9).

=======  ==========  =============  =============  =============
Mode     Clock       ss (ns)        tt (ns)        ff (ns)
=======  ==========  =============  =============  =============
func     clk_core    3.505, 3.874   1.912, 2.114   1.269, 1.403
func     clk_axi     3.511, 3.880   1.869, 2.066   1.226, 1.355
func     clk_pb      3.352, 3.705   1.827, 2.019   1.213, 1.341
shift    scan_clk    3.401, 3.759   1.851, 2.046   1.227, 1.356
capture  clk_core    3.505, 3.874   1.912, 2.114   1.269, 1.403
capture  clk_pb      3.352, 3.705   1.827, 2.019   1.213, 1.341
capture  scan_clk    3.558, 3.933   1.897, 2.097   1.244, 1.375
=======  ==========  =============  =============  =============

In shift the functional clocks reach only the capture sequencers, at
0.20 to 0.23 ns behind the pin at ss, and no port is timed on them.

3.2 clk_axi and clk_core
========================

clk_axi and clk_core are one family, and every path between them is timed
in one clk_core period. The block delays the clk_axi tree so that both
reach their registers together (the midpoints of their sink latencies are matched in the tree step), which
leaves the chip to align the rising edges at the pins. A difference at the
pins adds to the skew of the block's own paths between the two clocks, and
the Liberty views do not see it, because those paths lie inside the block.

The worst slack between the two clocks in func is listed below (figures
from run P, the release run of release 2.3 at commit fc2aea9, written by
``make pair-slack``: the router's timer with sign-off's parasitics, one
corner a session).

=========  ==========================  ==========================
Corner     clk_axi to clk_core (ns)    clk_core to clk_axi (ns)
=========  ==========================  ==========================
ss         setup 6.710, hold 0.795     setup 3.045, hold 0.683
tt         setup 7.808, hold 0.339     setup 5.631, hold 0.345
ff         setup 8.254, hold 0.188     setup 6.718, hold 0.190
=========  ==========================  ==========================

A late clk_axi edge eats the clk_core to clk_axi hold slack, and an early
one the clk_axi to clk_core hold slack. The rising edge of clk_axi must
therefore reach its pin within 0.18 ns of the clk_core edge at every
corner, with the chip's own skew and uncertainty counted in.

4. Resets
*********

Each domain has an active-low reset pin on the west edge, rst_core_n,
rst_pb_n and rst_axi_n. In func both edges of each reset are synchronized
inside the block, so a reset may be asserted and released at any time
relative to the others and to the clocks. Every reset must stay low for at
least 250 ns with all clocks running. After the release each port accepts
traffic from the sixth cycle of its clock.

What a reset of one domain alone does at the ports is listed below.

============  ===========================================================================
Reset         Ports
============  ===========================================================================
rst_core_n    wk_ready, snap_ready and fec_valid are low. Working symbols and protection
              samples offered in that time are lost. The protection branch stays out of
              service after the release until the next accepted switch.
rst_pb_n      pb_data and pb_valid are ignored. The FEC output continues from the working
              branch. IRQ_STATUS.PB_RESET is set when clk_core sees the release, and irq
              rises if that bit is enabled.
rst_axi_n     awready, wready and arready are low, and the read-write registers,
              IRQ_STATUS and irq take their reset values. The registers that show
              clk_core state keep it (specification, section 2.2). The data ports keep
              running, and the reset settings reach the demodulator after the release.
============  ===========================================================================

In test mode the synchronizers are bypassed and each pin drives its
registers directly, so the resets are held high through shift and capture.

5. Test
*******

The chip's test controller drives test_mode, scan_en, scan_pulses and
scan_clk. The modes are listed below.

=========  =========  =======  ===========================================
Mode       test_mode  scan_en  Clocks of the block's registers
=========  =========  =======  ===========================================
func       0          0        clk_core, clk_pb, clk_axi
shift      1          1        scan_clk
capture    1          0        one or two pulses of clk_core and clk_pb,
                               clk_axi registers on scan_clk
=========  =========  =======  ===========================================

Eight chains shift on scan_clk at up to 25 MHz from scan_in[7:0] to
scan_out[7:0]. scan_clk must be low while scan_en changes. test_mode must
rise at least one clk_core cycle before scan_en does, because with test_mode
low the registers take their functional clocks, and a clk_core edge while
scan_en is high shifts every clk_core chain once. The register behind
wk_ready is kept out of the chains, so wk_ready stays high through such a
shift. The chains are listed below (figures from run P, the release run
of release 2.3 at commit fc2aea9). They hold the spare flops of their
domain (section 9).

=======  =========  ==============
Chain    Domain     Flops
=======  =========  ==============
0 to 4   clk_pb     1904 or 1905
5, 6     clk_core   2001, 2002
7        clk_axi    566
=======  =========  ==============

A capture starts when scan_en falls. Each clock controller synchronizes the
fall in two stages and then passes the fourth rising edge of its functional
clock after the fall, and the fifth as well when scan_pulses is high. A late
synchronizer adds one edge, so the last pulse comes at most six cycles
(53.6 ns) after the fall. The clk_axi registers capture on scan_clk, and
the paths from the clk_core registers into them are bounded at one
clk_core period. The scan_clk capture edge must therefore come at least
seven clk_core cycles (62.5 ns) after scan_en falls. scan_pulses is set
before scan_en falls and held until the capture edge.

6. Port budgets
***************

Each budget is the chip's share of a period at a pin, counted from the
clock at the block's registers (section 3.1). An input budget is the
latest arrival after that edge, and an output budget is the time that the
chip's path from the pin to its register may take, setup included. Every
minimum is 0 ns, so data must not change before the edge at the block's
registers. The budgets are listed below.

=========  ==================================================  ==========  ========  =========
Mode       Pins                                                Clock       In (ns)   Out (ns)
=========  ==================================================  ==========  ========  =========
func       pb_data, pb_valid                                   clk_pb      3.6
func       wk_*, snap_*, fec_*                                 clk_core    3.6       3.6
func       s_axi_*, irq                                        clk_axi     8.0       8.0
capture    pb_data, pb_valid                                   clk_pb      3.6
capture    wk_*, snap_*, fec_*                                 clk_core    3.6       3.6
capture    s_axi_*, irq                                        scan_clk    8.0       8.0
shift      every data and scan pin, scan_en                    scan_clk    10.0      10.0
=========  ==================================================  ==========  ========  =========

The resets, scan_pulses, the constant responses s_axi_bresp and
s_axi_rresp, and the chain pins outside shift have no budget. The block
bounds each reset and scan_pulses from its pin to every register within
one clk_core period, clock latency aside, at the drive of a buf_4.

7. Views
********

All views are built by ``make handoff`` into build/handoff/ from the final
layout, and checked by ``make check-handoff``. Nothing in build/handoff/ is
committed. The tools behind the router and timing steps are named in
tools/README.rst.

The views are listed below.

============================================  ===============================================  ===============================
File                                          Made by                                          Checked by
============================================  ===============================================  ===============================
rubythroat_bsc.gds                            copy of the GDS that sign-off judges             hash
rubythroat_bsc.lef                            router's abstract, met5 opened between straps    LEF against the final DEF
rubythroat_bsc.pins                           pin order from the final database                table against the DEF and LEF
rubythroat_bsc.v                              copy of the final netlist                        hash and cells of the DEF
rubythroat_bsc_pg.v                           final netlist with vccd1 and vssd1               cells of the netlist
rubythroat_bsc_<corner>.spef                  flow's extraction, typical one of its own        hash and net count
rubythroat_bsc_<mode>_<corner>.lib            one session for each mode and corner             test top against flat timing
sdc/func.sdc, sdc/shift.sdc, sdc/capture.sdc  templates in handoff/ and the clock arrivals      test top, Liberty and flat
============================================  ===============================================  ===============================

7.1 Layout and netlist
======================

The abstract keeps every pin with its layer and shape, and closes met1 to
met4 over the whole die and met5 on the 25 supply straps. The netlist is
the one that the equivalence check and LVS read, without fill, decap and
tap cells. The copy with supplies joins every cell to vccd1 and vssd1.

7.2 Parasitics
==============

The slow and fast SPEF are the flow's own, extracted with the maximum and
minimum rules of the kit's calibre deck. The typical SPEF is extracted from
the final database with the same deck's nominal rules, which is the RC
corner that sign-off takes for tt.

7.3 Liberty
===========

Each Liberty view holds one mode at one corner and is written in a session
with only that corner's cells loaded, because with several corners loaded
every view takes the slow clock-to-output. The session reads the block's
own mode constraints with the port drivers kept off the clock pins, since a
driver there is counted into every arc. The SRAMs have a typical view
only, which is read at all three corners with a 10% derate each way. No
port arc passes an SRAM (checked on the worst path of every pin in func at
each corner), so the port figures are not estimates, but each view's
minimum period is an estimate where an SRAM path sets it.

Setup and hold values already hold the block's 5% derates. Clock-to-output
arcs hold none, so the chip's own derates apply to them as to a cell.

7.4 Constraints
===============

The constraint files time the block as instance u_bsc of a top whose ports
carry the block's pin names. The chip sets ``bsc_corner`` to the corner of
its session, and ``bsc_instance`` where the block has another name, before
it reads a mode file. Each file creates the mode's clocks, sets the mode's
case analysis on test_mode, scan_en and scan_clk, and sets the budgets of
section 6 plus the arrival of section 3.1, which it reads from arrival.sdc.
The resets, scan_pulses, the constant outputs and the chain pins outside
shift are named with their reasons in static_pins.sdc.

When the top reads the block flat from its netlist and SPEF, the files add
what lies inside it. These are the block's crossing bounds on its own
instances (crossings.sdc, written from the block's constraints with each
reason), the case analysis on the controllers' clock gates in shift and
capture, the capture-only bounds between clk_axi and clk_core registers,
and the reset bound from each pin. With the Liberty view the chip times
the static pins as asynchronous instead, because a view's arc on them
counts each register's clock latency, which a bound without latency cannot
take back.

8. Checks
*********

``make check-handoff`` reads the views in build/handoff/, or in the folder
that HANDOFF_VIEWS names, and fails on any missing or unread file. It runs
the checks listed below.

================  ==============================================================================
Check             Pass condition
================  ==============================================================================
Layout            LEF size equals the DEF die, every pin has the DEF's direction, use, layer and
                  shape, met1 to met4 are closed over the die, and met5 is closed exactly on the
                  DEF's met5 straps
Pin order         the table holds every signal pin once, with the DEF's edge, layer, centre and
                  size, and in rising order along each edge
Files             netlist hash equals the flow's final netlist and its cells equal the DEF's
                  logic cells, the supply netlist has the same cells, the GDS hash equals the one
                  sign-off judges, and the three SPEF hold the same nets
Test top          a generated top instantiates the block from the LEF and Liberty in a die of its
                  own (block plus 50 um a side). It loads in the router and in static timing
                  with each mode file at each corner, with no object left unmatched and no
                  unconstrained endpoint at the block's pins other than the static ones. The
                  router routes the top's ports to all 256 pins with no violation
Liberty           setup and hold slack at every pin agrees with flat timing of the routed block
                  within the tolerance of section 8.1
Flat top          the same top with the block's netlist and SPEF loads every mode file with no
                  object left unmatched, and its register-to-register slack inside the block
                  equals flat timing within the tolerance
Spare map         every spare cell of the final DEF is in the map with its master, location and
                  orientation, and fixed, and every cell of the map is in the DEF
================  ==============================================================================

8.1 Tolerance
=============

The block's port budgets count from a reference register, so a port path
shares part of its clock path with that register. Flat timing takes back
the early-to-late spread of the shared part, and a view cannot, since it
has no clock network. The view is therefore pessimistic at the outputs by
up to the late less early arrival of the clock (section 3.1), which is
up to 0.375 ns at ss, 0.202 ns at tt and 0.134 ns at ff (figures from
run P, the release run of release 2.3 at commit fc2aea9). The check
compares the view with flat timing read without that credit, and checks
the credit against the spread apart.

What is left comes from reading the view's tables between their index
points and from the pin capacitance that stands for each input's net. It
was at most 0.008 ns at ss (setup of scan_out[5] in shift and of four
s_axi_rdata bits in capture), 0.006 ns at tt and 0.002 ns at ff, at any
pin, mode and corner (figures from run P, the release run of release 2.3
at commit fc2aea9).
The tolerance is 0.03 ns, the worst such figure of the views of the
layout at commit 9283661 (0.023 ns, snap_data[5] setup) rounded up to the
next 10 ps. It is below 1% of the tightest budget (3.6 ns), so a view that
agrees within it keeps the budgets' margin.

The flat top is held to the tolerance inside the block only. Read under
the instance, each port net loses its wire from the block's last driver to
the pin (up to 0.11 ns at ss on snap_ready in run D), so its pin figures are read
but not judged.

8.2 Results
===========

The results of the check on the final views are listed below (figures from
run P, the release run of release 2.3 at commit fc2aea9).

==========  =============================================  ===================================
Check       Result                                         Runtime in run D
==========  =============================================  ===================================
Layout      pass, 258 pins, 25 met5 straps                 4 s
Pin order   pass, 256 signal pins                          with layout
Files       pass, 121,173 cells, 126,473 nets each SPEF    6 s
Test top    pass, 9 sessions each in router and timer,     with Liberty
            256 pins routed with no violation
Liberty     pass, worst -0.008 ns, within 0.03 ns          about 70 s for all sessions
Flat top    pass, internal slack equal in all 9 sessions   with Liberty
Spare map   pass, 193 groups, 3,281 cells                  under 1 s in run N
==========  =============================================  ===================================

``make handoff`` and ``make check-handoff`` took 3 min 53 s together at
four layout threads in run L, while the release run of the sign-off
command ran beside them.

8.3 Checks seen to fail
=======================

Each check was seen to fail once on a damaged copy of the views, made by
``python3 flow/handoff_damage.py --views build/handoff --out DIR --kind
KIND`` and checked by ``make check-handoff HANDOFF_VIEWS=DIR``. The damages
and what the check reported are listed below.

==============  ========================================================  ==================================================
Kind            Damage                                                    Failure seen
==============  ========================================================  ==================================================
moved-pin       wk_data[5] moved one track east in the LEF                Layout and pin order, wk_data[5]
buried-pin      wk_data[5] moved 3 um into the die in the LEF             Layout, pin order, and test top (no access point)
pin-order       two north pins swapped in the table's order               Pin order, order along north
dropped-arc     setup arc of fec_ready taken out of func at ss            Liberty, fec_ready setup has no figure
fast-arc        clock-to-output of fec_valid 0.1 ns early in func at ss   Liberty, fec_valid outside 0.03 ns
netlist         one net of the netlist renamed                            Files, netlist hash
unmatched-pin   a budget in func.sdc names wk_vaild                       Test top, unmatched port and open pin wk_valid
moved-spare     the map's first spare cell one site east                  Spare map, spare_clk_pb_000_and0 at 80.04 um
==============  ========================================================  ==================================================

9. Spare cells
**************

The block holds spare cell groups for metal-only changes. Every cell of a
group is named ``spare_<domain>_<nnn>_<cell><k>`` (for example
spare_clk_core_007_nand1), so a later frozen check can name them all as
``spare*``. A group holds the cells listed below, packed in three adjacent
rows about 27 um wide, and every cell is fixed.

==========  ===============================  =====  =================================================
Short name  Cell                             Count  Connection as delivered
==========  ===============================  =====  =================================================
flop        sky130_fd_sc_hd__sdfrtp_1        2      D on LO, RESET_B on HI, SCE on scan_en, SCD and Q
                                                    in the domain's chain, CLK on a cluster leaf
gate        sky130_fd_sc_hd__sdlclkp_4       1      CLK, GATE and SCE on LO, GCLK open
nand        sky130_fd_sc_hd__nand2_2         2      inputs on LO, output open
nor         sky130_fd_sc_hd__nor2_2          2      inputs on LO, output open
inv         sky130_fd_sc_hd__inv_2           2      input on LO, output open
and         sky130_fd_sc_hd__and2_2          1      inputs on LO, output open
or          sky130_fd_sc_hd__or2_2           1      inputs on LO, output open
mux         sky130_fd_sc_hd__mux2_2          1      inputs on LO, output open
xor         sky130_fd_sc_hd__xor2_2          1      A on LO, B on HI, output open
aoi         sky130_fd_sc_hd__a21oi_2         1      inputs on LO, output open
oai         sky130_fd_sc_hd__o21ai_2         1      inputs on LO, output open
buf         sky130_fd_sc_hd__buf_4           1      input on LO, output open
tie         sky130_fd_sc_hd__conb_1          1      the group's own tie cell, LO and HI nets named
                                                    ``spare_<domain>_<nnn>_lo`` and ``_hi``
==========  ===============================  =====  =================================================

The groups by region and domain are listed below (run P). The control
region is the west 300 um of the core, and the handshake box the settings
handshake's placement region.

==============  =======  ========  =======  =====
Region          clk_pb   clk_core  clk_axi  Total
==============  =======  ========  =======  =====
Control         5        19        18       42
Handshake box   2        4         2        8
Rest            86       54        3        143
Total           93       77        23       193
==============  =======  ========  =======  =====

Every standard cell outside the macro gaps and the strips between a macro
and the core's edge lies within 150 um (Manhattan) of a group, every
register within 250 um of a spare flop of its own clock domain, and every
spare flop within 968.8 um of a leaf of its domain's reset tree, the
distance from the block's farthest register to such a leaf (run P:
139.8 um, 240.0 um and 942.2 um at worst).

The spare flops are clocked in every mode like the registers of their
domain, and they shift in its chain, so a capture or shift pattern sees
them as ordinary scan flops that always capture 0. Nothing reads their Q in
the functional mode. The tied inputs and open outputs are not findings of
the sign-off logic check, and nothing is waived for them.

9.1 Spare map
=============

``make handoff`` writes rubythroat_bsc_spares.txt beside the other views,
from the final layout. For each group it gives the name, domain, region
(``control`` for the west control region), centre, the nearest leaf of the
domain's reset tree and its distance from the group's flops, and for each
cell its master, DEF location and orientation. ``make check-handoff``
compares the map with the final DEF, and ``make spare-coverage`` compares
every spare cell with the site where the spare stage fixed it.

9.2 A metal-only change
=======================

A change uses the nearest group of the right domain. Each input to be used
is cut from the group's LO net and joined to its new driver, and each output
is joined to its loads, by metal and vias alone. A spare flop used as a
register also needs the following.

1. D is cut from LO and joined to the new logic.
2. The clock needs no change, since CLK already hangs on a cluster leaf of
   the domain's tree. A register that must be gated uses the group's gate:
   its CLK is cut from LO and joined to the same leaf, its GATE to the
   enable, its SCE to scan_en, and the flop's CLK moved to GCLK.
3. RESET_B is cut from HI and joined to the leaf of the domain's reset
   tree that the map names, so that a reset of that domain alone clears the
   new register. A register without a reset keeps RESET_B on HI.
4. SCD and Q stay in the chain, so scan needs no change.

The change is checked by the sign-off command's frozen check against the
released database, with keep including base_layers and the spares named in
except as ``spare*``, which passes exactly when only metal and vias changed.
