# ============================================================================
# route.tcl  Global route, antenna repair, detailed route and fill
# ============================================================================

set stage_input 4_hold
source [file join [file dirname [info script]] session.tcl]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# ============================================================================
# Global route
# ============================================================================

# Antenna repair protects a macro input only if its LEF gives a gate area,
# and the kit's SRAM views give none, so the run stops on a view without.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && ![$mterm hasDefaultAntennaModel]} {
            puts "route: [$master getName]/[$mterm getName] has no antenna gate area"
            exit 1
        }
    }
}

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The soft blockages over the macro gaps come from the floorplan. These
# adjustments keep a little of met1 and met2 for pin access. At 0.45 and
# 0.35 the equalizer's nets overflowed by one to three tracks an edge in the
# channel (6,707 tracks), and down to 0.05 one to four tracks still
# overflowed beside the loop-state macro, so met1 and met2 keep nothing.
set_global_routing_layer_adjustment met1 0.0
set_global_routing_layer_adjustment met2 0.0
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

set congestion_report $reports/congestion.rpt
set max_overflow 0
set map_columns  40
set map_rows     10

# Tracks over the adjusted capacity, summed on a coarse grid of the die and
# printed with the densest cells in the heaviest characters. Returns the
# total.
proc congestion_map {report} {
    global block map_columns map_rows
    set die [$block getDieArea]
    set counts {}
    set total 0
    set overflow 1
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        regexp {congestion:(\d+)} $line -> overflow
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
            set x [expr {($x1 + $x2) / 2 * $::dbu}]
            set y [expr {($y1 + $y2) / 2 * $::dbu}]
            set column [expr {min($map_columns - 1, int(($x - [$die xMin]) * $map_columns / [$die dx]))}]
            set row    [expr {min($map_rows - 1, int(($y - [$die yMin]) * $map_rows / [$die dy]))}]
            dict incr counts "$column $row" $overflow
            incr total $overflow
            set overflow 1
        }
    }
    close $file
    if {!$total} {
        return 0
    }
    puts "congestion map: overflow of $total tracks, [format %.0f [um [expr {[$die dx] / $map_columns}]]] um a column, north at the top"
    set peak [tcl::mathfunc::max {*}[dict values $counts]]
    for {set row [expr {$map_rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $map_columns} {incr column} {
            set count [expr {[dict exists $counts "$column $row"] ? [dict get $counts "$column $row"] : 0}]
            append line [string index " .:-=+*#%@" [expr {$count ? 1 + int(8.99 * $count / $peak) : 0}]]
        }
        puts "  |$line|"
    }
    return $total
}

# The router may finish over the adjusted capacity where free tracks
# remain, so the report is judged here as well as the command.
proc judge_global_route {step} {
    global congestion_report max_overflow flow_dir
    set overflow [expr {[file exists $congestion_report] ? [congestion_map $congestion_report] : 0}]
    puts "global route, $step: overflow $overflow"
    if {$overflow > $max_overflow} {
        write_db $flow_dir/5_1_grt_failed.odb
        catch {estimate_parasitics -global_routing}
        report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 3
        exit 1
    }
}

file delete $congestion_report
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $congestion_report} message]} {
    puts "global route stopped: $message"
    judge_global_route "stopped"
    exit 1
}
judge_global_route "first pass"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

set hold_margin 0.15

# The whole design is routed again after repair, because an incremental
# route leaves the overflow where the new cells went.
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin

# Routed wires are longer than the tree step's estimates, and the nets of
# shared SRAM inputs along the macro rows were left over the slew limit.
# Sign-off judges the constant scan_en and test_mode nets too, so their
# case analysis is lifted for this repair. The margin covers detailed
# routing, after which some pins stood 3 to 6% above the estimate.
set slew_margin 10
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]

detailed_placement
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report
judge_global_route "after repair"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/grt_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set diode_cell sky130_fd_sc_hd__diode_2

repair_antennas $diode_cell -iterations 5 -ratio_margin 30
set antenna_count [check_antennas -report_file $reports/grt_antenna.rpt]
puts "antenna violations after repair on global routes: $antenna_count"

# ============================================================================
# Detailed route
# ============================================================================

# Decaps and fill go in before routing, because decaps placed after it can
# break spacing to the wires.
set decap_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
}
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# The database and DEF go out before any extraction, which would drop the
# router's patches.
write_db  $flow_dir/5_route.odb
write_def $flow_dir/5_route.def

set antenna_count [check_antennas -report_file $reports/route_antenna.rpt]
puts "antenna violations after detailed route: $antenna_count"

set drc_count 0
set file [open $reports/route_drc.rpt]
foreach line [split [read $file] "\n"] {
    incr drc_count [string match "violation type:*" $line]
}
close $file
puts "router violations after detailed route: $drc_count"
