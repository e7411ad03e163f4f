# ============================================================================
# context.sdc  Block instance, corner and port budgets at the chip top
# ============================================================================

# The chip sets bsc_corner to the corner of its session, and bsc_instance
# where the block is not u_bsc. Each mode file sets bsc_mode and its clocks,
# then sources this one.
if {![info exists bsc_instance]} {
    set bsc_instance u_bsc
}
if {![info exists bsc_corner]} {
    error "context.sdc: set bsc_corner to ss_100C_1v60, tt_025C_1v80 or ff_n40C_1v95 before reading the constraints"
}

set handoff [file dirname [info script]]
source $handoff/arrival.sdc

# ----------------------------------------------------------------------------
# Block objects
# ----------------------------------------------------------------------------

# Pins inside the block exist only where the block is read as its netlist
proc bsc_pins {patterns args} {
    return [get_pins {*}$args [lmap pattern $patterns {string cat $::bsc_instance / $pattern}]]
}

set bsc_flat [expr {[llength [get_cells -quiet $bsc_instance/*]] > 0}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The block counts each budget from the clock at its registers. A top
# without those registers adds the arrival behind the clock pin, late for
# the launch of max delays and the capture of min delays, early otherwise.
proc bsc_arrival {clock side} {
    set times [dict get $::bsc_arrival $::bsc_mode $::bsc_corner $clock]
    return [lindex $times [expr {$side eq "early" ? 0 : 1}]]
}

proc bsc_input_budget {clock max ports} {
    set_input_delay -clock $clock -max [expr {$max + [bsc_arrival $clock late]}] $ports
    set_input_delay -clock $clock -min [bsc_arrival $clock early] $ports
}

proc bsc_output_budget {clock max ports} {
    set_output_delay -clock $clock -max [expr {$max - [bsc_arrival $clock early]}] $ports
    set_output_delay -clock $clock -min [expr {-[bsc_arrival $clock late]}] $ports
}

# ----------------------------------------------------------------------------
# Ports of the top
# ----------------------------------------------------------------------------

# The top's ports stand for the neighbours, which drive and load each pin as
# the block's own budgets assume
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_inputs]
set_load 0.015 [all_outputs]
set_max_transition 0.75 [current_design]

# ----------------------------------------------------------------------------
# Margins
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so inside a flat block they get 10%
# each way
set sram_cells [get_lib_cells -quiet {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
if {[llength $sram_cells] > 0} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
}

# The block's Liberty view gives clock-to-output without derates, so the
# derates above apply to it as to a cell, while its setup and hold values
# already hold them (checked against flat timing to within 0.03 ns).
