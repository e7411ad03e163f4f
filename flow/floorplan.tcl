# ============================================================================
# floorplan.tcl  Outline, macro rows, pins and taps
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# The cells' LEF is the run-time copy that antenna repair needs
if {$cell_lef eq ""} {
    puts "floorplan: CELL_LEF is not set"
    exit 1
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap_up {value pitch} {
    return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc on_sram_grid {top} {
    set offset [expr {fmod($top, $::sram_grid)}]
    lassign $::sram_grid_window low high
    return [expr {$offset >= $low && $offset <= $high}]
}

# ============================================================================
# Outline
# ============================================================================

# Cell and macro area from the netlist
set cell_area  0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

# The die is fixed. The core starts on the first site and row inside the
# margin and takes the whole sites and rows nearest the far margin.
set tap_master [[ord::get_db] findMaster $tap_cell]
set site_height [um [$tap_master getHeight]]
set site_width  [um [$tap_master getWidth]]

set die_urx  $die_width
set die_ury  $die_height
set die_area [expr {$die_urx * $die_ury}]

set core_llx    [snap_up $die_margin $site_width]
set core_lly    [snap_up $die_margin $site_height]
set core_width  [expr {round(($die_urx - $die_margin - $core_llx) / $site_width) * $site_width}]
set rows        [expr {round(($die_ury - $die_margin - $core_lly) / $site_height)}]
set core_height [expr {$rows * $site_height}]
set core_urx    [expr {$core_llx + $core_width}]
set core_ury    [expr {$core_lly + $core_height}]

puts [format "Outline: cells %.0f um2 (%d), macros %.0f um2, core %.2f x %.2f um, die %.1f x %.1f um = %.3f mm2" \
    $cell_area $cell_count $macro_area $core_width $core_height $die_urx $die_ury [expr {$die_area / 1e6}]]

if {$die_area > $max_die_area} {
    error [format "die area %.0f um2 exceeds %.0f um2" $die_area $max_die_area]
}
if {![on_sram_grid $core_ury]} {
    error [format "core top edge %.2f um is off the SRAM grid" $core_ury]
}

# ============================================================================
# Macro rows
# ============================================================================

# Macros by master and instance path
set macro_insts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts $inst
    }
}
set placed_macros {}
foreach {group master pattern count row start} $macro_groups {
    set members {}
    foreach inst $macro_insts {
        if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
            lappend members [$inst getName]
        }
    }
    if {[llength $members] != $count} {
        error "macro group $group: [llength $members] instances of $master match {$pattern}, $count expected"
    }
    set group_members($group) [lsort -dictionary $members]
    lappend placed_macros {*}$members
}
if {[llength [lsort -unique $placed_macros]] != [llength $macro_insts]} {
    error "[llength $macro_insts] macros in the netlist, [llength [lsort -unique $placed_macros]] matched by the groups"
}

