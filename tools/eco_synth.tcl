# ============================================================================
# eco_synth.tcl  Synthesis of an ECO logic module alone
# ============================================================================

set top      $::env(ECO_TOP)
set out      $::env(ECO_SYNTH_DIR)
set cell_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# ----------------------------------------------------------------------------
# Libraries and cell rules
# ----------------------------------------------------------------------------

read_liberty $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cell_dir/lef/sky130_fd_sc_hd.lef

# The list of the design's synthesis, so that the patch uses the same cells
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
set_port_buffer -none
set_thread_count $::env(THREADS)
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

read_rtl -top $top $::env(ECO_RTL)
read_sdc $::env(ECO_SDC)

synthesize

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_netlist -flat -noattr $out/$top.v
