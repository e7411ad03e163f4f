# ============================================================================
# cts.tcl  Clock trunks, local trees and repair after the tree
# ============================================================================

set stage_input 3_place
source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

estimate_parasitics -placement

# ============================================================================
# Pin buffers
# ============================================================================

set pin_buffer_cell sky130_fd_sc_hd__clkbuf_8

# buffer_ports leaves clock inputs out, so each clock pin gets its own
# buffer here, placed just inside the pin.
foreach port $clock_pins {
    set net [port_net $port]
    set loads [input_loads $net]
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match "*clkbuf*" [$first getName]]} {
        continue
    }
    set pin_box [[$block findBTerm $port] getBBox]
    set x [expr {[um [$pin_box xMax]] + 15.0}]
    set y [um [$pin_box yMin]]
    insert_buffer -net [$net getName] -buffer_cell $pin_buffer_cell -location [list $x $y] \
        -buffer_name ${port}_pin -net_name ${port}_pin_net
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
set core_box  [$block getCoreArea]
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
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set centre_line [expr {floor(($channel_low + $channel_high) / 2 / $row_height) * $row_height}]
puts "channel: [format %.1f $channel_low] to [format %.1f $channel_high] um, trunks at [format %.1f $centre_line] um"

# ============================================================================
# Gated branches
# ============================================================================

set gate_pattern    {__s?dlclkp_}
set small_leaf_cell sky130_fd_sc_hd__clkbuf_8
set large_leaf_cell sky130_fd_sc_hd__clkbuf_16
set gate_fanout     24
set gate_leaves     8
set leaf_span       150.0
set gate_span       400.0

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

# A gate with more registers than its leaves can take, or spread wider than
# gate_span, is copied. Each copy has the same enables and a share of the
# registers by place, keeps one leaf level and sits among its registers.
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
    foreach iterm [[[ord::get_db_block] findInst $copy] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            connect_pin ${copy}_clock $copy/[[$iterm getMTerm] getName]
        }
    }
    return [[ord::get_db_block] findInst $copy]
}

# Each functional clock gate drives its registers through at most one level
# of leaf buffers, each over at most leaf_span. The tree builder is not
# given these nets.
foreach root [list $core_root $pb_root $axi_root] {
    foreach inst [lindex [clock_walk $root] 0] {
        if {![regexp $gate_pattern [[$inst getMaster] getName]]} {
            continue
        }
        set gated [lindex [output_nets $inst] 0]
        set sinks [lmap iterm [input_loads $gated] {
            list {*}[lmap value [iterm_location $iterm] {um $value}] [iterm_name $iterm]
        }]
        if {[llength [split_by_location $sinks $gate_fanout $leaf_span]] == 1} {
            continue
        }

        set parts [split_by_location $sinks [expr {$gate_leaves * $gate_fanout}] $gate_span]
        set gates [list $inst [lindex $parts 0]]
        foreach part [lrange $parts 1 end] {
            lappend gates [copy_gate $inst $part] $part
        }

        foreach {gate part} $gates {
            # The gate moves to the middle of its registers to shorten the
            # net that it drives, and legalization follows with the trunks.
            set centre_x [mean [lmap item $part {lindex $item 0}]]
            set centre_y [mean [lmap item $part {lindex $item 1}]]
            place_inst -name [$gate getName] -location [list $centre_x $centre_y] -status PLACED

            set net [[lindex [output_nets $gate] 0] getName]
            # A share that fits one leaf is driven by its gate alone
            set groups [split_by_location $part $gate_fanout $leaf_span]
            if {[llength $groups] == 1} {
                continue
            }
            foreach group $groups {
                set x [mean [lmap item $group {lindex $item 0}]]
                set y [mean [lmap item $group {lindex $item 1}]]
                set leaf_cell [expr {[llength $group] > 16 ? $large_leaf_cell : $small_leaf_cell}]
                insert_buffer -buffer_cell $leaf_cell -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                    -location [list $x $y] -buffer_name ${net}_leaf -net_name ${net}_leaf_net
            }
        }
        puts "gate [$inst getName]: [llength $sinks] sinks, [expr {[llength $gates] / 2}] gates"
    }
}

