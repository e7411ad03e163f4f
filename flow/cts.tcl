# ============================================================================
# cts.tcl  Clock trunks, hubs, clusters and repair after the tree
# ============================================================================

set stage_input 3_place
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

estimate_parasitics -placement

set core_box       [$block getCoreArea]
set core_x         [um [$core_box xMin]]
set row_height     [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set control_region [$block findRegion control]
set trunk_cells {}
set trunk_nets  {}

# ============================================================================
# Pin buffers
# ============================================================================

set pin_buffer_cell sky130_fd_sc_hd__clkbuf_8

# buffer_ports leaves clock inputs out, so each clock pin gets its own
# buffer here, at the core edge beside the pin.
foreach port $clock_pins {
    set net [port_net $port]
    set loads [input_loads $net]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match "*clkbuf*" [$first getName]]} {
        continue
    }
    set pin_box [[$block findBTerm $port] getBBox]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $pin_buffer_cell \
                    -location [list [expr {$core_x + 3.0}] [um [$pin_box yMin]]] \
                    -buffer_name ${port}_pin -net_name ${port}_pin_net]
    lappend trunk_cells [get_name $buffer]
}

# ============================================================================
# Roots and channel
# ============================================================================

set core_root [clock_root clk_core]
set pb_root   [clock_root clk_pb]
set axi_root  [clock_root clk_axi]
foreach {clock net} [list clk_core $core_root clk_pb $pb_root clk_axi $axi_root] {
    puts "clock root: $clock at [$net getName], [llength [input_loads $net]] loads"
}

# The trunks run along the centre line of the channel between the macro
# rows, or of the core where the rows leave no channel.
set channel_low  [um [$core_box yMin]]
set channel_high [um [$core_box yMax]]
set core_middle  [expr {($channel_low + $channel_high) / 2}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[um [$box yMax]] < $core_middle} {
        set channel_low [expr {max($channel_low, [um [$box yMax]])}]
    } elseif {[um [$box yMin]] > $core_middle} {
        set channel_high [expr {min($channel_high, [um [$box yMin]])}]
    }
}
set centre_line [expr {floor(($channel_low + $channel_high) / 2 / $row_height) * $row_height}]
puts "channel: [format %.1f $channel_low] to [format %.1f $channel_high] um, trunks at [format %.1f $centre_line] um"

# ============================================================================
# Clusters
# ============================================================================

set gate_pattern  {__s?dlclkp_}
set cluster_cell  sky130_fd_sc_hd__clkbuf_4
set cluster_sinks 10
set cluster_span  120.0

# Sinks {x y pin} split by halves of their bounding box until each group
# has at most size sinks and spans at most span microns.
proc split_by_location {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $size && max($width, $height) <= $span || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 $half-1] $size $span] \
                   [split_by_location [lrange $sorted $half end] $size $span]]
}

proc located {iterms} {
    return [lmap iterm $iterms {
        list {*}[lmap value [iterm_location $iterm] {um $value}] [iterm_name $iterm]
    }]
}

proc centre {items} {
    return [list [mean [lmap item $items {lindex $item 0}]] [mean [lmap item $items {lindex $item 1}]]]
}

# A copy has the same enables as its gate and takes the given sinks. It
# joins the gate's placement region, if the gate has one.
set gate_copies 0
proc copy_gate {inst sinks} {
    global gate_copies
    set master [[$inst getMaster] getName]
    set copy clock_gate_copy_$gate_copies
    incr gate_copies
    make_instance $copy $master
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            connect_pin [[$iterm getNet] getName] $copy/$pin
        }
    }
    set gated [lindex [output_nets $inst] 0]
    make_net ${copy}_clock
    foreach item $sinks {
        disconnect_pin [$gated getName] [lindex $item 2]
        connect_pin ${copy}_clock [lindex $item 2]
    }
    set copy_inst [[ord::get_db_block] findInst $copy]
    foreach iterm [$copy_inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            connect_pin ${copy}_clock $copy/[[$iterm getMTerm] getName]
        }
    }
    if {[$inst getRegion] ne "NULL"} {
        [$inst getRegion] addInst $copy_inst
    }
    return $copy_inst
}

