# ============================================================================
# synth.tcl  Synthesis of rubythroat_bsc at the slow corner
# ============================================================================

set top      rubythroat_bsc
set out      $::env(SYNTH_DIR)
set threads  $::env(THREADS)
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The cell library goes first because it sets the units. The SRAM views are
# the run-time copies without the 0.04 ns pin slew limit.
read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}

read_lef -tech $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_dir/lef/sky130_fd_sc_hd.lef
foreach view $::env(MACRO_LEFS) {
    read_lef $view
}

# Scan flops and enable flops are left to scan insertion, and clock gates
# without a test enable would break the chains. and2_0 beside other cells
# broke the kit's npc.2 spacing rule at 53 places in the routed block.
set_dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__sdlclkp_1
    sky130_fd_sc_hd__sdlclkp_2
}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------

# Registers keep their RTL names and polarity, because the sign-off RTL check
# pairs them by name and cannot follow merged or constant registers.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------

set sources {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] "\n"] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend sources $line
    }
}
close $list

read_rtl -top $top {*}$sources
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -stages $out/stages
write_hints $out/stages

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -group_count 20 > $out/paths.txt
file delete $out/paths_by_clock.txt
foreach clock [all_clocks] {
    report_checks -to $clock -path_count 5 -format end >> $out/paths_by_clock.txt
}
write_register_record -flat $out/registers.txt
write_netlist -flat $out/$top.v