# ============================================================================
# Trunks
# ============================================================================

set trunk_cell      sky130_fd_sc_hd__clkbuf_16
set tap_cells       {tap sky130_fd_sc_hd__clkbuf_16 gates sky130_fd_sc_hd__clkbuf_8}
set max_pitch       1700.0
set tap_pitch       300.0
set tap_sinks       200

create_ndr -name clock_trunk -width *2 -spacing *2

# A trunk of paired buffers from the controller east to its last sink, with
# tap buffers along it that take the loads of the root in groups by x.
# Returns the tap nets for the tree builder and all tap nets.
proc build_trunk {name root y} {
    global block trunk_cell tap_cells max_pitch tap_pitch tap_sinks

    set sinks [input_loads $root]
    set driver_x [um [lindex [iterm_location [lindex [lmap iterm [$root getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set iterm
    }] 0]] 0]]
    set sink_xs [lmap iterm $sinks {um [lindex [iterm_location $iterm] 0]}]
    set start [expr {$driver_x + 10.0}]
    set end   [expr {max($start + $tap_pitch, [tcl::mathfunc::max {*}$sink_xs])}]
    set length   [expr {$end - $start}]
    set segments [expr {max(1, int(ceil($length / $max_pitch)))}]
    set pitch    [expr {$length / $segments}]
    set width    [um [[[ord::get_db] findMaster $trunk_cell] getWidth]]

    foreach iterm $sinks {
        disconnect_pin [$root getName] [iterm_name $iterm]
    }

    # Paired trunk buffers
    set input [$root getName]
    set trunk_nets [list $input]
    for {set k 0} {$k < $segments} {incr k} {
        set x [expr {$start + $k * $pitch}]
        set output ${name}_trunk_$k
        make_net $output
        foreach side {a b} offset {0 1} {
            set inst ${name}_trunk_${k}_$side
            make_instance $inst $trunk_cell
            place_inst -name $inst -location [list [expr {$x + $offset * $width}] $y] -status PLACED
            connect_pin $input  $inst/A
            connect_pin $output $inst/X
            lappend ::trunk_cells $inst
        }
        lappend trunk_nets $output
        set input $output
    }

    # Taps. Sinks are taken from west to east, a gate counting for every
    # register behind it, and a tap closes when it is full or wide enough.
    set weights [lmap iterm $sinks {
        expr {max(1, [llength [lindex [clock_walk_from $iterm] 1]])}
    }]
    set order [lsort -real -indices $sink_xs]
    set groups {}
    set group {}
    set load 0
    foreach index $order {
        set x [lindex $sink_xs $index]
        if {[llength $group] && ($load >= $tap_sinks || $x - [lindex $sink_xs [lindex $group 0]] > $tap_pitch)} {
            lappend groups $group
            set group {}
            set load 0
        }
        lappend group $index
        incr load [lindex $weights $index]
    }
    lappend groups $group

    # A group's registers and macros go on a tap for the tree builder. Its
    # clock gates go on a tap of their own, because the gate and its leaf
    # buffers stand in for the levels of the tree that the registers get.
    set tree_nets {}
    set tap_nets {}
    set k 0
    foreach group $groups {
        set x [mean [lmap index $group {lindex $sink_xs $index}]]
        set segment [expr {max(0, min($segments - 1, int(($x - $start) / $pitch)))}]
        set members {tap {} gates {}}
        foreach index $group {
            set iterm [lindex $sinks $index]
            dict lappend members [expr {[clock_stops_at [$iterm getInst]] ? "tap" : "gates"}] $iterm
        }
        set row 0
        dict for {kind loads} $members {
            if {![llength $loads]} {
                continue
            }
            set inst ${name}_${kind}_$k
            make_instance $inst [dict get $tap_cells $kind]
            place_inst -name $inst -location [list $x [expr {$y + $row * $::row_height}]] -status PLACED
            # Nets and cells never share a name, which a netlist reader refuses
            set tap_net ${inst}_net
            make_net $tap_net
            connect_pin [lindex $trunk_nets [expr {$segment + 1}]] $inst/A
            connect_pin $tap_net $inst/X
            foreach iterm $loads {
                connect_pin $tap_net [iterm_name $iterm]
            }
            lappend tap_nets $tap_net
            if {$kind eq "tap"} {
                lappend tree_nets $tap_net
            }
            lappend ::trunk_cells $inst
            incr row
        }
        incr k
    }

    foreach net $trunk_nets {
        assign_ndr -ndr clock_trunk -net $net
    }
    lappend ::trunk_nets {*}$trunk_nets
    puts "trunk $name: [format %.0f $length] um, $segments paired stages, [llength $tap_nets] taps, [llength $sinks] sinks"
    return [list $tree_nets $tap_nets]
}