# Every register is clocked by a cluster driver within cluster_span of it:
# a functional clock gate or a copy of it, or a cluster buffer for the
# registers on the root. Each SRAM clock pin has a buffer of its own.
foreach {clock root} [list clk_core $core_root clk_pb $pb_root clk_axi $axi_root] {
    set registers {}
    set macros {}
    set gates 0
    foreach iterm [input_loads $root] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
            continue
        }
        if {[clock_stops_at $inst]} {
            lappend registers $iterm
            continue
        }
        if {![regexp $gate_pattern [[$inst getMaster] getName]]} {
            error "$clock: [iterm_name $iterm] is neither a register nor a clock gate"
        }
        set sinks [located [input_loads [lindex [output_nets $inst] 0]]]
        set parts [split_by_location $sinks $cluster_sinks $cluster_span]
        place_inst -name [$inst getName] -location [centre [lindex $parts 0]] -status PLACED
        foreach part [lrange $parts 1 end] {
            set copy [copy_gate $inst $part]
            place_inst -name [$copy getName] -location [centre $part] -status PLACED
        }
        incr gates
    }

    set parts [split_by_location [located $registers] $cluster_sinks $cluster_span]
    foreach part $parts {
        insert_buffer -buffer_cell $cluster_cell -load_pins [get_pins [lmap item $part {lindex $item 2}]] \
            -location [centre $part] -buffer_name ${clock}_cluster -net_name ${clock}_cluster_net
    }
    foreach item [located $macros] {
        lassign $item x y pin
        insert_buffer -buffer_cell $cluster_cell -load_pins [get_pins $pin] -location [list [expr {$x - 8.0}] $y] \
            -buffer_name ${clock}_macro -net_name ${clock}_macro_net
    }
    puts "clusters $clock: $gates gates, [llength $parts] register clusters, [llength $macros] SRAMs,\
          [llength [input_loads $root]] drivers"
}

# ============================================================================
# Trunks
# ============================================================================

set first_cell     sky130_fd_sc_hd__clkbuf_16
set express_cell   sky130_fd_sc_hd__clkinv_16
set express_pitch  1150.0
set hub_span       900.0
set hub_cells      {true sky130_fd_sc_hd__clkbuf_16 inverted sky130_fd_sc_hd__clkinv_16}
set tap_cell       sky130_fd_sc_hd__clkbuf_8
set tap_drivers    12
set tap_pitch      200.0

# The rule doubles the spacing and keeps the default width. At twice the
# width the routed express nets carried 28% more capacitance, and the
# latest clk_core register came at 4.67 ns against 4.01 ns.
create_ndr -name clock_trunk -spacing *2

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [lmap value [iterm_location $iterm] {um $value}]
        }
    }
}

proc is_inverter {master} {
    return [regexp {__(clk)?inv_} $master]
}

# A placed tree cell driving a new net. Returns the net.
proc add_tree_cell {name master location input} {
    make_instance $name $master
    place_inst -name $name -location $location -status PLACED
    make_net ${name}_net
    connect_pin $input $name/A
    connect_pin ${name}_net $name/[expr {[is_inverter $master] ? "Y" : "X"}]
    lappend ::trunk_cells $name
    return ${name}_net
}

# Indices of the loads in groups by x, each closed when it is full or wide
proc group_by_x {indices xs size pitch} {
    set order [lsort -real -indices [lmap index $indices {lindex $xs $index}]]
    set groups {}
    set group {}
    foreach position $order {
        set index [lindex $indices $position]
        if {[llength $group] && ([llength $group] >= $size ||
                                 [lindex $xs $index] - [lindex $xs [lindex $group 0]] > $pitch)} {
            lappend groups $group
            set group {}
        }
        lappend group $index
    }
    if {[llength $group]} {
        lappend groups $group
    }
    return $groups
}

