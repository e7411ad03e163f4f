..
   ===========================================================================
   closing.rst  Timing closure, clock trees and the RTL freeze
   ===========================================================================

Timing Closure and Clock Trees
##############################

1. Placement
************

Placement repaired design rules only, and the placed netlist of 670b68e
missed by 0.584 ns at ss in the equalizer's product stage and the front
end's position update. Placement now also repairs setup, without rebuilding
logic, and the same netlist placed at +0.278 ns in func and capture (commit
c85098d). Cell area rose by 0.018 mm2.

2. Equalizer sums
*****************

With clock trees in, the equalizer's group stage (twelve part products of
four taps in one cycle) missed by up to 0.70 ns, while the next stage added
only two group sums. The taps are now summed in pairs (six terms into 25
bits) and the next stage adds four pair sums, with the stage count and the
result unchanged (ab236db). On the tree of that time the routed worst slack
went from -0.647 to -0.184 ns.

3. Clock trees
**************

The trunks were padded fishbones of paired clkbuf_16. The pin buffer and
first trunk pair had been pushed out of the west region to x = 310 um, every
branch was padded to the slowest tap, and the pairs left only 0.15 ns to
pessimism removal on a path inside the equalizer. The tree is now an
express line of single cells with hubs, taps and clusters of at most ten
registers (be95382). The routed figures at ss in func are listed below
(``make clock-report``, limits 4.5 ns and 0.7 ns).

=============================  ==================  ==================
Figure                         Before (670b68e)    After (be95382)
=============================  ==================  ==================
Insertion clk_core, ns         6.496               4.11
Insertion clk_pb, ns           6.888               4.18
Insertion clk_axi, ns          6.140               3.99
Skew clk_core, ns              0.673               0.47
Skew clk_pb, ns                1.330               0.44
Skew clk_axi, ns               0.211               0.19
Worst clk_core/clk_axi pair    0.567               0.34
Figures failed, all modes      18 of 66            0 of 66
=============================  ==================  ==================

The floorplan's trunk model (``make trunk``) now times the same structure
and reaches its latest register at 4.49 ns.

4. Reset and scan-enable nets
*****************************

With the new tree the recovery paths from the clk_pb reset synchronizer
missed by 0.97 ns: repair had left each reset net as a chain of about 45
slew buffers. Nets of more than 200 pins that are not clocks now get a
buffer tree by place at placement (ca8db82). The recovery slack at
placement went from 1.58 to 3.14 ns, and scan_en gets the same kind of tree.

5. ECO stage
************

The ECO is now a stage between routing and the final views (3096918). It
repairs slew, setup with 0.05 ns in hand and hold with 0.05 ns on the
routed design's own extraction. A hold margin of 0.15 ns there padded 1,918
ends, and their cells broke the slew limit on 23 nets; with 0.05 ns it
padded 49 and left none.

6. Antennas
***********

The last whole sign-off run found 26 to 30 nets over the met4 side-area
ratio, mostly input ports into hold buffers, while the router's check found
none. Both read the same rules, but the kit's cell LEF also gives the diode
cell's pin a gate area, so a diode counted as more gate and cut the ratio
fourfold. The flow now reads a run-time copy without it (flow/cell_views.sh),
and the routed design has no violation by the sign-off view of the library.

7. The routed design
********************

The whole flow at 3096918 (5 min 11 s from synthesis to the final
views) gives the figures below (build/flow/reports/final_timing.txt).

::

    slow  setup  worst    0.079 ns  total     0.000 ns
    slow  hold   worst    0.506 ns  total     0.000 ns
    fast  setup  worst    2.893 ns  total     0.000 ns
    fast  hold   worst    0.136 ns  total     0.000 ns

Global routing had no overflow, and the router reported no violation and
no antenna fault, before and after the ECO.

8. Whole sign-off runs
**********************

Run A was made on the routed GDS of commit 3096918 (``signoff run``, all
checks, three modes at three corners, 55 minutes, ``--record`` into
runs/signoff.csv). Lines from its report are listed below.

::

    PASS  slack        66 of 66 items passed
    PASS  ir, drc (0 markers), lvs, routing, placement, grid, power, macros
    PASS  bench, coverage (95.8% lines, 94.0% branches), gatesim, equiv, rtl
    FAIL  crossings    rst_pb_n reaches 146 clock gate enables in func;
                       the scan_in entry matches no crossing
    FAIL  electrical   497 pins over slew at ss, worst clock_gate_copy_289/SCE
                       1.531 ns; 15 ports with no buffer
    FAIL  clocks       clock-pin slew at tt 211.7 ps against 150 ps at 640
                       of 13,640 pins
    FAIL  sdc          set_max_delay of 40 ns on the reset pins in shift and
                       capture, above the 8.928 ns period
    FAIL  mutants      all: 22 of 30 caught (26 needed); control: 14 of 20
    SIGNOFF FAIL

The causes and fixes are listed below.

===========================================  ===============================================
Cause                                        Fix
===========================================  ===============================================
Synthesis built the clk_pb freeze selection  kit multiplexer cells for the reset and freeze
with a consensus term of the pin             selections (f918ac5)
scan_in is timed in every mode               the crossing entry is dropped (355bd36)
Repair leaves constant nets alone            the ECO lifts the case analysis of scan_en and
                                             test_mode for its design repair (0216def)
Small cluster buffers                        the ECO sizes tree cells up where their sinks
                                             see more than 0.22 ns at ss (0216def)
Timing repair took port buffers out          the ECO puts a buffer on every bare port
The test-mode reset bound of 40 ns           back to 8.928 ns in every mode (df23087)
===========================================  ===============================================

The ECO's clock-cell sizing sped up clk_core more than clk_axi: insertion at
ss is now 3.98 ns for clk_core and 4.19 ns for clk_axi, and the worst
register pair between them is 0.705 ns in func and 0.775 ns in shift and
capture against 0.7 ns (``make clock-report`` at 709657b). The figure stays
open; the clk_axi root delay is matched in the tree step, before the ECO.

Run B was started on the routed GDS of commit 709657b and stopped after
its first checks: parasitics failed 90 nets with no or partial parasitics,
the port nets that the ECO's new port buffers had left without wires. 9283661
takes that step out of the ECO and repairs slew again after its hold repair.
Run C was then made on the routed GDS of 9283661 with the checks that the
layout changes touch. Lines from its report are listed below.

::

    PASS  crossings    13 of 13 items passed
    PASS  placement, antenna, parasitics, sdc, routing
    PASS  slack        66 of 66 items passed (setup +0.183 ns, hold +0.040 ns)
    FAIL  electrical   slew: 22 pins over at ss, worst s_axi_bresp[0] 1.245 ns;
                       port_buffers: rst_axi_n, s_axi_bready, s_axi_rready,
                       scan_pulses
    FAIL  clocks       clock-pin slew at tt 198.5 ps at 254 of 13,640 pins
    SIGNOFF FAIL (partial)

Run C did not run DRC, LVS, IR, power, gate simulation or the function
checks. The ECO's last changes (cell sizes and hold cells) stay within the
kinds of cells that run A judged clean, but DRC and LVS of the final layout
are not judged.

9. Other checks
***************

The scan shift simulation of the netlist of 9283661 passes on 8 chains of
13,600 flops in 3,840 shifts, and the floorplan check passes on its placed
design. The clock controller simulation, the four-state simulation and the
100,000-symbol runs at +50 and -50 ppm pass on the frozen RTL. The
equivalence job matched 1,567 of 1,568 clock gate copies at 3096918; the one
whose enable repair rebuilt is kept, and that job ended undecided at
1,395 s.
