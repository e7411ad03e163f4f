..
   ===========================================================================
   release.rst  Release 1.1, its sign-off and release runs
   ===========================================================================

Release 1.1
###########

1. Runs
*******

Release 1.1 is commit 7519c8f. Its layout is the one that run H signed
off at 7a25c61; the commits between them move the unit benches onto the
simulator in one runner and list one unit run as a miss, and change no
RTL, constraint or layout script. Every run below started from a clean
checkout of 7519c8f placed beside the lock, with an empty build folder.

==========================  ================  ==================================================
Run                         Time              Verdict
==========================  ================  ==================================================
``make signoff`` (run I)    95 min            SIGNOFF PASS, 29 passed; frozen, rebuilt, levels,
                                              faults and record had nothing to judge. Every
                                              project check passed but one unit run, so the
                                              target failed (section 3)
``make handoff``            1 min 56 s        pass, 24 files
``make check-handoff``      2 min 4 s         pass, 36 checks
``signoff run --release``   76 min            SIGNOFF PASS, 30 passed, the record check among
                                              them; frozen, rebuilt, levels and faults had
                                              nothing to judge
==========================  ================  ==================================================

The sign-off run of ``make signoff`` wrote ``runs/signoff.csv`` with
``--record``. The file came out equal to run H's, figure for figure. The
release run, ``signoff run signoff/rubythroat_bsc.toml --release`` with its
own output folder, started once the sign-off run of ``make signoff`` had
ended, and the hand-off ran beside it, which explains the hand-off's longer
times.

The last lines of the two sign-off runs were as follows, with some of the
release run's check lines::

    make signoff:  SIGNOFF PASS rubythroat_bsc: 29 passed; not applicable: frozen,
                   rebuilt, levels, faults, record
    --release:     PASS  electrical   28 of 28 items passed, 909 s
                   PASS  slack        66 of 66 items passed, 933 s
                   PASS  clocks       27 of 27 items passed, 1676 s
                   PASS  lvs          11 of 11 items passed, 2812 s
                   PASS  drc          3 of 3 items passed, 4516 s
                   PASS  record       16 of 16 items passed, 0 s
                   SIGNOFF PASS rubythroat_bsc: 30 passed; not applicable: frozen,
                   rebuilt, levels, faults

Beyond a plain run, the release run ran every check with nothing left
out, compared the run's 16 main figures with ``runs/signoff.csv`` (the
record check, which the plain run with ``--record`` only writes), and
required that none of its checks be open. Every figure agreed, and no
check of the command is on the pending list. The project's own row for
demod_exact256 is not one of the command's checks, so the release run did
not judge it; it stays open in the project's own checks (section 3).

2. Figures
**********

Setup and hold slack of sign-off's timing, with its extraction and 5% OCV,
are listed below in ns for each mode and corner.

=========  ===============  ===============  ===============  ===============  ===============  ===============
Mode       Setup ss         Setup tt         Setup ff         Hold ss          Hold tt          Hold ff
=========  ===============  ===============  ===============  ===============  ===============  ===============
func       +0.130           +2.437           +2.964           +0.505           +0.225           +0.125
capture    +0.130           +2.437           +2.964           +0.505           +0.225           +0.125
shift      +0.610           +4.290           +5.851           +0.214           +0.106           +0.050
=========  ===============  ===============  ===============  ===============  ===============  ===============

The other figures of run I are listed below.

==========================================  ==========================================
Figure                                      Run I
==========================================  ==========================================
Recovery at ss, removal at ff, worst         +1.167 ns and +0.485 ns (func)
Clock insertion at ss, worst mode           4.366 (clk_core), 4.068 (clk_pb), 4.233 ns
Skew within each domain at ss               0.355, 0.378, 0.287 ns
clk_core and clk_axi pair at ss             0.440 ns in shift
Clock-pin slew at tt                        127.23 ps, 0 of 13,575 pins over 150 ps
Static IR drop                              0.15% vssd1, 0.07% vccd1
Power at tt, func                           266.7 mW (estimate, section 4)
Coverage                                    97.5% lines, 96.7% branches
Mutants caught                              30 of 30 all, 18 of 20 control
Cells                                       89,268 synthesized, 127,633 placed
==========================================  ==========================================

3. Project checks
*****************

Every project check of ``make signoff`` passed but one: the clock report (0
of 66 figures fail), scan shift through the eight chains (13,535 flops, 0
errors), four-state (7,312 checks), the clock controllers at the nominal
period and at +/-50 ppm, the +/-50 ppm runs over 100,000 symbols, the
cycle-exact demodulator comparison (eleven cases) and the flow gate.

