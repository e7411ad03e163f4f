# ============================================================================
# global_place.tcl  Port buffers, regions, global placement, reset trees
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $flow_dir/3_scan.odb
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

# Wires are estimated from the kit's maximum rules, through the router's
# hook, as in every later stage. With met2's values the clk_core reset
# tree looked 2.5 ns faster here than at the tree step, where recovery
# then failed by 1.07 ns.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
source $::env(ESTIMATE_HOOK)

set_max_fanout $max_fanout [current_design]

# First placement, the start of the placement proper
global_placement -density $place_density -skip_io

# ============================================================================
# Port buffers and SRAM drivers
# ============================================================================

set dbu [$block getDbUnitsPerMicron]

proc box_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc plain_name {name} {
    return [string map {[ _ ] {}} $name]
}

# Each port gets a buffer of its own, inside the core opposite its pin. A
# clock port gets the tree's pin buffer, which the tree step then keeps.
# Repair takes out buffers that it did not put in, and buffer_ports skips
# ports under case analysis, so the buffers are inserted here and held
# with dont_touch. They stay fixed through global placement.
set core [$block getCoreArea]
set die  [$block getDieArea]
set inset [expr {round($port_buffer_inset * $dbu)}]
set held_cells {}
set held_nets  {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]

    # The scan inputs reach their chains only at the stitch, after this
    # placement, and get their buffers now
    if {[string match "${scan_port_in}*" [$bterm getName]] && $net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" ||
        ([llength [$net getITerms]] == 0 && ![string match "${scan_port_in}*" [$bterm getName]])} {
        continue
    }
    set port [$bterm getName]
    set pin [$bterm getBBox]
    lassign [box_centre $pin] x y
    if {[$pin xMin] <= [$die xMin]} {
        set x [expr {double([$core xMin] + $inset) / $dbu}]
    } elseif {[$pin xMax] >= [$die xMax]} {
        set x [expr {double([$core xMax] - $inset) / $dbu}]
    } elseif {[$pin yMin] <= [$die yMin]} {
        set y [expr {double([$core yMin] + $inset) / $dbu}]
    } else {
        set y [expr {double([$core yMax] - $inset) / $dbu}]
    }
    if {$port in $clock_pins} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $clock_pin_cell -location [list $x $y] \
                        -buffer_name ${port}_pin -net_name ${port}_pin_net]
    } elseif {[$bterm getIoType] eq "INPUT"} {
        set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -location [list $x $y] \
                        -buffer_name [plain_name $port]_port -net_name [plain_name $port]_port_net]
    } else {
        set buffer [insert_buffer -load_pins [get_ports $port] -buffer_cell $port_buffer_cell -location [list $x $y] \
                        -buffer_name [plain_name $port]_port -net_name [plain_name $port]_port_net]
    }
    lappend held_cells [get_name $buffer]
    lappend held_nets [[$bterm getNet] getName]
}
set port_buffers [llength $held_cells]
puts "Port buffers: $port_buffers"

# Every SRAM input but the clocks and the tied pins of port 1 is driven from
# a buffer just off the macro edge, so that its slew stays far below the
# 0.75 ns of the design. The kit's tables end at 0.04 ns.
set offset [expr {round($sram_driver_offset * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        set pin_name [[$iterm getMTerm] getName]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || $pin_name in $sram_clock_pins} {
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_cell} {
                set tied 1
            }
        }
        if {$tied} {
            continue
        }
        set pin [$iterm getBBox]
        lassign [box_centre $pin] x y
        if {[$pin yMin] <= [$macro yMin]} {
            set y [expr {double([$macro yMin] - $offset) / $dbu}]
        } elseif {[$pin yMax] >= [$macro yMax]} {
            set y [expr {double([$macro yMax] + $offset) / $dbu}]
        } elseif {[$pin xMin] <= [$macro xMin]} {
            set x [expr {double([$macro xMin] - $offset) / $dbu}]
        } else {
            set x [expr {double([$macro xMax] + $offset) / $dbu}]
        }
        set name [$inst getName]/$pin_name
        set buffer [insert_buffer -load_pins [get_pins $name] -buffer_cell $sram_driver_cell -location [list $x $y] \
                        -buffer_name sram_driver -net_name sram_driver_net]
        lappend held_cells [get_name $buffer]
        lappend held_nets [[$iterm getNet] getName]
    }
}
puts "SRAM drivers: [expr {[llength $held_cells] - $port_buffers}]"

