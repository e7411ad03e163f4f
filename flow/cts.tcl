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
set leaf_cells  {}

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
set macro_offset  8.0

# Cluster load estimate in pF, the sinks' own pins and wire by half-perimeter
set wire_load     0.00025
set cluster_load  0.030

# The largest gate (sdlclkp_4) cannot be sized up, so clusters are split by
# load. Routed gates within 30 fF, with 1.7 fF counted for every pin, gave
# 121 ps at most at tt, and those over 40 fF up to 206 ps. A reset flop's
# clock pin takes 2.4 fF, so each pin counts its own capacitance: clusters
# of reset flops filled to 30 fF by the flat count gave the worst leaves.
proc cluster_estimate {pin_load width height} {
    return [expr {$pin_load + ($width + $height) * $::wire_load}]
}

# Sinks {x y pin load} in groups that each meet the cluster limits. A group
# starts at the westmost free sink and takes the free sink that widens its
# box least, until none fits. Halving the bounding box left many groups of
# one to three sinks where a gate's registers are spread, and every group
# costs a gate copy.
proc split_by_location {items size span} {
    set free  [lsort -real -index 0 $items]
    set parts {}
    while {[llength $free]} {
        set free [lassign $free seed]
        set part [list $seed]
        lassign $seed west low name load
        set east $west
        set high $low
        while {[llength $part] < $size} {
            set best -1
            set index 0
            foreach item $free {
                lassign $item x y name pin_load
                if {$x - $west > $span} {
                    break
                }
                set width  [expr {max($east, $x) - $west}]
                set height [expr {max($high, $y) - min($low, $y)}]
                if {$height <= $span && ($best < 0 || $width + $height < $best_perimeter) &&
                    [cluster_estimate [expr {$load + $pin_load}] $width $height] <= $::cluster_load} {
                    set best $index
                    set best_perimeter [expr {$width + $height}]
                }
                incr index
            }
            if {$best < 0} {
                break
            }
            lassign [lindex $free $best] x y name pin_load
            lappend part [lindex $free $best]
            set free [lreplace $free $best $best]
            set load [expr {$load + $pin_load}]
            set east [expr {max($east, $x)}]
            set low  [expr {min($low, $y)}]
            set high [expr {max($high, $y)}]
        }
        lappend parts $part
    }
    return $parts
}

# Capacitance of a sink's pin in pF, from the library its cell is linked to
set pin_loads {}
proc pin_load {iterm} {
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $::pin_loads $key]} {
        set port [get_property [get_pins [iterm_name $iterm]] liberty_port]
        dict set ::pin_loads $key [get_property $port capacitance]
    }
    return [dict get $::pin_loads $key]
}