# An express line of single inverters runs east from the controller on
# the centre line and carries no loads but the hubs. Each hub drives the
# taps of one slice of the strip, and each tap the cluster drivers of up
# to tap_pitch on its side of the trunk. Returns the hub and tap nets.
#
# The stages are single cells rather than pairs of clkbuf_16. With a pair
# the timer splits launch and capture at the controller output, and
# reconvergence pessimism removal gave back 0.15 ns on the worst clk_pb
# paths, against 0.27 ns with single stages. An inverter also drives a
# millimetre of met3 in 0.35 to 0.40 ns, where the paired clkbuf_16 of
# the fishbone trunk took 0.50 to 0.80 ns with its taps on the same net.
proc build_trunk {name root y} {
    global first_cell express_cell express_pitch hub_span hub_cells tap_cell tap_drivers tap_pitch row_height

    set loads [input_loads $root]
    set xs [lmap iterm $loads {um [lindex [iterm_location $iterm] 0]}]
    set ys [lmap iterm $loads {um [lindex [iterm_location $iterm] 1]}]
    set low  [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    set hubs  [expr {max(1, int(ceil(($high - $low) / $hub_span)))}]
    set slice [expr {($high - $low) / $hubs}]
    set start [expr {[lindex [driver_location $root] 0] + 6.0}]
    set last_hub [expr {$low + ($hubs - 0.5) * $slice}]

    foreach iterm $loads {
        disconnect_pin [$root getName] [iterm_name $iterm]
    }

    # Express line, ending at the centre of the last slice in a stage that
    # drives that slice itself. The stages are odd in number, so that the
    # last one, like the first, is not inverting.
    set distance [expr {$last_hub - $start}]
    set stages [expr {int(ceil($distance / $express_pitch)) + 1}]
    if {$stages % 2 == 0} {
        set fewer [expr {$stages - 1}]
        set stretched [expr {$fewer > 1 ? $distance / ($fewer - 1) : $distance}]
        set stages [expr {$stretched <= 1.3 * $express_pitch ? $fewer : $stages + 1}]
    }
    set pitch [expr {$stages > 1 ? $distance / ($stages - 1) : 0.0}]
    set input [$root getName]
    set inverted 0
    set express {}
    for {set k 0} {$k < $stages} {incr k} {
        set master [expr {$k == 0 ? $first_cell : $express_cell}]
        set x [expr {$start + $k * $pitch}]
        set input [add_tree_cell ${name}_trunk_$k $master [list $x $y] $input]
        set inverted [expr {$inverted ^ [is_inverter $master]}]
        lappend express [list $input $x $inverted]
    }

    # Hubs for the other slices, each on the express net that passes its
    # slice centre, and inverting where that net is inverted
    set hub_nets {}
    for {set h 0} {$h < $hubs - 1} {incr h} {
        set x [expr {$low + ($h + 0.5) * $slice}]
        set passing [lindex $express 0]
        foreach net [lrange $express 0 end-1] {
            if {[lindex $net 1] <= $x} {
                set passing $net
            }
        }
        lassign $passing net net_x net_inverted
        set master [dict get $hub_cells [expr {$net_inverted ? "inverted" : "true"}]]
        lappend hub_nets [add_tree_cell ${name}_hub_$h $master [list $x [expr {$y + $row_height}]] $net]
    }
    lappend hub_nets $input

    # Taps on the hub nets, north and south of the trunk
    set sides {north {} south {}}
    for {set index 0} {$index < [llength $loads]} {incr index} {
        dict lappend sides [expr {[lindex $ys $index] >= $y ? "north" : "south"}] $index
    }
    set tap_nets {}
    set k 0
    foreach {side offset} {north 2 south -1} {
        foreach group [group_by_x [dict get $sides $side] $xs $tap_drivers $tap_pitch] {
            set x [mean [lmap index $group {lindex $xs $index}]]
            set h [expr {max(0, min($hubs - 1, int(floor(($x - $low) / $slice))))}]
            set tap_net [add_tree_cell ${name}_tap_$k $tap_cell [list $x [expr {$y + $offset * $row_height}]] \
                             [lindex $hub_nets $h]]
            foreach index $group {
                connect_pin $tap_net [iterm_name [lindex $loads $index]]
            }
            lappend tap_nets $tap_net
            incr k
        }
    }

    set designed [lsort -unique [concat [list [$root getName]] [lmap net $express {lindex $net 0}] $hub_nets]]
    foreach net $designed {
        assign_ndr -ndr clock_trunk -net $net
    }
    lappend ::trunk_nets {*}$designed {*}$tap_nets
    puts "trunk $name: [format %.0f [expr {$last_hub - $start}]] um, $stages stages, $hubs hubs of\
          [format %.0f $slice] um, [llength $tap_nets] taps, [llength $loads] cluster drivers"
    return [list $hub_nets $tap_nets]
}

set pb_offset [expr {-6 * $row_height}]
lassign [build_trunk clk_core $core_root $centre_line] core_hubs core_taps
lassign [build_trunk clk_pb $pb_root [expr {$centre_line + $pb_offset}]] pb_hubs pb_taps
lassign [build_trunk clk_axi $axi_root [expr {$centre_line + 2 * $pb_offset}]] axi_hubs axi_taps

# Tree cells in the west region join the control region, or legalization
# moves them out of it and away from their controllers.
proc hold_in_control_region {} {
    foreach name $::trunk_cells {
        set inst [$::block findInst $name]
        if {[$inst getRegion] eq "NULL" && [um [[$inst getBBox] xMin]] < $::core_x + $::west_region} {
            $::control_region addInst $inst
        }
    }
}

hold_in_control_region
detailed_placement
set_propagated_clock [all_clocks]

# Sizes and delays are judged on global routes. Estimates from placement
# alone put 0.1 ns more on each express stage than the routed trunk shows,
# which left the hubs near the controller late after routing.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# ============================================================================
# Cluster sizes
# ============================================================================

set cluster_sizes {
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
}

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lappend pins [[$iterm getMTerm] getName]
        }
    }
    return $pins
}

