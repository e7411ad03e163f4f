# ============================================================================
# place.tcl  Test-enable tree, design repair and legalization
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
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
source $::env(ESTIMATE_HOOK)
set_max_fanout $max_fanout [current_design]

# ============================================================================
# Test-enable tree and repair
# ============================================================================

# Nets of hundreds of test-enable pins get trees of their own, the spare
# flops' among them. The scan_en tree stays free: clock gate copies join its
# leaves in the tree step.
source [file join [file dirname [info script]] fanout_tree.tcl]
set fanout_cell       sky130_fd_sc_hd__buf_8
set fanout_size       16
set fanout_span       150.0
set fanout_upper_cell sky130_fd_sc_hd__buf_16
set fanout_upper_size 4
set fanout_span_step  2.0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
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
        build_fanout_tree [$net getName]
    }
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
# Clock gate enables
# ============================================================================

# The tree step copies each clock gate onto the enable net of the gate, and
# the equivalence check pairs a copy with its gate only where both enables
# come from one cell through buffers and inverters. Repair that clones or
# rebuilds that cell splits them, so the first cell behind every enable is
# held from here on. Buffers after it stay free for slew and timing.
proc enable_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {__(buf|clkbuf|inv|clkinv|bufinv)_} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set enable_sources {}
foreach inst [$block getInsts] {
    if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
        continue
    }
    set source [enable_source [[$inst findITerm GATE] getNet]]
    if {$source eq "" || [[$source getMaster] isSequential] || [[$source getMaster] getName] eq $tie_cell} {
        continue
    }
    lappend enable_sources [$source getName]
}
set enable_sources [lsort -unique $enable_sources]
set_dont_touch $enable_sources
puts "Clock gate enables: [llength $enable_sources] source cells held"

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
