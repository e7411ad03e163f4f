..
   ===========================================================================
   routing.rst  Clock trees, routing and the first sign-off runs
   ===========================================================================

Clock Trees, Routing and Sign-off
#################################

1. Global route overflow
************************

The first routed runs kept 45% of met1 and 35% of met2 for pin access. The
first global route then overflowed by 6,707 tracks, one to three an edge,
mid-channel at x of 2.0 to 3.2 mm, mostly on the equalizer's nets. The
adjustments were lowered run by run, and the flow stops at any overflow.

==========================  ==================  ==============================
met1, met2, met3, met4      Overflow (tracks)   Result
==========================  ==================  ==============================
0.45, 0.35, 0.10, 0.10      6,707               stopped
0.25, 0.20, 0.05, 0.05      23                  stopped
0.15, 0.15, 0, 0            4                   stopped
0.05, 0.05, 0, 0            0                   routed, 0 DRC, 0 antenna
==========================  ==================  ==============================

With 0.05 on met1 and met2 and 100 congestion iterations the routed run at
commit a4a9441 ends as below (build/flow/reports/final_timing.txt), and the
same figures came out of a clean clone in CI.

::

    slow  setup  worst    0.015 ns  total     0.000 ns
    slow  hold   worst    0.408 ns  total     0.000 ns
    fast  setup  worst    2.923 ns  total     0.000 ns
    fast  hold   worst    0.099 ns  total     0.000 ns

2. Clock insertion delay
************************

The clock figures of that run (``make clock-report``) miss the insertion
limit at the slow corner in every domain, while every skew within a domain
passes. The worst clk_core to clk_axi register pair also misses.

=============================  ============  ============  ============
Figure, ss, func               clk_core      clk_pb        clk_axi
=============================  ============  ============  ============
Insertion (limit 4.5 ns)       6.135         6.391         5.524
Skew (limit 0.7 ns)            0.605         0.673         0.268
=============================  ============  ============  ============

The clk_core and clk_axi means differ by 0.382 ns, and the worst pair by
0.879 ns (0.906 ns in shift). The controller output is already at about
1.6 ns, because the west control region is full and the pin buffer and the
first trunk pair sit at x of about 314 um. The trunk ends at about 3.5 ns
and the taps are reached at 4.1 to 4.3 ns. Behind them, gates of up to
1,248 registers spread widely, and padding lifts every branch to the
slowest. The figure stays open. Reaching 4.5 ns needs a smaller controller
region, gate groups cut by placement in the RTL, and a budget taken again
from the ss Liberty.

3. First whole sign-off run
***************************

The first whole run (``signoff run``, all checks, three modes at both
corners) was made on the routed GDS of commit 0b35532. It ended in SIGNOFF
FAIL. Lines from its report are listed below.

::

    PASS  placement, grid, macros, routing, lvs, corners, constrained, sdc, exceptions, goals
    FAIL  slack        63 of 66 items passed
          hold/shift/ss_100C_1v60: -0.30353 ns, u_settings_handshake.request to
          u_settings_handshake.u_request_sync.first_stage
    FAIL  electrical   777 pins over slew at ss; worst clock_gate_copy_100/SCE 4.818 ns
    FAIL  clocks       clock-pin slew at tt 1220.3 ps at u_status_handshake.receive_data
    FAIL  antenna      26 nets on met4 at hold buffers of input ports
    FAIL  drc          rule/npc.2: 53 places, each beside an and2_0
    ERROR rtl, equiv, structure, crossings, power, ir: the final netlist named a
          cell and a net alike (clk_core_gates_0), which the netlist reader refuses
    ERROR coverage, mutants: a bench run fails with no mutant on

The causes and the fixes that followed are listed below.

=====================================  ==========================================================
Cause                                  Fix
=====================================  ==========================================================
Tap cells and their nets shared names  nets take the suffix ``_net`` in the clock tree stage
Gate copies took scan_en unbuffered    ``repair_design`` after the tree
clk_axi gates had no leaf buffers      the gate and leaf step covers the clk_axi root too
and2_0 beside other cells (npc.2)      and2_0 is barred in synthesis and repair
Shift-mode hold on the synchronizers   open: the flow repairs hold in func mode alone
Antenna on port nets (met4)            open: the router's own check finds none
=====================================  ==========================================================

Not run yet: a whole sign-off run with every bench run passing, so coverage,
mutants and gate simulation of both netlists are still unjudged.

4. Second whole sign-off run
****************************

A second whole run on the routed GDS of commit 670b68e, which has these
fixes, was stopped before its routing, IR and deck checks ended. Of the
checks that finished, equiv, parasitics, power, grid, macros, placement and
corners passed, where the first run had failed or could not run equiv,
parasitics and power. Still failing there: structure (one item),
crossings (one item), antenna, electrical, slack and gate simulation of the
two failing bench runs. The routed figures of that commit are below.

::

    slow  setup  worst   -0.258 ns  total   -10.549 ns
    slow  hold   worst    0.480 ns  total     0.000 ns
    fast  setup  worst    2.828 ns  total     0.000 ns
    fast  hold   worst    0.033 ns  total     0.000 ns

