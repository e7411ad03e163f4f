# ============================================================================
# pdn.tcl  Power grid with met5 block pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $flow_dir/1_floorplan.odb

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net $power_net  -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net $ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

set_voltage_domain -power $power_net -ground $ground_net

# ============================================================================
# Standard cell grid
# ============================================================================

# met5 carries only the block pins, so the chip keeps the rest of the layer.
# The met5 pitch is 15 steps of the SRAM grid, which puts at least three
# pairs across every macro.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe  -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe  -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset [expr {$met4_pitch / 2}]
add_pdn_stripe  -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset [expr {$met5_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ============================================================================
# SRAM rings
# ============================================================================

# Each macro's met4 ring is joined where the met5 straps cross it.
define_pdn_grid -macro -name sram -voltage_domains Core \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] \
    -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ============================================================================
# Checks and results
# ============================================================================

# Either check stops the stage on a supply pin, macros included, that the
# grid does not reach.
check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db  $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