proc located {iterms} {
    return [lmap iterm $iterms {
        list {*}[lmap value [iterm_location $iterm] {um $value}] [iterm_name $iterm] [pin_load $iterm]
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
# registers on the root. Each SRAM clock pin has a driver of its own,
# macro_offset west of the pin: its clock gate, or else a buffer.
foreach {clock root} [list clk_core $core_root clk_pb $pb_root clk_axi $axi_root] {
    set registers {}
    set macros {}
    set gates 0
    set macro_gates 0
    set first_copy $gate_copies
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
        set loads [input_loads [lindex [output_nets $inst] 0]]
        set sinks [located $loads]

        # A gate of SRAMs alone stands where their buffer would and is not
        # copied, so that the macro's clock branch is no longer than before.
        set macro_pins 0
        foreach load $loads {
            incr macro_pins [[[$load getInst] getMaster] isBlock]
        }
        if {$macro_pins == [llength $loads]} {
            lassign [centre $sinks] x y
            place_inst -name [$inst getName] -location [list [expr {$x - $macro_offset}] $y] -status PLACED
            incr macro_gates
            continue
        }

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
        set pins [get_pins [lmap item $part {lindex $item 2}]]
        set buffer [insert_buffer -buffer_cell $cluster_cell -load_pins $pins -location [centre $part] \
                        -buffer_name ${clock}_cluster -net_name ${clock}_cluster_net]
        lappend leaf_cells [get_name $buffer]
    }
    foreach item [located $macros] {
        lassign $item x y pin
        set buffer [insert_buffer -buffer_cell $cluster_cell -load_pins [get_pins $pin] \
                        -location [list [expr {$x - $macro_offset}] $y] \
                        -buffer_name ${clock}_macro -net_name ${clock}_macro_net]
        lappend leaf_cells [get_name $buffer]
    }
    puts "clusters $clock: $gates gates, [expr {$gate_copies - $first_copy}] copies, [llength $parts] register\
          clusters, $macro_gates SRAM gates, [llength $macros] SRAM buffers, [llength [input_loads $root]] drivers"
}

# ============================================================================
# Trunks
# ============================================================================

set first_cell     sky130_fd_sc_hd__clkbuf_16
set express_cell   sky130_fd_sc_hd__clkinv_16
set express_pitch  1150.0
# Slice of the strip that one hub drives. clk_pb has more than twice the
# cluster drivers of clk_core (1,959 against 837), and with 900 um slices
# its hubs drove up to 54 taps, so that the domain's latest register came
# at 4.53 to 4.59 ns against the limit of 4.5 ns; its slices are narrower.
set hub_spans      {clk_core 900.0 clk_pb 600.0 clk_axi 900.0}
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
    global first_cell express_cell express_pitch hub_spans hub_cells tap_cell tap_drivers tap_pitch row_height
    set hub_span [dict get $hub_spans $name]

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

# Worst slew at the sinks of a cell
proc sink_slew {inst} {
    set worst 0.0
    foreach net [output_nets $inst] {
        foreach iterm [input_loads $net] {
            set worst [expr {max($worst, [get_property [get_pins [iterm_name $iterm]] slew_max])}]
        }
    }
    return $worst
}

# Each buffer takes the size whose measure at the slow corner comes
# nearest the target, among the sizes that keep its sinks within the slew
# limit, or else the size with the sharpest edge. A size change leaves the
# wires as they are, so the estimates stand. Returns the buffers left over
# the limit.
proc size_to_target {insts sizes measure target {slew_limit inf}} {
    set over 0
    foreach inst $insts {
        set best [[$inst getMaster] getName]
        set best_error [expr {abs([{*}$measure $inst] - $target)}]
        set best_slew [sink_slew $inst]
        if {$best_error < 0.02 && $best_slew <= $slew_limit} {
            continue
        }
        foreach size $sizes {
            replace_cell $inst $size
            set error [expr {abs([{*}$measure $inst] - $target)}]
            set slew [sink_slew $inst]
            set better [expr {$slew <= $slew_limit ? $best_slew > $slew_limit || $error < $best_error
                                                   : $best_slew > $slew_limit && $slew < $best_slew}]
            if {$better} {
                set best $size
                set best_error $error
                set best_slew $slew
            }
        }
        replace_cell $inst $best
        if {$best_slew > $slew_limit} {
            incr over
        }
    }
    return $over
}

# The tree is timed at ss only. Routed clock pins see 1.6 to 1.7 times
# their tt slew there, so 0.19 ns keeps them near 120 ps at tt.
set leaf_slew 0.19

# Cluster buffers are sized to the median delay of the clock gates beside
# them, so that every cluster adds about the same delay to its tap, within
# the leaf slew.
foreach {clock tap_nets} [list clk_core $core_taps clk_pb $pb_taps clk_axi $axi_taps] {
    set buffers {}
    set gates {}
    set gate_delays {}
    foreach net $tap_nets {
        foreach iterm [input_loads [$block findNet $net]] {
            set inst [$iterm getInst]
            if {[regexp $gate_pattern [[$inst getMaster] getName]]} {
                lappend gates $inst
                lappend gate_delays [cell_delay $clock $inst]
            } else {
                lappend buffers $inst
            }
        }
    }
    if {![llength $buffers]} {
        continue
    }
    if {![llength $gate_delays]} {
        set gate_delays [lmap inst $buffers {cell_delay $clock $inst}]
    }
    set target [median $gate_delays]
    set over [size_to_target $buffers $cluster_sizes [list cell_delay $clock] $target $leaf_slew]
    set gate_slews [lmap inst $gates {sink_slew $inst}]
    set gates_over 0
    foreach slew $gate_slews {
        if {$slew > $leaf_slew} {
            incr gates_over
        }
    }
    set worst [tcl::mathfunc::max 0.0 {*}$gate_slews {*}[lmap inst $buffers {sink_slew $inst}]]
    puts "sizes $clock: [llength $buffers] cluster buffers to [format %.3f $target] ns, $over buffers and\
          $gates_over gates over [format %.2f $leaf_slew] ns, worst sink slew [format %.3f $worst] ns"
}

# ============================================================================
# Hub delays, tap sizes, controllers and clk_axi root delay
# ============================================================================

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkdlybuf4s18_2
    sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_1
    sky130_fd_sc_hd__clkbuf_2
}
set balance_tolerance 0.02

# A controller's inputs are balanced only where they differ by more than
# this. Under one delay cell (0.17 ns at ss) both inputs take one, and at
# a difference of 0.020 ns that put 0.21 ns ahead of every clk_core
# register in func (latest 4.406 against 4.273 ns before), while the
# clk_core and clk_axi pair, which the difference moves in capture, stood
# at 0.46 to 0.50 ns against 0.7 ns.
set controller_tolerance 0.06

# Delay cell in front of the given pins
proc add_delay {pins name} {
    set first [[ord::get_db_block] findITerm [lindex $pins 0]]
    set location [lmap value [iterm_location $first] {um $value}]
    set buffer [insert_buffer -buffer_cell [lindex $::delay_cells 0] -load_pins [get_pins $pins] \
                    -location $location -buffer_name ${name}_delay -net_name ${name}_delay_net]
    lappend ::trunk_cells [get_name $buffer]
    estimate_parasitics -global_routing
    return $buffer
}

# Delay cells sized together, every combination, to bring the measure
# nearest zero. Returns the measure reached.
proc size_delays {buffers measure} {
    set best {}
    set best_value ""
    set combinations {{}}
    foreach buffer $buffers {
        set longer {}
        foreach combination $combinations {
            foreach cell $::delay_cells {
                lappend longer [concat $combination [list $cell]]
            }
        }
        set combinations $longer
    }
    foreach combination $combinations {
        foreach buffer $buffers cell $combination {
            replace_cell $buffer $cell
        }
        set value [{*}$measure]
        if {$best_value eq "" || abs($value) < abs($best_value)} {
            set best $combination
            set best_value $value
        }
    }
    foreach buffer $buffers cell $best {
        replace_cell $buffer $cell
    }
    return [{*}$measure]
}

# Delay cells go in front of the given pins until the measure, the lead of
# their side in ns, is within the tolerance. Each new cell is sized with
# the one before it, so that the last two settle the remainder in steps
# finer than one cell. Returns the measure reached.
proc pad_to_zero {pins measure name} {
    set reached [{*}$measure]
    if {$reached <= $::balance_tolerance} {
        return $reached
    }
    set buffers {}
    for {set index 0} {$index < 16 && abs($reached) > $::balance_tolerance} {incr index} {
        lappend buffers [add_delay $pins $name]
        set before $reached
        set reached [size_delays [lrange $buffers end-1 end] $measure]
        if {$reached < 0 && abs($reached) >= abs($before)} {
            break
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

# Hubs are balanced by the mean of their sinks, or for clk_pb by the latest
# of them, since its insertion limit binds first. Balanced by means, the
# clk_pb hub with the widest spread, whose latest sinks sit behind clock
# gate copies, was padded 0.58 ns and gave the latest sink of the domain
# (4.593 ns against 4.5 ns at ss), while the domain's skew stood at
# 0.387 ns against 0.7 ns.
set hub_balance {clk_core mean clk_pb latest clk_axi mean}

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

# Takes out a single-input cell that drives only the given pin, which then
# takes the cell's input net again
proc remove_pad {cell pin} {
    set block [ord::get_db_block]
    set inst  [$block findInst $cell]
    set input [[$inst findITerm A] getNet]
    set output [[[$block findITerm $pin] getNet] getName]
    disconnect_pin $output $pin
    connect_pin [$input getName] $pin
    delete_instance $cell
    delete_net $output
    set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $cell]
}

# A hub near the controller comes early by the express delay beyond it,
# so delay cells go in front of every hub but the latest. The delay from
# a hub's output to the mean (or latest) of its sinks is measured once, and
# each cell is judged by the hub's output arrival. A delay cell takes the hub input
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
        set latencies [dict values [sink_latencies $sinks $clock slow]]
        if {[dict get $::hub_balance $clock] eq "latest"} {
            set mean [tcl::mathfunc::max {*}$latencies]
        } else {
            set mean [mean $latencies]
        }
        lappend hubs $inst
        dict set behind [$inst getName] [expr {$mean - [output_arrival $clock $inst]}]
    }
    # The target is the latest hub before any delay goes in. Raised by each
    # pass to the latest padded hub, it once rose for clk_core from 4.057
    # to 4.233 ns: one delay overshot by 0.02 ns, and the next hub, now a
    # step early, took the shortest pad of an inverting hub (0.43 ns). The
    # latest clk_core register then came at 4.60 ns.
    set target ""
    for {set pass 0} {$pass < 3} {incr pass} {
        set means {}
        foreach inst $hubs {
            dict set means [$inst getName] [expr {[output_arrival $clock $inst] + [dict get $behind [$inst getName]]}]
        }
        if {$target eq ""} {
            set target [tcl::mathfunc::max {*}[dict values $means]]
        }
        set padded 0
        foreach inst $hubs {
            set name [$inst getName]
            set early [expr {$target - [dict get $means $name]}]
            if {$early < $hub_step} {
                continue
            }
            set pin $name/A
            set new_pair 0
            if {[is_inverter [[$inst getMaster] getName]]} {
                if {[$block findInst ${name}_invert_b] eq "NULL"} {
                    invert_ahead $name/A ${name}_invert_b
                    invert_ahead ${name}_invert_b/A ${name}_invert_a
                    set new_pair 1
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

            # A pad that leaves the hub later than a tenth of a step past the
            # target comes out again, with the inverters put in for it. The
            # taps below an early hub take delay cells, but nothing speeds
            # up a late one: a clk_core hub 0.299 ns early, padded 0.067 ns
            # past the target, put the latest clk_core register at 4.504 ns
            # and its skew at 0.583 ns.
            set late [expr {$reached - $target}]
            if {$late > $hub_step / 10} {
                remove_pad [get_name $buffer] $pin
                if {$new_pair} {
                    remove_pad ${name}_invert_b $name/A
                    remove_pad ${name}_invert_a $name/A
                }
                estimate_parasitics -global_routing
                puts "$clock $name: mean [format %.3f [dict get $means $name]] ns, left unpadded: the shortest\
                      pad reached [format %.3f $reached] ns, target [format %.3f $target] ns"
                continue
            }
            puts "$clock $name: mean [format %.3f [dict get $means $name]] ns, [string range $chosen 16 end]\
                  to [format %.3f $reached] ns, target [format %.3f $target] ns"
            incr padded
        }
        if {!$padded} {
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Clock controllers and clk_axi root
# ----------------------------------------------------------------------------

# Scan paths are timed by a probe clock on scan_clk. scan_en is released
# with test_mode and scan_clk, because the timer holds a gate whose enable
# is constant at a constant output.
set probe_ports {test_mode scan_en scan_clk}

proc probe_scan_clock {} {
    unset_case_analysis [get_ports $::probe_ports]
    create_clock -name scan_probe -period 40.0 [get_ports scan_clk]
    set_propagated_clock [get_clocks scan_probe]
}

proc remove_scan_probe {} {
    delete_clock [get_clocks scan_probe]
    set_case_analysis 0 [get_ports $::probe_ports]
}

proc driver_pin {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return [iterm_name $iterm]
        }
    }
}

proc arrival_gap {pin early_clock late_clock} {
    return [expr {[late_arrival $pin $late_clock] - [late_arrival $pin $early_clock]}]
}

# The cell that drives a clock root (a controller's output OR, the clk_axi
# mux) takes the functional clock on one input and scan_clk on another. In
# capture clk_core comes through its functional input and clk_axi through
# its scan input, so both inputs must reach the root at the same time. The
# early input gets delay cells. Below one cell's delay (0.17 ns at ss) the
# late input takes one as well, and the two are sized to the difference.
proc balance_controller {clock root name} {
    set root_pin [driver_pin $root]
    set inst [[[ord::get_db_block] findITerm $root_pin] getInst]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach arrival [pin_arrivals [iterm_name $iterm] slow] {
            dict set sides [lindex $arrival 0] [iterm_name $iterm]
        }
    }
    set functional_pin [dict get $sides $clock]
    set scan_pin [dict get $sides scan_probe]

    set before [arrival_gap $root_pin scan_probe $clock]
    if {abs($before) <= $::controller_tolerance} {
        puts "controller $clock: functional input [format %+.3f $before] ns on scan_clk at $root_pin"
        return
    }
    if {$before > 0} {
        lassign [list $scan_pin scan_probe $functional_pin $clock] early_pin early_clock late_pin late_clock
    } else {
        lassign [list $functional_pin $clock $scan_pin scan_probe] early_pin early_clock late_pin late_clock
    }
    set measure [list arrival_gap $root_pin $early_clock $late_clock]
    set early [add_delay $early_pin ${name}_early]
    set after [size_delays [list $early] $measure]
    if {$after < -$::balance_tolerance} {
        set late [add_delay $late_pin ${name}_late]
        set after [size_delays [list $early $late] $measure]
    } elseif {$after > $::balance_tolerance} {
        set after [pad_to_zero $early_pin $measure ${name}_early]
    }
    puts "controller $clock: functional input [format %+.3f $before] ns on scan_clk at $root_pin,\
          [format %+.3f [expr {$before > 0 ? $after : -$after}]] ns after delay cells"
}

# Midpoint of the sink latencies at ss
proc latency_middle {sinks clock} {
    set latencies [dict values [sink_latencies $sinks $clock slow]]
    return [expr {([tcl::mathfunc::max {*}$latencies] + [tcl::mathfunc::min {*}$latencies]) / 2}]
}

# Worst sink pair of two clocks, the second shifted by offset
proc family_pair {core_latencies axi_latencies offset} {
    set core_high [tcl::mathfunc::max {*}$core_latencies]
    set core_low  [tcl::mathfunc::min {*}$core_latencies]
    set axi_high  [expr {[tcl::mathfunc::max {*}$axi_latencies] + $offset}]
    set axi_low   [expr {[tcl::mathfunc::min {*}$axi_latencies] + $offset}]
    return [expr {max($core_high - $axi_low, $axi_high - $core_low)}]
}

# The clk_axi tree is short, so its delay goes in at its root. The worst
# register pair of the family is least where the midpoints of the two
# clocks' sink latencies meet. The delay is judged at the output of the
# first clk_axi trunk cell, which stays a fixed time ahead of its sinks.
proc match_axi_root {core_root axi_root} {
    set core_sinks [lindex [clock_walk $core_root] 1]
    set axi_sinks  [lindex [clock_walk $axi_root] 1]
    set core_middle [latency_middle $core_sinks clk_core]
    set root_loads [lmap iterm [input_loads $axi_root] {iterm_name $iterm}]
    set first [[[[ord::get_db_block] findITerm [lindex $root_loads 0]] getInst] getName]
    set first_pin $first/[lindex [output_pins [[ord::get_db_block] findInst $first]] 0]
    set behind [expr {[latency_middle $axi_sinks clk_axi] - [late_arrival $first_pin clk_axi]}]
    set measure [list apply {{pin behind target} {
        expr {$target - [late_arrival $pin clk_axi] - $behind}
    }} $first_pin $behind $core_middle]
    pad_to_zero $root_loads $measure clk_axi_root
    set axi_middle [latency_middle $axi_sinks clk_axi]
    puts "clk_axi root: clk_core midpoint [format %.3f $core_middle] ns, clk_axi midpoint\
          [format %.3f $axi_middle] ns"
}

# Worst clk_core and clk_axi pair in each mode, from func latencies and
# the scan inputs' offsets at the two roots
proc report_family {core_root axi_root} {
    set core_latencies [dict values [sink_latencies [lindex [clock_walk $core_root] 1] clk_core slow]]
    set axi_latencies  [dict values [sink_latencies [lindex [clock_walk $axi_root] 1] clk_axi slow]]
    probe_scan_clock
    set core_offset [arrival_gap [driver_pin $core_root] clk_core scan_probe]
    set axi_offset  [arrival_gap [driver_pin $axi_root] clk_axi scan_probe]
    remove_scan_probe
    puts [format "family pair at ss: func %.3f ns, shift %.3f ns, capture %.3f ns" \
              [family_pair $core_latencies $axi_latencies 0.0] \
              [family_pair $core_latencies $axi_latencies [expr {$axi_offset - $core_offset}]] \
              [family_pair $core_latencies $axi_latencies $axi_offset]]
}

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

# A gate's delay follows the slew at its clock input more than its load.
# Taps sized small for delay gave up to 0.43 ns at tt at the gates, whose
# delays then spread from 0.33 to 0.63 ns at ss, so taps are held to
# 0.25 ns at ss. They take their fastest size before the hubs are
# balanced, so that a hub whose taps cannot be sped up sets the target.
set tap_slew 0.25
foreach {clock tap_nets} [list clk_core $core_taps clk_pb $pb_taps clk_axi $axi_taps] {
    set taps [lmap net $tap_nets {$block findInst [string range $net 0 end-4]}]
    size_to_target $taps $tap_sizes [list output_arrival $clock] 0.0 $tap_slew
}

balance_hubs clk_core $core_hubs
balance_hubs clk_pb $pb_hubs

# clk_axi's registers spread over 3 mm once placement made room for routes,
# and its taps, sized to their median without balanced hubs, arrived from
# 1.96 to 2.83 ns: the clk_core and clk_axi pair came to 0.71 ns at the
# tree step. Its hubs are balanced as well.
balance_hubs clk_axi $axi_hubs

# The hub delays come in coarse steps, so the taps of each clock are sized
# to one output arrival, the median of all, within the tap slew. A tap
# that is still a step early gets the delay cell that brings it nearest.
# Each delay cell lightens its hub net, so a second pass sizes the taps and
# delay cells again.
foreach {clock tap_nets} [list clk_core $core_taps clk_pb $pb_taps clk_axi $axi_taps] {
    set taps [lmap net $tap_nets {$block findInst [string range $net 0 end-4]}]
    set target [median [lmap inst $taps {output_arrival $clock $inst}]]
    set delays {}
    for {set pass 0} {$pass < 2} {incr pass} {
        set over [size_to_target $taps $tap_sizes [list output_arrival $clock] $target $tap_slew]
        foreach inst $taps {
            set name [$inst getName]
            if {[dict exists $delays $name]} {
                set buffer [dict get $delays $name]
            } elseif {$target - [output_arrival $clock $inst] >= $tap_step} {
                set location [lmap value [iterm_location [$inst findITerm A]] {um $value}]
                set buffer [insert_buffer -buffer_cell [lindex $tap_delay_cells 0] -load_pins [get_pins $name/A] \
                                -location $location -buffer_name ${name}_delay \
                                -net_name ${name}_delay_net]
                lappend trunk_cells [get_name $buffer]
                dict set delays $name $buffer
                estimate_parasitics -global_routing
            } else {
                continue
            }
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
        }
    }
    set arrivals [lmap inst $taps {output_arrival $clock $inst}]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest   [tcl::mathfunc::max {*}$arrivals]
    puts "sizes $clock: [llength $taps] taps to an arrival of [format %.3f $target] ns, [dict size $delays] with\
          a delay cell, $over over [format %.2f $tap_slew] ns, arrivals [format %.3f $earliest] to\
          [format %.3f $latest] ns"
}

# Controller inputs and clk_axi root, after the last change to either tree
probe_scan_clock
balance_controller clk_core $core_root clk_core_controller
balance_controller clk_axi $axi_root clk_axi_controller
remove_scan_probe
match_axi_root $core_root $axi_root
report_family $core_root $axi_root

# Repair must leave the designed trunks, delays and leaf sizes as they are
hold_in_control_region
set_dont_touch $trunk_cells
set_dont_touch $leaf_cells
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