proc late_arrival {pin clock} {
    foreach arrival [pin_arrivals $pin slow] {
        lassign $arrival arrival_clock early late
        if {$arrival_clock eq $clock} {
            return $late
        }
    }
    error "no arrival of $clock at $pin"
}

proc output_arrival {clock inst} {
    return [late_arrival [$inst getName]/[lindex [output_pins $inst] 0] $clock]
}

proc cell_delay {clock inst} {
    set input [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    return [expr {[output_arrival $clock $inst] - [late_arrival [$inst getName]/$input $clock]}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Each buffer takes the size whose measure at the slow corner comes
# nearest the target. A size change leaves the wires as they are, so the
# estimates stand.
proc size_to_target {insts sizes measure target} {
    foreach inst $insts {
        set best [[$inst getMaster] getName]
        set best_error [expr {abs([{*}$measure $inst] - $target)}]
        if {$best_error < 0.02} {
            continue
        }
        foreach size $sizes {
            replace_cell $inst $size
            set error [expr {abs([{*}$measure $inst] - $target)}]
            if {$error < $best_error} {
                set best $size
                set best_error $error
            }
        }
        replace_cell $inst $best
    }
}

# Cluster buffers are sized to the median delay of the clock gates beside
# them, so that every cluster adds about the same delay to its tap.
foreach {clock tap_nets} [list clk_core $core_taps clk_pb $pb_taps clk_axi $axi_taps] {
    set buffers {}
    set gate_delays {}
    foreach net $tap_nets {
        foreach iterm [input_loads [$block findNet $net]] {
            set inst [$iterm getInst]
            if {[regexp $gate_pattern [[$inst getMaster] getName]]} {
                lappend gate_delays [cell_delay $clock $inst]
            } else {
                lappend buffers $inst
            }
        }
    }
    if {![llength $gate_delays] || ![llength $buffers]} {
        continue
    }
    set target [median $gate_delays]
    size_to_target $buffers $cluster_sizes [list cell_delay $clock] $target
    puts "sizes $clock: [llength $buffers] cluster buffers to [format %.3f $target] ns"
}

# ============================================================================
# Hub delays, tap sizes and clk_axi root delay
# ============================================================================

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
}
set balance_tolerance 0.1

# Delay cells go in front of the given pins until the mean latency of the
# sinks at the slow corner is within the tolerance of the target. A cell
# that overshoots is swapped for the next smaller one. Returns the mean
# reached.
proc pad_to_target {pins sinks clock target name} {
    global delay_cells balance_tolerance
    set first [[ord::get_db_block] findITerm [lindex $pins 0]]
    set location [lmap value [iterm_location $first] {um $value}]
    set reached [mean [dict values [sink_latencies $sinks $clock slow]]]
    for {set index 0} {$index < 16 && $target - $reached >= $balance_tolerance} {incr index} {
        set buffer [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins $pins] \
                        -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
        lappend ::trunk_cells [get_name $buffer]
        foreach cell $delay_cells {
            replace_cell $buffer $cell
            estimate_parasitics -global_routing
            set reached [mean [dict values [sink_latencies $sinks $clock slow]]]
            if {$reached - $target < $balance_tolerance} {
                break
            }
        }
    }
    return $reached
}

set hub_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_16
}
set hub_step 0.25

# A new inverter in front of the given pin, placed beside it
proc invert_ahead {pin name} {
    set block [ord::get_db_block]
    set iterm [$block findITerm $pin]
    set input [[$iterm getNet] getName]
    make_instance $name sky130_fd_sc_hd__clkinv_4
    place_inst -name $name -location [lmap value [iterm_location $iterm] {um $value}] -status PLACED
    make_net ${name}_net
    disconnect_pin $input $pin
    connect_pin $input $name/A
    connect_pin ${name}_net $name/Y
    connect_pin ${name}_net $pin
    lappend ::trunk_cells $name
}

# A hub near the controller comes early by the express delay beyond it,
# so delay cells go in front of every hub but the latest. The delay from
# a hub's output to the mean of its sinks is measured once, and each cell
# is judged by the hub's output arrival. A delay cell takes the hub input
# off the express line, which moves the hubs east of it, so the passes
# repeat until no hub is a step early.
#
# The delay of an inverting hub goes between two small inverters ahead of
# it. The equivalence check follows a clock through buffers and through
# inverters in adjacent pairs only, and a buffer between the hub and the
# express inverter before it would stop it there.
proc balance_hubs {clock hub_nets} {
    global hub_delay_cells hub_step
    set block [ord::get_db_block]
    set hubs {}
    set behind {}
    foreach net $hub_nets {
        set inst [$block findInst [string range $net 0 end-4]]
        set sinks [lindex [clock_walk [$block findNet $net]] 1]
        if {![llength $sinks]} {
            continue
        }
        set mean [mean [dict values [sink_latencies $sinks $clock slow]]]
        lappend hubs $inst
        dict set behind [$inst getName] [expr {$mean - [output_arrival $clock $inst]}]
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set means {}
        foreach inst $hubs {
            dict set means [$inst getName] [expr {[output_arrival $clock $inst] + [dict get $behind [$inst getName]]}]
        }
        set target [tcl::mathfunc::max {*}[dict values $means]]
        set padded 0
        foreach inst $hubs {
            set name [$inst getName]
            if {$target - [dict get $means $name] < $hub_step} {
                continue
            }
            set pin $name/A
            if {[is_inverter [[$inst getMaster] getName]]} {
                if {[$block findInst ${name}_invert_b] eq "NULL"} {
                    invert_ahead $name/A ${name}_invert_b
                    invert_ahead ${name}_invert_b/A ${name}_invert_a
                }
                set pin ${name}_invert_b/A
            }
            set location [lmap value [iterm_location [$inst findITerm A]] {um $value}]
            set buffer [insert_buffer -buffer_cell [lindex $hub_delay_cells 0] -load_pins [get_pins $pin] \
                            -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
            lappend ::trunk_cells [get_name $buffer]
            estimate_parasitics -global_routing

            # The longest delay that stays within a tenth of the step of
            # the target, or else the shortest
            set chosen [lindex $hub_delay_cells end]
            foreach cell $hub_delay_cells {
                replace_cell $buffer $cell
                if {[output_arrival $clock $inst] + [dict get $behind $name] <= $target + $hub_step / 10} {
                    set chosen $cell
                    break
                }
            }
            replace_cell $buffer $chosen
            set reached [expr {[output_arrival $clock $inst] + [dict get $behind $name]}]
            puts "$clock $name: mean [format %.3f [dict get $means $name]] ns, [string range $chosen 16 end]\
                  to [format %.3f $reached] ns, target [format %.3f $target] ns"
            incr padded
        }
        if {!$padded} {
            break
        }
    }
}

# The clk_axi tree is short, so its delay goes in at its root until its mean
# insertion matches that of clk_core. Run again after any change to the
# clk_core trunk.
proc match_axi_root {core_root axi_root} {
    set core_mean [mean [dict values [sink_latencies [lindex [clock_walk $core_root] 1] clk_core slow]]]
    set root_loads [lmap iterm [input_loads $axi_root] {iterm_name $iterm}]
    set reached [pad_to_target $root_loads [lindex [clock_walk $axi_root] 1] clk_axi $core_mean clk_axi_root]
    puts "clk_axi root: clk_core mean [format %.3f $core_mean] ns, clk_axi mean [format %.3f $reached] ns"
}

balance_hubs clk_core $core_hubs
balance_hubs clk_pb $pb_hubs

set tap_sizes {
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_8
    sky130_fd_sc_hd__clkbuf_16
}
set tap_delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkbuf_1
}
set tap_step 0.12

# The hub delays come in coarse steps, so the taps of each clock are sized
# to one output arrival, the median of all. A tap that is still a step
# early at its slowest size gets the delay cell that brings it nearest.
foreach {clock tap_nets} [list clk_core $core_taps clk_pb $pb_taps clk_axi $axi_taps] {
    set taps [lmap net $tap_nets {$block findInst [string range $net 0 end-4]}]
    set target [median [lmap inst $taps {output_arrival $clock $inst}]]
    size_to_target $taps $tap_sizes [list output_arrival $clock] $target

    set padded 0
    foreach inst $taps {
        if {$target - [output_arrival $clock $inst] < $tap_step} {
            continue
        }
        set name [$inst getName]
        set location [lmap value [iterm_location [$inst findITerm A]] {um $value}]
        set buffer [insert_buffer -buffer_cell [lindex $tap_delay_cells 0] -load_pins [get_pins $name/A] \
                        -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
        lappend trunk_cells [get_name $buffer]
        estimate_parasitics -global_routing
        set best ""
        foreach cell $tap_delay_cells {
            replace_cell $buffer $cell
            set error [expr {abs([output_arrival $clock $inst] - $target)}]
            if {$best eq "" || $error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell $buffer $best
        incr padded
    }
    puts "sizes $clock: [llength $taps] taps to an arrival of [format %.3f $target] ns, $padded with a delay cell"
}
match_axi_root $core_root $axi_root

# Repair must leave the designed trunks and delays as they are
hold_in_control_region
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
detailed_placement

# ============================================================================
# Repair after the tree
# ============================================================================

set hold_margin 0.15

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The gate copies take scan_en without a buffer tree, so the nets that
# the tree changed are repaired for slew before timing
repair_design
detailed_placement

# Timing is repaired on global routes, for the clock arrivals that the
# routed trunks will give
global_route -congestion_iterations 30
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -congestion_iterations 30
estimate_parasitics -global_routing

report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