# Data pin side of each master in R0
proc data_pins_at_bottom {master} {
    set sum 0.0
    set pins 0
    foreach mterm [$master getMTerms] {
        regexp {^([a-z_0-9]+)} [$mterm getName] - bus
        if {[lsearch -exact $::data_pins $bus] < 0} {
            continue
        }
        set box [$mterm getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr pins
    }
    return [expr {$sum / $pins < [$master getHeight] / 2.0}]
}

# Positions, gaps and row lengths
set gaps {}
set macro_places {}
foreach row {north south} {
    set row_end $core_llx
    foreach {group master pattern count group_row start} $macro_groups {
        if {$group_row ne $row} {
            continue
        }
        set lib_master [[ord::get_db] findMaster $master]
        set width  [um [$lib_master getWidth]]
        set height [um [$lib_master getHeight]]
        set bottom [data_pins_at_bottom $lib_master]
        if {$row eq "north"} {
            set orient [expr {$bottom ? "R0" : "MX"}]
            set y [expr {$core_ury - $height}]
        } else {
            # A south macro off the grid moves up, at most one grid step
            set orient [expr {$bottom ? "MX" : "R0"}]
            set y $core_lly
            if {![on_sram_grid [expr {$y + $height}]]} {
                set shift [expr {fmod($sram_grid_offset - fmod($y + $height, $sram_grid) + $sram_grid, $sram_grid)}]
                set y [snap_up [expr {$y + $shift}] 0.005]
            }
        }

        set x [expr {$core_llx + [set $start]}]
        if {$x < $row_end} {
            error "$row row: group $group starts at [format %.1f $x] um, inside the previous group ending at [format %.1f $row_end] um"
        }
        foreach name $group_members($group) {
            set gap_start $x
            set x [snap_up [expr {$x + $macro_gap}] $site_width]
            lappend gaps [list $gap_start $y $x [expr {$y + $height}]]
            lappend macro_places [list $name $x $y $orient $group $row]
            set x [expr {$x + $width}]
        }
        set row_end [expr {$x + $macro_gap}]
    }
    lappend gaps [list $x $y $row_end [expr {$y + $height}]]
    puts [format "Row %s: %.1f um of %.1f um" $row [expr {$row_end - $core_llx}] $core_width]
    if {$row_end > $core_urx} {
        error [format "%s row needs %.1f um, the core is %.1f um wide" $row [expr {$row_end - $core_llx}] $core_width]
    }
}

# ============================================================================
# Core and rows
# ============================================================================

initialize_floorplan \
    -die_area  [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] \
    -site $site

set tracks [open $track_file]
foreach line [split [read $tracks] "\n"] {
    if {[llength $line] != 4} {
        continue
    }
    lassign $line layer direction offset pitch
    set track_offset($layer,$direction) $offset
    set track_pitch($layer,$direction)  $pitch
}
close $tracks
foreach layer [lsort -unique [lmap key [array names track_pitch] {lindex [split $key ,] 0}]] {
    make_tracks $layer \
        -x_offset $track_offset($layer,X) -x_pitch $track_pitch($layer,X) \
        -y_offset $track_offset($layer,Y) -y_pitch $track_pitch($layer,Y)
}

# ============================================================================
# Macros
# ============================================================================

foreach place $macro_places {
    lassign $place name x y orient group row
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "Macro %-10s %-60s %s at %.2f %.2f, top edge %.2f" $group $name $orient \
        [um [$box xMin]] [um [$box yMin]] [um [$box yMax]]]
}

# Soft blockages keep the global placer out of the gaps
foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    $blockage setSoft
}

# ============================================================================
# Pins
# ============================================================================

