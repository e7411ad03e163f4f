# ============================================================================
# trunk.tcl  clk_core trunk built and timed alone on the floorplan
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $flow_dir/1_floorplan.odb
read_liberty $slow_lib

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Channel centre line
# ============================================================================

set core     [$block getCoreArea]
set core_x   [um [$core xMin]]
set middle   [um [expr {([$core yMin] + [$core yMax]) / 2}]]
set bottom   [um [$core yMin]]
set top      [um [$core yMax]]
set east_end $core_x
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box yMax]] < $middle} {
        set bottom [expr {max($bottom, [um [$box yMax]])}]
    } else {
        set top [expr {min($top, [um [$box yMin]])}]
    }
    set east_end [expr {max($east_end, [um [$box xMax]])}]
}
set centre [expr {($bottom + $top) / 2}]

# ============================================================================
# Cells
# ============================================================================

# Every cell here is new and the database is not written back.
proc add_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster sky130_fd_sc_hd__$master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc link {inst pin net} {
    [$inst findITerm $pin] connect $net
}

# The real loads of clk_core come off, so that the trunk is timed alone
set clock_net [[$block findBTerm clk_core] getNet]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
}

set high [odb::dbNet_create $block trunk_high]
set low  [odb::dbNet_create $block trunk_low]
link [add_cell conb_1 trunk_tie [expr {$core_x + 120}] $centre] HI $high
link [$block findInst trunk_tie] LO $low

# Controller: functional gate and the output OR, as in the clock controller
set root_x [expr {$core_x + $west_region / 2}]
set gated  [odb::dbNet_create $block trunk_gated]
set root   [odb::dbNet_create $block trunk_root]
set gate [add_cell sdlclkp_4 trunk_controller_gate $root_x $centre]
link $gate CLK  $clock_net
link $gate GATE $high
link $gate SCE  $low
link $gate GCLK $gated
set join [add_cell or2_4 trunk_controller_or [expr {$root_x + 12}] $centre]
link $join A $gated
link $join B $low
link $join X $root

# Single cells along the centre line, a clkbuf_16 and then clkinv_16, from
# the west region to the east end of the macro rows, no further apart than
# the set spacing, as the clock tree step builds the express line
set trunk_start [expr {$core_x + $west_region}]
set segments    [expr {int(ceil(($east_end - $trunk_start) / $trunk_spacing))}]
set spacing     [expr {($east_end - $trunk_start) / $segments}]
set input  $root
set taps {}
for {set stage 0} {$stage <= $segments} {incr stage} {
    set x [expr {$trunk_start + $stage * $spacing}]
    set output [odb::dbNet_create $block trunk_tap_$stage]
    if {$stage == 0} {
        set buffer [add_cell clkbuf_16 trunk_stage_$stage $x $centre]
        link $buffer A $input
        link $buffer X $output
    } else {
        set buffer [add_cell clkinv_16 trunk_stage_$stage $x $centre]
        link $buffer A $input
        link $buffer Y $output
    }
    lappend taps [list $stage $x $output]
    set input $output
}

# A local branch at each tap, off the trunk net so that its wires do not
# load the trunk: a hub, four spreading buffers, six gates on each,
# no buffer level below a gate and 10 flops on each
set flops {}
foreach tap $taps {
    lassign $tap stage x net
    set tap_local [odb::dbNet_create $block trunk_local_$stage]
    # The trunk net after an odd number of inverters takes an inverting hub
    if {$stage % 2} {
        set tap_buffer [add_cell clkinv_16 trunk_local_$stage $x [expr {$centre - 2.72}]]
        link $tap_buffer A $net
        link $tap_buffer Y $tap_local
    } else {
        set tap_buffer [add_cell clkbuf_16 trunk_local_$stage $x [expr {$centre - 2.72}]]
        link $tap_buffer A $net
        link $tap_buffer X $tap_local
    }
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        set qx [expr {$x + ($quarter % 2 ? 150 : -150)}]
        set qy [expr {$centre + ($quarter / 2 ? 150 : -150)}]
        set spread [odb::dbNet_create $block trunk_spread_${stage}_$quarter]
        set buffer [add_cell clkbuf_16 trunk_spread_${stage}_$quarter $qx $qy]
        link $buffer A $tap_local
        link $buffer X $spread
        for {set gate_index 0} {$gate_index < 6} {incr gate_index} {
            set gx [expr {$qx + ($gate_index % 3 - 1) * 60}]
            set gy [expr {$qy + ($gate_index / 3 ? 50 : -50)}]
            set name trunk_gate_${stage}_${quarter}_$gate_index
            set gated_net [odb::dbNet_create $block $name]
            set gate [add_cell sdlclkp_4 $name $gx $gy]
            link $gate CLK  $spread
            link $gate GATE $high
            link $gate SCE  $low
            link $gate GCLK $gated_net
            for {set flop_index 0} {$flop_index < 10} {incr flop_index} {
                set fx [expr {$gx + ($flop_index % 5) * 8 - 16}]
                set fy [expr {$gy + ($flop_index / 5) * 5.44 - 3}]
                set flop [add_cell dfxtp_1 ${name}_flop_$flop_index $fx $fy]
                link $flop CLK $gated_net
                link $flop D $low
                lappend flops [list $stage [$flop getName]]
            }
        }
    }
}

# ============================================================================
# Timing at the slow corner
# ============================================================================

create_clock -name clk_core -period 8.928 [get_ports clk_core]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports clk_core]
set_propagated_clock [all_clocks]
set_timing_derate -late  1.05
set_timing_derate -early 0.95

# Every net here is a clock net. The trunk is met3 at twice the width:
# half the resistance of a plain met3 wire and about its capacitance
# (222 fF/mm).
set_wire_rc -resistance [expr {0.047 / 0.6 / 1000}] -capacitance 0.000222
estimate_parasitics -placement

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/trunk.txt w]
puts $report [format "segments            %d of %.0f um" $segments $spacing]
set latest 0.0
set earliest 1e9
foreach tap $taps {
    lassign $tap stage x net
    set tap_late 0.0
    set tap_early 1e9
    foreach flop $flops {
        if {[lindex $flop 0] != $stage} {
            continue
        }
        set pin [get_pins [lindex $flop 1]/CLK]
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        set tap_late  [expr {max($tap_late, $late)}]
        set tap_early [expr {min($tap_early, $early)}]
    }
    set latest   [expr {max($latest, $tap_late)}]
    set earliest [expr {min($earliest, $tap_early)}]
    puts $report [format "tap %d at x %6.0f um  insertion %.3f to %.3f ns" $stage $x $tap_early $tap_late]
}
puts $report [format "insertion_max_ns    %.3f" $latest]
puts $report [format "spread_ns           %.3f" [expr {$latest - $earliest}]]
close $report
puts [format "clk_core trunk: insertion up to %.3f ns, spread %.3f ns over %d taps" \
    $latest [expr {$latest - $earliest}] [llength $taps]]
