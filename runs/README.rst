..
   ===========================================================================
   README.rst  Table of flow runs
   ===========================================================================

Runs
####

Each run of the flow that decided something is listed below. Timing is at
ss, 1.60 V, 100 C in func mode unless noted; placed figures use ideal
clocks, and routed figures come from the flow's own extraction with the
kit's calibre rules. Area is standard-cell area without taps.

=======================  ===============  ==========  =========  ==========  ==========  ========  =======  ==========
Run                      Stage reached    WNS (ns)    TNS (ns)   Hold (ns)   Overflow    DRC       Antenna  Area (mm2)
=======================  ===============  ==========  =========  ==========  ==========  ========  =======  ==========
before 29097fe           placement        -1.022      -34.3      +0.20       0 (trial)   n/a       n/a      0.845
29097fe                  placement        -1.373      -26.1      +0.202      n/a         n/a       n/a      0.833
e1852bf                  placement        -0.400      -17.1      +0.202      n/a         n/a       n/a      0.858
e1852bf, adjust 0.45     global route     n/a         n/a        n/a         6,707       n/a       n/a      0.858
a4a9441, adjust 0.25     global route     n/a         n/a        n/a         23          n/a       n/a      0.858
a4a9441, adjust 0.15     global route     n/a         n/a        n/a         4           n/a       n/a      0.858
a4a9441, adjust 0.05     detailed route   +0.015      0.000      +0.099 ff   0           0         0        0.858
670b68e, adjust 0        detailed route   -0.258      -10.5      +0.033 ff   0           0         0        0.86
c85098d flow, 11595a8    detailed route   -0.647      -261.8     +0.102 ff   0           0         0        0.859
ab236db, ECO             detailed route   -0.048      -0.45      +0.153 ff   0           0         0        0.861
3096918                  detailed route   +0.079      0.000      +0.136 ff   0           0         0        0.866
709657b                  detailed route   +0.037      0.000      +0.126 ff   0           0         0        0.864
9283661                  detailed route   +0.038      0.000      +0.127 ff   0           0         0        0.864
59c63f4 RTL, int1        detailed route   -0.663      -64.5      +0.143 ff   0           0         0        n/a
int3 (transfer west)     detailed route   -2.286      -103.1     +0.141 ff   0           0         0        n/a
int7 (trees held)        detailed route   -1.803      -697.4     +0.144 ff   0           0         0        n/a
37b7a77, run D           detailed route   -0.978      -17.5      +0.141 ff   0           0         0        n/a
int9 (reset repeaters)   detailed route   +0.034      0.000      +0.142 ff   0           0         0        n/a
int10 (by timing)        detailed route   +0.051      0.000      +0.138 ff   0           n/a       n/a      n/a
int11 (clk_pb slices)    detailed route   -0.076      -0.320     +0.139 ff   0           n/a       n/a      n/a
int12 (for routes)       detailed route   -0.936      -0.943     +0.142 ff   0           n/a       n/a      n/a
int13 (clk_axi hubs)     detailed route   +0.029      0.000      +0.139 ff   0           n/a       n/a      n/a
int14 (SRAM pin strips)  detailed route   +0.005      0.000      +0.144 ff   0           n/a       n/a      n/a
int15 (strong ECO bufs)  detailed route   +0.001      0.000      +0.144 ff   0           n/a       n/a      n/a
int16 (handshake box)    detailed route   +0.055      0.000      +0.140 ff   0           n/a       n/a      n/a
int17 (pads undone)      detailed route   +0.041      0.000      +0.139 ff   0           0         0        n/a
int18 (capture setup)    detailed route   +0.048      0.000      +0.135 ff   0           0         0        n/a
int19 (capture first)    detailed route   +0.033      0.000      +0.141 ff   0           0         0        n/a
int20 (freed resets)     detailed route   -0.681      -110.7     +0.141 ff   0           n/a       n/a      n/a
int21 (strips removed)   detailed route   +0.023      0.000      +0.143 ff   0           0         0        n/a
94e70c8, run F           detailed route   +0.023      0.000      +0.143 ff   0           0         0        n/a
int22 (mode ECO rounds)  detailed route   +0.044      0.000      +0.143 ff   0           0         0        n/a
int23 (reset pin nets)   detailed route   +0.054      0.000      +0.136 ff   0           0         0        n/a
7a25c61, runs G and H    detailed route   +0.054      0.000      +0.136 ff   0           0         0        n/a
7519c8f, run I, 1.1      detailed route   +0.054      0.000      +0.136 ff   0           0         0        0.862
ECO 1, first trial       detailed route   +0.048      0.000      +0.058 ff   1           0         0        n/a
ECO 1, second trial      detailed route   +0.009      0.000      +0.135 ff   0           0         0        n/a
ECO 1, third trial       detailed route   +0.051      0.000      +0.134 ff   0           0         0        n/a
ECO 1, fourth trial      detailed route   +0.047      0.000      +0.134 ff   0           0         0        n/a
e550d17, run J, 1.2      detailed route   +0.047      0.000      +0.134 ff   0           0         0        n/a
e83fd46, runs P2 and K   detailed route   +0.264      0.000      +0.138 ff   0           0         0        0.860
2.0 trial P3, clusters   detailed route   +0.262      0.000      +0.146 ff   0           0         0        0.860
380764c, run L, 2.0      detailed route   +0.262      0.000      +0.146 ff   0           0         0        0.860
2.1 trial T1, old order  detailed route   +0.127      0.000      +0.141 ff   0           n/a       n/a      n/a
2.1 trial T2, cells      detailed route   +0.224      0.000      +0.145 ff   0           n/a       n/a      n/a
2.1 trial T3, channel    detailed route   +0.228      0.000      +0.143 ff   0           n/a       n/a      n/a
2.1 trial T4, 200 um     detailed route   +0.308      0.000      +0.142 ff   0           n/a       n/a      n/a
2.1 trial T5, row area   detailed route   +0.280      0.000      +0.144 ff   0           0         0        n/a
236593c, run M           detailed route   +0.362      0.000      +0.144 ff   0           0         0        n/a
3de66e8, run N, 2.1      detailed route   +0.231      0.000      +0.141 ff   0           0         0        n/a
fcc2b5f, run O, 2.2      detailed route   +0.364      0.000      +0.146 ff   0           0         0        n/a
21ee9c9, run P, 2.3      detailed route   +0.169      0.000      +0.134 ff   0           0         0        n/a
=======================  ===============  ==========  =========  ==========  ==========  ========  =======  ==========

