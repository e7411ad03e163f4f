..
   ===========================================================================
   integration.rst  Notes for the chip integrator
   ===========================================================================

Rubythroat-BSC Integration Notes
################################

1. Views
********

The block is handed to chip integration as the views below, all built by
``make handoff`` from a clean checkout into build/handoff/.

=================  ===============================================  ==========================
View               File                                             Use
=================  ===============================================  ==========================
GDS                rubythroat_bsc.gds                               chip assembly
Abstract LEF       rubythroat_bsc.lef                               chip floorplan and routing
Liberty            rubythroat_bsc_<corner>.lib, one per corner      chip timing
Netlist            rubythroat_bsc.v                                 chip netlist and LVS
SPEF               rubythroat_bsc_<corner>.spef                     flat chip timing
Constraints        func.sdc, shift.sdc, capture.sdc                 chip constraints per mode
Pin order          rubythroat_bsc.pins                              chip floorplan
=================  ===============================================  ==========================

Each timing view is written in a session with one corner loaded, from
constraints without the driving-cell lines, so that the fast view keeps the
fast clock-to-output.

2. Clocks and resets
********************

All clocks and resets enter on the west edge. clk_axi must be edge-aligned
with clk_core at the pins, because the two are timed as one family with
one clk_core period between them. clk_pb is asynchronous to both. Each
reset must be held low for at least 250 ns, with every clock running, and
may be asserted and released at any time relative to the others.

3. Test
*******

The chip's test controller drives test_mode, scan_en, scan_pulses and
scan_clk. scan_clk must be low while scan_en changes, and its capture edge
must follow the last functional pulse of the clock controllers. Eight scan
chains run from scan_in[7:0] to scan_out[7:0]. Chains 0 to 4 are in the
clk_pb domain, 5 and 6 in clk_core and 7 in clk_axi. The chain lengths are
given in the hand-off's chain list.

4. Power
********

The supply pins are the met5 straps of vccd1 and vssd1. The block's own
static drop is judged against its full limit of 3% in this release. Because
the drops of the levels add, the chip's grid and this block must share the
limit, and the chip's own budget must be set with that in mind.
