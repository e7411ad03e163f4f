..
   ===========================================================================
   placement_timing.rst  Placed timing brought within 5% of the period
   ===========================================================================

Placed Timing
#############

Placed timing is judged at the slow corner with scan flops, clock gates,
5% derates and the 0.25 ns setup uncertainty in, with ideal clocks
(``make place place-timing``). The target is a WNS no worse than -0.45 ns,
5% of the 8.928 ns period. The runs are listed below.

=====================  ==========  =========  ==========  ===========================================
Run                    WNS (ns)    TNS (ns)   Cells       Worst path
=====================  ==========  =========  ==========  ===========================================
before 29097fe         -1.022      -34.3      92,673      selector sum compare to symbol multiplexer
29097fe                -1.373      -26.1      89,222      equalizer final sum to output
e1852bf                -0.400      -17.1      89,597      equalizer 12 x 4 part products
=====================  ==========  =========  ==========  ===========================================

The first placement showed the selector's 24-bit comparison of the frame
sums feeding the output symbol multiplexer in the same cycle, about 28
levels of logic. The read words now wait one cycle in a choice stage while
the comparison is registered (commit 29097fe).

That exposed the equalizer. Its final sum added four group sums, rounded
and saturated in one cycle, and its product stage formed two 12 x 6
products and their difference in one cycle. The error FIFO head also drove
about 770 loads of the tap update. Commit e1852bf adds a pair-sum stage,
splits each product into three 12 x 4 parts, gives each group of four taps
its own copy of the FIFO head, and registers the selector's offset limits
from FRAME_LEN so that no adder sits ahead of the offset compares.

Lines from the e1852bf run (build/flow/reports) are listed below.

::

    func     wns   -0.400 ns  tns    -17.065 ns  hold    0.202 ns
    capture  wns   -0.400 ns  tns    -17.065 ns  hold    0.202 ns
    shift    wns    2.584 ns  tns      0.000 ns  hold    0.202 ns

The carrier loop's six stages at that run are listed below, with the
arrival at each stage register including the clock-to-output.

=====  ====================  ============  ==========
Stage  Register              Arrival (ns)  Slack (ns)
=====  ====================  ============  ==========
1      derotator product     8.006         0.216
2      derotator sum         6.883         1.322
3      slicer                7.547         0.660
4      phase detector        6.819         1.357
5      loop filter and NCO   7.158         0.828
6      sine table            7.303         0.958
=====  ====================  ============  ==========

Not checked at this stage: the clock tree, hold at the fast corner and any
path with extracted parasitics.
