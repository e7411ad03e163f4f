..
   ===========================================================================
   first_synthesis.rst  First full synthesis and the choice of EQ_TAPS
   ===========================================================================

First Full Synthesis
####################

The first full synthesis of ``rubythroat_bsc`` ran at commit 14f875b, with
EQ_TAPS = 16, the slow-corner Liberty (ss, 1.60 V, 100 C), every register
kept under its own name and the clock gates of the RTL. Its results are
listed below (``make synth``, build/synth/results.txt).

=============================  ==============
Figure                         Value
=============================  ==============
Cells, macros included         89,565
Registers                      12,748
Area, macros included          3,680,585 um2
Macro area                     2,848,445 um2
Standard-cell area             0.832 mm2
=============================  ==============

The outline allows at most about 0.93 mm2 of cells with the taps, which
the floorplan puts at about 0.066 mm2. The equalizer is about 47,800 cells
at 16 taps, so each further pair of taps adds about 6,000 cells and
0.06 mm2. At 18 taps the cells and taps would come to about 0.96 mm2 and
break the 7 mm2 die, while 16 taps give the count nearest 90,000 cells
within the area. EQ_TAPS therefore stays at 16.

The count moved with later RTL changes. At commit e1852bf the netlist has
89,597 cells and 0.858 mm2 of cells, and the floorplan gives a die of
5,156.0 x 1,356.4 um (6.994 mm2) at 55.00% utilization.