set pb_trunk_offset [expr {-6 * $row_height}]
set trunk_cells {}
set trunk_nets  {}

lassign [build_trunk clk_core $core_root $centre_line] core_trees core_taps
lassign [build_trunk clk_pb $pb_root [expr {$centre_line + $pb_trunk_offset}]] pb_trees pb_taps

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Local trees
# ============================================================================

set tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}

clock_tree_synthesis -clk_nets [concat $core_trees $pb_trees [list [$axi_root getName]]] \
    -buf_list $tree_buffers -root_buf sky130_fd_sc_hd__clkbuf_16 -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $reports/cts.rpt

# ============================================================================
# Tap balance and clk_axi root delay
# ============================================================================

set delay_cells {
    sky130_fd_sc_hd__clkdlybuf4s50_2
    sky130_fd_sc_hd__clkdlybuf4s25_2
    sky130_fd_sc_hd__clkbuf_2
}
set balance_tolerance 0.1

# Each local tree is built alone, so a tap near the controller comes early
# by the trunk delay beyond it. Delay cells go in front of the given pins
# until the mean latency of the sinks at the slow corner is within the
# tolerance of the target. A cell that overshoots is swapped for the next
# smaller one. Returns the mean reached.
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
            estimate_parasitics -placement
            set reached [mean [dict values [sink_latencies $sinks $clock slow]]]
            if {$reached - $target < $balance_tolerance} {
                break
            }
        }
    }
    return $reached
}

proc tap_driver_pin {net} {
    foreach iterm [[[ord::get_db_block] findNet $net] getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return "[[$iterm getInst] getName]/A"
        }
    }
}

# A tap of registers is padded as a whole. On a tap of gates each gate is
# padded alone, because the delay behind a gate depends on its leaves.
proc balance_taps {clock tap_nets} {
    set units {}
    foreach net $tap_nets {
        set tap_net [[ord::get_db_block] findNet $net]
        if {[string match *_gates_* $net]} {
            foreach iterm [input_loads $tap_net] {
                dict set units [iterm_name $iterm] [lindex [clock_walk_from $iterm] 1]
            }
        } else {
            dict set units [tap_driver_pin $net] [lindex [clock_walk $tap_net] 1]
        }
    }
    set means {}
    dict for {pin sinks} $units {
        dict set means $pin [mean [dict values [sink_latencies $sinks $clock slow]]]
    }
    set target [tcl::mathfunc::max {*}[dict values $means]]
    set index 0
    dict for {pin sinks} $units {
        set reached [pad_to_target [list $pin] $sinks $clock $target ${clock}_balance_$index]
        puts "$clock $pin: mean [format %.3f [dict get $means $pin]] ns, padded to [format %.3f $reached] ns"
        incr index
    }

    # The tree builder clocks the SRAMs ahead of the registers around them,
    # so each SRAM clock pin gets its own delay up to the target.
    dict for {pin sinks} $units {
        foreach iterm $sinks {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set name [iterm_name $iterm]
                set reached [pad_to_target [list $name] [list $iterm] $clock $target ${clock}_balance_$index]
                puts "$clock $name: padded to [format %.3f $reached] ns"
                incr index
            }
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

balance_taps clk_core $core_taps
balance_taps clk_pb $pb_taps
match_axi_root $core_root $axi_root

# Repair must leave the designed trunks and delays as they are
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
detailed_placement
estimate_parasitics -placement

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
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 >> $reports/cts_latency.rpt
report_checks -path_delay max -group_path_count 5 -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/cts_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db  $flow_dir/4_cts.odb
write_def $flow_dir/4_cts.def