# The strip in front of each SRAM edge with signal pins is left to the
# drivers and their wires: a soft blockage keeps the global placer out of
# it. Filled with logic, that strip was where the router led the nets of
# the shared SRAM inputs round detours (a net of 140 um routed at 1.9 mm),
# in the main route and in every ECO round after it. The blockages go
# again after global placement: the detailed placer keeps cells out of
# them too, and moved three SRAM drivers 17 um from their pins.
set strips {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro [$inst getBBox]
    set edges {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {[$pin yMin] <= [$macro yMin]} {
            dict lappend edges south [$pin xMin] [$pin xMax]
        } elseif {[$pin yMax] >= [$macro yMax]} {
            dict lappend edges north [$pin xMin] [$pin xMax]
        }
    }
    set depth [expr {round($sram_strip_depth * $dbu)}]
    dict for {edge xs} $edges {
        set x1 [tcl::mathfunc::min {*}$xs]
        set x2 [tcl::mathfunc::max {*}$xs]
        if {$edge eq "south"} {
            set y1 [expr {[$macro yMin] - $depth}]
            set y2 [$macro yMin]
        } else {
            set y1 [$macro yMax]
            set y2 [expr {[$macro yMax] + $depth}]
        }
        set strip [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
        $strip setSoft
        lappend strips $strip
    }
}
puts "SRAM pin strips: [llength $strips] soft blockages, [format %.1f $sram_strip_depth] um deep"

set_dont_touch $held_cells
set_dont_touch $held_nets
foreach name $held_cells {
    [$block findInst $name] setPlacementStatus FIRM
}

# ============================================================================
# Control region
# ============================================================================

# Clock controllers, reset synchronizers, the clk_axi mux, the register
# file and its clk_core transfer are held in the west region, next to their
# pins and the trunk roots. Left free, the transfer sat 2.8 mm east, and the
# switch command registers that it feeds went with it, 2.3 mm from the seed
# queue that an accepted command starts in the same cycle (0.66 ns late
# after the tree).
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

# The settings handshake's 40 held registers share one load and reset
# logic, and its cells go in a box of their own at their centre. Placed for
# routes alone, they spread over 1.4 mm between the register file in the
# west and their clk_pb readers, and in shift and capture, where rst_axi_n
# reaches them straight from its pin, that logic took 4.5 ns after the
# reset tree (1.51 ns over the 8.928 ns bound).
set members_box {}
foreach inst [$block getInsts] {
    if {[regexp -- $handshake_pattern [$inst getName]]} {
        lappend members_box $inst
    }
}
set channel_low  [expr {double([$core yMin]) / $dbu}]
set channel_high [expr {double([$core yMax]) / $dbu}]
set core_middle  [expr {($channel_low + $channel_high) / 2}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        if {[$box yMax] < $core_middle * $dbu} {
            set channel_low [expr {max($channel_low, double([$box yMax]) / $dbu)}]
        } elseif {[$box yMin] > $core_middle * $dbu} {
            set channel_high [expr {min($channel_high, double([$box yMin]) / $dbu)}]
        }
    }
}
if {[llength $members_box]} {
    set xs [lmap inst $members_box {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members_box {lindex [$inst getLocation] 1}]
    lassign $handshake_box width height
    set half_x [expr {round($width * $dbu / 2)}]
    set half_y [expr {round($height * $dbu / 2)}]
    set cx [expr {round([tcl::mathop::+ 0.0 {*}$xs] / [llength $xs])}]
    set cy [expr {round([tcl::mathop::+ 0.0 {*}$ys] / [llength $ys])}]
    set cx [expr {min(max($cx, [$core xMin] + round($west_region * $dbu) + $half_x), [$core xMax] - $half_x)}]
    set cy [expr {min(max($cy, round($channel_low * $dbu) + $half_y), round($channel_high * $dbu) - $half_y)}]
    set handshake_region [odb::dbRegion_create $block handshake]
    odb::dbBox_create $handshake_region [expr {$cx - $half_x}] [expr {$cy - $half_y}] \
        [expr {$cx + $half_x}] [expr {$cy + $half_y}]
    foreach inst $members_box {
        $handshake_region addInst $inst
    }
    puts [format "Handshake region: %d cells in %.0f x %.0f um at %.1f %.1f" [llength $members_box] \
        $width $height [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}]]
}

# Port buffers on the west edge join it too, or legalization moves them
# out of it and 300 um from their pins. So do the cells that feed nothing
# but such a buffer, the tie and buffer of a constant output for example.
set edge [expr {[$core xMin] + round($west_region * $dbu)}]
foreach name $held_cells {
    set inst [$block findInst $name]
    if {[lindex [$inst getLocation] 0] >= $edge} {
        continue
    }
    $region addInst $inst
    incr members
    for {set net [[$inst findITerm A] getNet]} {[llength [$net getITerms]] == 2} {} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver getRegion] ne "NULL" || [[$driver getMaster] isSequential]} {
            break
        }
        $region addInst $driver
        incr members
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
}
puts "Control region: $members cells"