The unit benches ran for the first time through the simulator, from one
runner. 32 of the 33 unit runs passed. demod_exact256 failed, as it fails
outside the release too. It checks that every 256-QAM decision is right
from the line fill on, and on the simulator's symbol draw 6 decisions at
symbols 152 to 179 are outer points sliced one level inward. In that
stretch the carrier loop's frequency term walks before lock, and the phase
reaches 1,090/65,536 of a turn (6.0 degrees), which moves the 256-QAM
corner by more than half a decision spacing. The run fails at 3 of 12
seeds of the simulator and at 5 of 20 seeds of the open simulator that ran
it before, so it had passed by the draw of one seed. The demodulator
specification promises lock, not right decisions, before carrier_lock, so
the run asserts more than the specification. It stays in, as a listed miss
(``signoff/pending``, row unit_demod_exact256), and ``make signoff``
fails while it fails.

4. Power
********

Sign-off's power of 266.7 mW is made of 49.7 mW in the clock network,
42.0 mW in the registers, 64.6 mW in logic and 110.4 mW in the SRAMs. Of
the SRAMs' part, 31.4 mW come from the kit's typical-only SRAM views under
the bench's workload (31.2 mW internal power, 3.09 mW for each 512x32 macro
and 2.15 mW for each 256x32 macro, almost all of it at the clock pins,
which every macro sees each cycle, and 0.17 mW leakage). The other 79.0 mW
are the specification's per-macro figures (8 mW for each of eight 512x32
macros and 5 mW for each of three 256x32 macros), which the locked
configuration adds to each instance. Since no other SRAM view exists, the
SRAMs' part, and with it the total, is an estimate.

5. Crosstalk warning
********************

In the last round of the layout's ECO, repair printed a warning that
switching neighbours could flip 14 nets ahead of set or reset pins, the
worst of them by 0.70 of the supply, and named that one net. The
router's documentation describes neither how the figure is made nor a
way to list the other 13 nets. It is read here as an estimate of the
charge that neighbours switching together couple onto a net. Such an
estimate leaves out the victim's own driver, which holds the net against
the step (here a buf_16 for the named net), the timing windows of the
neighbours, and whether they can switch together at all. The reset trees
switch only when a reset is asserted or released, but a pulse that
reaches an asynchronous reset pin in operation would clear its register.
No check judges this, and it stays a listed weakness.

``make reset-coupling`` lists the 681 nets that reach a RESET_B or SET_B
pin directly or through buffers and inverters, with their drivers and
routed lengths, and the share of their capacitance that couples to
neighbours in sign-off's ss extraction of run I. That share is the step
that every neighbour switching together could put on a net whose driver
did not hold it. It cannot be matched with the warning's figure: the named
net,
``_009334__fanout_4_net1401_repeater_net3161``, is a held repeater net of
a reset pin (``reset_spine`` rule), driven by a buf_16 over 1,408 um to
one buf_16, with 0.258 pF in all, 0.074 pF of it coupled (a share of
0.29), and no neighbour above 0.02 of its capacitance. The nets with the
largest shares are listed below. Most are stubs of a few micrometres
whose whole capacitance is under 1 fF. 43 of the 681 nets have a share of
0.5 or more.

==============================================  ===========  =====  ==========  ========  =====
Net                                             Driver       Loads  Length um   Total pF  Share
==============================================  ===========  =====  ==========  ========  =====
net13693                                        inv_1        1      2.5         0.0005    0.80
net13841                                        inv_1        1      1.5         0.0003    0.72
scan_en_port_net363_fanout_4_net3013            clkbuf_1     1      3.2         0.0007    0.71
net85884                                        buf_1        1      2.7         0.0006    0.71
net85843                                        clkbuf_2     1      2.8         0.0006    0.67
_009334__fanout_4_net1401_repeater_net3165      buf_16       1      429.7       0.0679    0.66
_009318__fanout_2_net981                        buf_16       1      3.2         0.0008    0.64
_009334__fanout_2_net1384                       buf_16       1      4.8         0.0011    0.64
_009334__fanout_0_net1270                       buf_8        1      9.0         0.0021    0.63
_009318__fanout_0_net949                        buf_8        2      17.0        0.0036    0.63
_009318__fanout_0_net932                        buf_8        1      1.8         0.0005    0.62
_009322__fanout_0_net999                        buf_8        5      162.3       0.0364    0.61
_009318__fanout_1_net966                        buf_16       1      6.7         0.0013    0.60
_009322__fanout_0_net1048                       buf_8        1      2.5         0.0006    0.60
==============================================  ===========  =====  ==========  ========  =====

6. Not run or not checked
*************************

The release run judged the same layout as run H, so it adds the record
check and nothing new about the design. The SRAMs' timing and power rest on their typical-only views, so those
figures are estimates. The deck checks neither DRC density nor the SRAMs'
insides. No check judges crosstalk (section 5).