proc ports_matching {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp -- $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Spreads pins evenly along one edge, each on a track of its layer
proc place_edge_pins {names edge from to} {
    if {[llength $names] == 0} {
        return
    }
    if {$edge eq "north" || $edge eq "south"} {
        set layer $::pin_layer_vertical
        set offset $::track_offset($layer,X)
        set pitch  $::track_pitch($layer,X)
    } else {
        set layer $::pin_layer_horizontal
        set offset $::track_offset($layer,Y)
        set pitch  $::track_pitch($layer,Y)
    }
    set step [expr {($to - $from) / double([llength $names])}]
    if {$step < 2 * $pitch} {
        error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    set position [expr {$from + $step / 2.0}]
    foreach name $names {
        set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            north {set location [list $track $::die_ury]}
            south {set location [list $track 0]}
            east  {set location [list $::die_urx $track]}
            west  {set location [list 0 $track]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc first_macro_x {group} {
    foreach place $::macro_places {
        if {[lindex $place 4] eq $group} {
            return [lindex $place 1]
        }
    }
}

# Channel between the two rows
set channel_bottom $core_lly
set channel_top    $core_ury
foreach place $macro_places {
    set box [[$block findInst [lindex $place 0]] getBBox]
    if {[lindex $place 5] eq "south"} {
        set channel_bottom [expr {max($channel_bottom, [um [$box yMax]])}]
    } else {
        set channel_top [expr {min($channel_top, [um [$box yMin]])}]
    }
}
set channel_middle [expr {($channel_bottom + $channel_top) / 2.0}]

# Working and snapshot ports in the gaps west of their macros
set snapshot_x [first_macro_x snapshot]
set working_x  [first_macro_x working]
place_edge_pins [ports_matching {^snap_}] north [expr {$snapshot_x - $macro_gap + 4}] [expr {$snapshot_x - 4}]
place_edge_pins [ports_matching {^wk_}]   north [expr {$working_x - $macro_gap + 4}]  [expr {$working_x - 4}]

# Protection samples under the front end, west of the loop state macro
place_edge_pins [ports_matching {^pb_}] south [expr {$core_llx + $west_region}] [expr {[first_macro_x loop_state] - $macro_gap}]

# FEC port on the east edge, centred on the channel
place_edge_pins [ports_matching {^fec_}] east [expr {$channel_middle - 60}] [expr {$channel_middle + 60}]

# West edge: clocks on the channel centre line, control ports either side
place_edge_pins $clock_pins west [expr {$channel_middle - 40}] [expr {$channel_middle + 40}]
set west_lower [concat \
    [ports_matching {^s_axi_(aw|w|b)}] \
    [ports_matching {^rst_}] \
    [ports_matching {^(test_mode|scan_en|scan_pulses)$}] \
    [ports_matching {^scan_in}]]
set west_upper [concat \
    [ports_matching {^scan_out}] \
    [ports_matching {^s_axi_(ar|r)}] \
    [ports_matching {^irq$}]]
place_edge_pins $west_lower west [expr {$channel_bottom - 150}] [expr {$channel_middle - 60}]
place_edge_pins $west_upper west [expr {$channel_middle + 60}] [expr {$channel_top + 150}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# ============================================================================
# Ties and taps
# ============================================================================

# One tie cell per load, so that port 1 of each macro gets its own ties
# in its gaps rather than one net across the strip.
repair_tie_fanout -separation 2 $tie_cell/LO
repair_tie_fanout -separation 2 $tie_cell/HI

# The ties stand off the rows until the placer takes them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tie_cell} {
        $inst setPlacementStatus NONE
    }
}

tapcell \
    -tapcell_master $tap_cell \
    -distance $tap_distance \
    -halo_width_x $macro_halo_x \
    -halo_width_y $macro_halo_y

# ============================================================================
# Figures and results
# ============================================================================

set tap_area 0.0
set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + $site_width * $site_height}]
        incr taps
    }
}
set core_area [expr {$core_width * $core_height}]
set floorplan_util [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
puts [format "Taps: %d, %.0f um2. Utilization at the floorplan: %.2f %% against %.0f %% (within %.1f points)" \
    $taps $tap_area $floorplan_util [expr {100.0 * $utilization}] $utilization_tolerance]

# Kept in the database for the floorplan check
odb::dbDoubleProperty_create $block floorplan_cell_area $cell_area
odb::dbDoubleProperty_create $block floorplan_tap_area  $tap_area

file mkdir $flow_dir/reports
set report [open $flow_dir/reports/floorplan.txt w]
puts $report [format "cell_area_um2        %.0f" $cell_area]
puts $report [format "cell_count           %d"   $cell_count]
puts $report [format "macro_area_um2       %.0f" $macro_area]
puts $report [format "tap_area_um2         %.0f" $tap_area]
puts $report [format "core_um              %.2f %.2f %.2f %.2f" $core_llx $core_lly $core_urx $core_ury]
puts $report [format "die_um               %.2f %.2f" $die_urx $die_ury]
puts $report [format "die_area_mm2         %.4f" [expr {$die_area / 1e6}]]
puts $report [format "utilization_pct      %.2f" $floorplan_util]
close $report

write_db  $flow_dir/1_floorplan.odb
write_def $flow_dir/1_floorplan.def
