# ============================================================================
# settings.tcl  Layout settings and floorplan targets
# ============================================================================

set design      rubythroat_bsc
set flow_dir    $::env(FLOW_DIR)
set threads     [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

set cell_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set tech_lef    $cell_dir/techlef/sky130_fd_sc_hd__nom.tlef
set cell_lef    [expr {[info exists ::env(CELL_LEF)] ? $::env(CELL_LEF) : ""}]
set slow_lib    $cell_dir/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set track_file  $::env(PDK_ROOT)/sky130A/libs.tech/openlane/sky130_fd_sc_hd/tracks.info
set macro_lefs  $::env(MACRO_LEFS)
set macro_libs  $::env(MACRO_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline was frozen with the RTL at 55% starting utilization, and the
# die may not grow past the limit of the specification
set site                  unithd
set die_width             5133.5
set die_height            1351.4
set die_margin            5.0
set max_die_area          6937412
set utilization           0.55
set utilization_tolerance 1.0

# SRAM rows whose top edge stood 2.5 um or more off this grid overflowed in
# global routing, so every top edge is held about 0.8 um above a multiple
# of 6.9 um.
set sram_grid        6.9
set sram_grid_offset 0.8
set sram_grid_window {0.5 1.5}

set macro_gap        60.0
set macro_halo_x     2.0
set macro_halo_y     3.0
set west_region      300.0
set alignment_start  2000.0
set loop_state_start 960.0

# Group, master, instance pattern, count, row, start (x from the core edge)
set macro_groups {
    snapshot   sky130_sram_1kbyte_1rw1r_32x256_8 {bank_[ab]}      2 north west_region
    working    sky130_sram_2kbyte_1rw1r_32x512_8 {_wk\.|working}  4 north alignment_start
    loop_state sky130_sram_1kbyte_1rw1r_32x256_8 {loop_state}     1 south loop_state_start
    protection sky130_sram_2kbyte_1rw1r_32x512_8 {_pb\.|protect}  4 south alignment_start
}
set data_pins    {din0 dout0 wmask0}

set tap_cell     sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14.0
set tie_cell     sky130_fd_sc_hd__conb_1

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal met3
set pin_layer_vertical   met2
set signal_layers        {met1 met4}
set clock_layers         {met3 met4}
set clock_pins           {clk_core clk_pb clk_axi scan_clk}

# Every port has a buffer at its pin, a clock port the tree's pin buffer
set port_buffer_cell     sky130_fd_sc_hd__buf_4
set clock_pin_cell       sky130_fd_sc_hd__clkbuf_8
set port_buffer_inset    3.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set power_net        vccd1
set ground_net       vssd1
set rail_width       0.48
set met4_width       1.6
set met4_pitch       27.6
set met5_width       1.6
set met5_pitch       103.5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains per clock domain, named by the functional clock port.
set scan_chains      {clk_pb 5 clk_core 2 clk_axi 1}
set scan_port_in     scan_in
set scan_port_out    scan_out
set scan_enable_port scan_en
set scan_clock_port  scan_clk

# First stages of the synchronizer module stay out of the chains
set sync_first_stage {\.first_stage(\\?\[\d+\\?\])?(\$\S*)?$}

# Registers kept out of the chains. The working port's ready register holds
# wk_ready, which is high whenever clk_core is out of reset. The testbench
# raises scan_en at a clk_core edge before test_mode, so every clk_core chain
# shifts once on entering test mode; scanned, this register took its chain
# neighbour's value there (a spare flop's 0) until the first capture pulse.
set scan_kept_out {^u_core_domain\.u_correlator_wk\.in_ready}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.50
set max_fanout       24
set max_placed_util  68.0
set signal_rc_layer  met2
set clock_rc_layer   met3

# Each SRAM input but the clocks is driven from a buffer beside its pin
set sram_driver_cell   sky130_fd_sc_hd__buf_2
set sram_driver_offset 4.0
set sram_strip_depth   12.0
set sram_clock_pins    {clk0 clk1}

# Drivers of the reset trees, which are built with repeaters and held
set reset_driver_pattern {^u_(core|pb|axi)_reset\.u_reset_mux\.}

# Reset pins, whose nets from the port buffer to the synchronizer and the
# reset and freeze muxes get repeaters and are held like the trees
set reset_ports {rst_core_n rst_pb_n rst_axi_n}

set control_pattern  {^(u_core_clock|u_pb_clock|u_axi_clock|u_core_reset|u_pb_reset|u_axi_reset|u_axi_regs|u_axi_core_transfer)\.}

# The settings handshake is held in a box of this size (um), x by y
set handshake_pattern {^u_settings_handshake\.}
set handshake_box     {400.0 200.0}

# and2_0 beside other cells breaks the kit's npc.2 spacing rule
set dont_use_cells {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_p_8
    sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlclkp_*
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups for metal-only changes (flow/spares.tcl). A group's cells by short
# name, and the rows it is packed in, from the south row up. The flops are
# the scan flop with asynchronous reset that most reset registers use; the
# gate is the cell of clock_gate; the logic is of drive 2 but the buffer.
set spare_masters {
    flop sky130_fd_sc_hd__sdfrtp_1
    gate sky130_fd_sc_hd__sdlclkp_4
    nand sky130_fd_sc_hd__nand2_2
    nor  sky130_fd_sc_hd__nor2_2
    inv  sky130_fd_sc_hd__inv_2
    and  sky130_fd_sc_hd__and2_2
    or   sky130_fd_sc_hd__or2_2
    mux  sky130_fd_sc_hd__mux2_2
    xor  sky130_fd_sc_hd__xor2_2
    aoi  sky130_fd_sc_hd__a21oi_2
    oai  sky130_fd_sc_hd__o21ai_2
    buf  sky130_fd_sc_hd__buf_4
    tie  sky130_fd_sc_hd__conb_1
}
set spare_rows {
    {flop flop}
    {gate xor mux aoi oai}
    {nand nand nor nor inv tie inv and or buf}
}

# Count, the groups of each domain held in the control region, and the
# coverage bars (Manhattan, um): every standard cell to the nearest group,
# every register to the nearest spare flop of its domain. The plan covers
# the row area on a grid as well as the placed cells, for the cells that
# repair and the tree add later.
set spare_groups               140
set spare_control_groups       {clk_axi 12 clk_core 12}
set spare_cell_bar             150.0
set spare_register_bar         250.0
set spare_plan_cell_radius     150.0
set spare_plan_register_radius 240.0

# Keep-outs: the core edges (port buffers), the macros with their pin strips
# and tie cells, the gaps (soft blockages), and a band of rows round the
# trunks (rows from the tree step's centre line) where the express stages,
# hubs and taps stand. A group stands within the longest reach of a leaf of
# its domain's reset tree, less a margin.
set spare_edge_margin  20.0
set spare_macro_margin 20.0
set spare_trunk_band   {-15 4}
set spare_leaf_margin  40.0
set spare_area_grid    10.0
set spare_width_slack  2.0
set spare_pack_reach   50.0

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

set trunk_spacing    1000.0