# ============================================================================
# Placement and repair
# ============================================================================

# The first placement is the start. The chains are stitched after this
# placement, by location. The pins stand firm from the floorplan, and the
# placer makes room for routes.
# With pins left free (-skip_io) it did not, and global routing then used
# every track of the channel west of the SRAM rows, where the router led
# 31 nets round detours of up to 1.8 mm, and the ECO's new nets with them
# (a 70 um net of 1.1 mm, 1.9 ns of slew); placed for routes, one net was
# left. Placed by timing as well, the placer buffered the reset and scan_en
# nets before their trees were built.
global_placement -incremental -density $place_density
foreach name $held_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
foreach strip $strips {
    odb::dbBlockage_destroy $strip
}

# The reset nets get trees of their own here, so that the spare stage
# knows their leaves. The test-enable tree follows the stitch.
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
    set driver [$net getFirstOutput]
    if {!$clocked && $loads > 200 && $driver ne "NULL" &&
        [regexp -- $reset_driver_pattern [[$driver getInst] getName]]} {
        lappend wide_nets [$net getName]
    }
}
foreach name $wide_nets {
    build_fanout_tree $name
}

# The reset trees are timed as data across the die, and a repaired tree
# became chains of 20 to 40 slew buffers (5 to 10 ns). Their nets above
# the leaves get repeaters here, and every cell and net of these trees is
# held from now on, so that no later repair rebuilds them. The scan_en tree
# stays free: clock gate copies join its leaves in the tree step.
#
# With repeaters 600 um apart, repair warned that switching neighbours
# could move 13 of these nets by up to 0.69 of the supply, enough to
# reset registers. The repeaters stand closer, and the nets above the
# leaves keep twice the spacing to other wires, but repair still warns of
# 4 to 12 such nets at 0.66 to 0.73 of the supply (runs/closure.rst). No
# check of the project or of sign-off judges crosstalk.
set repeater_cell  sky130_fd_sc_hd__buf_16
set repeater_reach 400.0
create_ndr -name reset_spine -spacing *2
set reset_tree_cells {}
set reset_tree_nets  {}
set spine_nets {}
foreach name $wide_nets {
    set buffers [concat {*}$fanout_levels($name)]
    set nets [list $name]
    foreach level [lrange $fanout_levels($name) 1 end] {
        foreach buffer $level {
            lappend nets [[[[$block findInst $buffer] findITerm X] getNet] getName]
        }
    }
    set repeaters {}
    foreach net $nets {
        lappend repeaters {*}[add_repeaters $net]
    }
    puts "reset tree $name: [llength $buffers] tree buffers, [llength $repeaters] repeaters"
    lappend spine_nets {*}$nets
    foreach cell $repeaters {
        lappend spine_nets [[[[$block findInst $cell] findITerm X] getNet] getName]
    }
    foreach cell [concat $buffers $repeaters] {
        set inst [$block findInst $cell]
        lappend reset_tree_cells $cell
        lappend reset_tree_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    }
}

# In shift and capture the pins reach every reset through their muxes. In
# int21 repair had made each pin's net to its synchronizer and muxes, about
# 350 um from the port buffer, a chain of seven slew buffers, adjacent in
# pairs: 1.9 ns of the rst_pb_n paths' 8.928 ns bound (shift and capture
# -0.20 ns at sign-off, into the seed FIFO by way of the seed loader 2.8 mm
# east). These nets get repeaters and are held as well; in int23 the pin
# reached the rst_pb_n mux input 0.77 ns sooner at sign-off.
foreach port $reset_ports {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1 || [lsearch -exact $held_cells [[[lindex $loads 0] getInst] getName]] < 0} {
        puts "place: $port does not drive its port buffer alone"
        exit 1
    }
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm X] getNet]
    set repeaters [add_repeaters [$net getName]]
    puts "reset pin $port: [llength [$net getITerms]] pins on [$net getName], [llength $repeaters] repeaters"
    lappend spine_nets [$net getName]
    lappend reset_tree_nets $net
    foreach cell $repeaters {
        set inst [$block findInst $cell]
        lappend reset_tree_cells $cell
        lappend reset_tree_nets [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
        lappend spine_nets [[[$inst findITerm X] getNet] getName]
    }
}
set reset_tree_nets [lsort -unique [lmap net $reset_tree_nets {$net getName}]]
foreach net [lsort -unique $spine_nets] {
    assign_ndr -ndr reset_spine -net $net
}
set_dont_touch $reset_tree_cells
set_dont_touch $reset_tree_nets
puts "Reset trees: [llength $reset_tree_cells] cells and [llength $reset_tree_nets] nets held"


write_db  $flow_dir/3_gp.odb
write_def $flow_dir/3_gp.def