For run I, the release run of release 1.1, the area is the standard-cell
area of the floorplan's report (``reports/floorplan.txt``); after the clock trees, repair
and hold buffers the final design holds 1.221 mm2 of standard cells
without taps and fill (1.227 mm2 in ECO 1's first trial).

For the trials and runs of release 2.1 the flow figures come from each
final stage, and the area column reads n/a: the spare groups add 0.033 mm2
of cells to release 2.0's. The trials were run one after another in one
build folder, so only the last kept its router and antenna counts.

For int10 to int16 and int20 the router and antenna counts were not kept
(their build folders were deleted for disk space), so they read n/a; every
routed run ended its global route with no overflow, which the flow
requires.

The records are listed below.

=========================  =====================================================
Record                     Decision
=========================  =====================================================
``first_synthesis.rst``    cell count and area, EQ_TAPS kept at 16
``placement_timing.rst``   RTL stages split until placed WNS was within 5%
``routing.rst``            layer adjustments, clock insertion, first sign-off
``closing.rst``            placement repair, clock trees, reset trees, ECO, runs A to C
``closure.rst``            function fixes, layout classes, reset trees, run D,
                           int9 to int23 and runs E to G
``release.rst``            release 1.1: run I, the hand-off and the release run
``signoff.csv``            figures of sign-off run P (rubythroat_bsc) and run J
                           (rubythroat_bsc-eco1), written by ``signoff run --record``
``eco1.rst``               ECO 1 on the routed release: patch, leaves, chains, timing,
                           four trials and release 1.2's run J
``power.rst``              release 2.0: power analysis, measures, trials P2 and P3,
                           and the release run L
``power/``                 power analysis tables, written by
                           ``scripts/power_analysis.py`` from sign-off runs
``spares.rst``             release 2.1: spare groups, the stage, coverage, clocks,
                           trials T1 to T5, run M and the release run N
``defects.rst``            release 2.2: five defects of release 2.1, their repairs,
                           the unit runs against release 2.1 and the release run O
``missed_word.rst``        release 2.3: the missed unique word, its repair, the unit
                           runs against release 2.2 and the release run P
=========================  =====================================================
