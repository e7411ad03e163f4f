# ============================================================================
# place.tcl  Timing-driven placement and design repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $flow_dir/3_stitch.odb
read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]

# ============================================================================
# Settings
# ============================================================================

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -signal -layer $signal_rc_layer
set_wire_rc -clock  -layer $clock_rc_layer
set_max_fanout $max_fanout [current_design]

# ============================================================================
# Control region
# ============================================================================

# Clock controllers, reset synchronizers, the clk_axi mux and the register
# file are held in the west region, next to their pins and the trunk roots.
set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set region [odb::dbRegion_create $block control]
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($west_region * $dbu)}] [$core yMax]
set members 0
foreach inst [$block getInsts] {
    if {[regexp -- $control_pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
        $region addInst $inst
        incr members
    }
}
puts "Control region: $members cells"

# ============================================================================
# Placement and repair
# ============================================================================

# The scan placement is the start, so chain neighbours stay close.
global_placement -incremental -timing_driven -density $place_density -skip_io

# Nets of hundreds of reset or test-enable pins get trees of their own
source [file join [file dirname [info script]] fanout_tree.tcl]
set fanout_cell       sky130_fd_sc_hd__buf_8
set fanout_size       16
set fanout_span       150.0
set fanout_upper_cell sky130_fd_sc_hd__buf_16
set fanout_upper_size 4
set fanout_span_step  2.0
set wide_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set loads 0
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr loads
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set clocked 1
        }
    }
    if {!$clocked && $loads > 200} {
        lappend wide_nets [$net getName]
    }
}
foreach name $wide_nets {
    build_fanout_tree $name
}

estimate_parasitics -placement
repair_design

# Sizing and buffering of the long paths, so that the tree and routing
# start from timing that is nearly met
repair_timing -setup -setup_margin 0.1 -skip_pin_swap

set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# ============================================================================
# Results
# ============================================================================

write_db      $flow_dir/3_place.odb
write_def     $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v

estimate_parasitics -placement
file mkdir $flow_dir/reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $flow_dir/reports/place_func_paths.txt

# Congestion from a trial global route that is not kept
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -allow_congestion -congestion_report_file $flow_dir/reports/place_congestion.rpt
