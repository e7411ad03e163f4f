# ============================================================================
# handoff_timing.tcl  Port slack of the block, flat or through its views
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set out_dir  $::env(HANDOFF_DIR)
set corner   $::env(HANDOFF_CORNER)
set mode     $::env(HANDOFF_MODE)
set view     $::env(HANDOFF_VIEW)
set figures  $::env(HANDOFF_FIGURES)
set stage    [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
set layout   [expr {[info commands initialize_floorplan] ne ""}]
if {[info commands set_thread_count] ne ""} {
    set_thread_count $threads
}

set top      rubythroat_chip_test
set instance u_bsc
set margin   50.0

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_liberty $cell_dir/lib/sky130_fd_sc_hd__$corner.lib

if {$view eq "flat"} {
    # The routed block alone, as sign-off times it, with the clock ports
    # undriven as in the views
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_db $flow_dir/$stage.odb
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    puts "handoff_timing: constraints begin"
    read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
    puts "handoff_timing: constraints end"
    set_propagated_clock [all_clocks]
} elseif {$view eq "chip"} {
    # The test top with the block read flat from its netlist and parasitics
    foreach lib $macro_libs {
        read_liberty $lib
    }
    read_verilog $::env(HANDOFF_NETLIST)
    read_verilog $::env(HANDOFF_TOP_V)
    link_design $top
    read_spef -path $instance $::env(HANDOFF_SPEF)
    set bsc_corner $corner
    puts "handoff_timing: constraints begin"
    read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
    puts "handoff_timing: constraints end"
} else {
    read_liberty $::env(HANDOFF_LIB)
    if {$layout} {
        read_lef $tech_lef
        read_lef $cell_dir/lef/sky130_fd_sc_hd.lef
        read_lef $::env(HANDOFF_LEF)
    }
    read_verilog $::env(HANDOFF_TOP_V)
    link_design $top

    # The top's own die, with the block placed inside it
    if {$layout} {
        set block [ord::get_db_block]
        set dbu   [$block getDbUnitsPerMicron]
        set inst  [$block findInst $instance]
        set master [$inst getMaster]
        set width  [expr {double([$master getWidth]) / $dbu + 2 * $margin}]
        set height [expr {double([$master getHeight]) / $dbu + 2 * $margin}]
        initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
            -site $site
        $inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
        $inst setPlacementStatus FIRM
        puts [format "handoff_timing: die %.1f x %.1f um, %s at (%.1f, %.1f)" $width $height $instance $margin $margin]
    }

    set bsc_corner $corner
    puts "handoff_timing: constraints begin"
    read_sdc $::env(HANDOFF_SDC_DIR)/$mode.sdc
    puts "handoff_timing: constraints end"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

puts "handoff_timing: endpoints begin"
check_setup -verbose -unconstrained_endpoints
puts "handoff_timing: endpoints end"

# ----------------------------------------------------------------------------
# Slack at each port
# ----------------------------------------------------------------------------

proc worst {side args} {
    set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    set slack ""
    foreach path $paths {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} {
            set slack $value
        }
    }
    return [expr {$slack eq "" ? "none" : [format %.4f $slack]}]
}

proc port_slack {} {
    set found {}
    foreach port [lsort [lmap item [get_ports *] {get_full_name $item}]] {
        set object [get_ports $port]
        set direction [get_property $object direction]
        set ends [list [expr {$direction eq "input" ? "-from" : "-to"}] $object]
        dict set found $port [list $direction [worst max {*}$ends] [worst min {*}$ends]]
    }
    return $found
}

# Inside the block, where it is read flat, sign-off's way
set internal {}
if {$view ne "liberty"} {
    set starts [all_registers -clock_pins]
    set ends   [all_registers -data_pins]
    set internal [list [worst max -from $starts -to $ends] [worst min -from $starts -to $ends]]
}

# A view has no clock network, so it cannot take back the pessimism of the
# clock path that a port path shares with the budget's reference register.
# Flat timing is read both ways, and the view is held to the figures
# without that credit.
set signoff [port_slack]
set sta_crpr_enabled 0
set plain [port_slack]
set sta_crpr_enabled 1

set stream [open $figures w]
if {[info exists bsc_static_pins]} {
    dict for {pattern reason} $bsc_static_pins {
        puts $stream "static $pattern \"$reason\""
    }
}
dict for {port slack} $plain {
    lassign $slack direction setup hold
    lassign [dict get $signoff $port] - setup_signoff hold_signoff
    puts $stream [format "%-20s %-6s %10s %10s %10s %10s" $port $direction $setup $hold $setup_signoff $hold_signoff]
}
if {[llength $internal] > 0} {
    puts $stream [format "%-20s %-6s %10s %10s %10s %10s" internal register {*}$internal {*}$internal]
}
close $stream
puts "handoff_timing: $view $mode $corner figures in $figures"

# ----------------------------------------------------------------------------
# Routes to the pins
# ----------------------------------------------------------------------------

# The top's ports go to its die edge and are routed to the block's pins over
# the abstract, on the block's own signal layers
if {$view eq "liberty" && $layout} {
    set tracks [open $track_file]
    foreach line [split [read $tracks] "\n"] {
        if {[llength $line] == 4} {
            lassign $line layer direction offset pitch
            set track_offset($layer,$direction) $offset
            set track_pitch($layer,$direction)  $pitch
        }
    }
    close $tracks
    foreach layer [lsort -unique [lmap key [array names track_pitch] {lindex [split $key ,] 0}]] {
        make_tracks $layer \
            -x_offset $track_offset($layer,X) -x_pitch $track_pitch($layer,X) \
            -y_offset $track_offset($layer,Y) -y_pitch $track_pitch($layer,Y)
    }

    set_routing_layers -signal [join $signal_layers -]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
    global_route
    set drc_report [file rootname $figures].drc
    detailed_route -output_drc $drc_report

    set nets 0
    set open 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
            continue
        }
        incr nets
        if {[$net getWire] eq "NULL"} {
            incr open
        }
    }
    set stream [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
    puts "handoff_timing: routes $nets nets, $open without wires, $violations violations"
}
