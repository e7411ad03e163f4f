# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/3_place.odb"}]
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : "$flow_dir/scan_chains.txt"}]
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc pass {message} {
    puts "PASS  $message"
}

# ============================================================================
# Utilization and outline
# ============================================================================

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set die_area  [expr {[um [$die dx]] * [um [$die dy]]}]

set macro_area 0.0
set placed_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}

set cell_property [odb::dbDoubleProperty_find $block floorplan_cell_area]
set tap_property  [odb::dbDoubleProperty_find $block floorplan_tap_area]
if {$cell_property eq "NULL" || $tap_property eq "NULL"} {
    fail "the database holds no cell area from the floorplan"
} else {
    set start_util [expr {100.0 * ([$cell_property getValue] + [$tap_property getValue] + $macro_area) / $core_area}]
    set target_util [expr {100.0 * $utilization}]
    set message [format "utilization at the floorplan %.2f %% against %.0f %%, %+.2f points (at most %.1f)" \
        $start_util $target_util [expr {$start_util - $target_util}] $utilization_tolerance]
    if {abs($start_util - $target_util) > $utilization_tolerance} {
        fail $message
    } else {
        pass $message
    }
}
set placed_util [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
if {$placed_util > $max_placed_util} {
    fail [format "placed utilization %.2f %% over %.0f %%" $placed_util $max_placed_util]
} else {
    pass [format "placed utilization %.2f %%" $placed_util]
}
set die_message [format "die %.2f x %.2f um, %.0f um2 (frozen %.1f x %.1f um, at most %.0f um2)" \
    [um [$die dx]] [um [$die dy]] $die_area $die_width $die_height $max_die_area]
if {$die_area > $max_die_area || abs([um [$die dx]] - $die_width) > 0.001 || abs([um [$die dy]] - $die_height) > 0.001} {
    fail $die_message
} else {
    pass $die_message
}

# ============================================================================
# Macros
# ============================================================================

set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $macros {
    set box [$inst getBBox]
    set row($inst) [expr {[$box yMin] < $middle ? "south" : "north"}]
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y

    # Flush with its core edge, on the grid, top edge on the SRAM grid
    if {$x % 5 || $y % 5} {
        fail "$name is off the manufacturing grid"
    }
    if {$row($inst) eq "north"} {
        set edge_gap [um [expr {[$core yMax] - [$box yMax]}]]
    } else {
        set edge_gap [um [expr {[$box yMin] - [$core yMin]}]]
    }
    if {$edge_gap < 0 || $edge_gap >= $sram_grid} {
        fail [format "%s stands %.2f um off its core edge" $name $edge_gap]
    }
    set offset [expr {fmod([um [$box yMax]], $sram_grid)}]
    lassign $sram_grid_window low high
    if {$offset < $low || $offset > $high} {
        fail [format "%s top edge %.2f um above the %.1f um grid" $name $offset $sram_grid]
    }

    # Data pins on the edge that faces the channel
    set wrong {}
    foreach iterm [$inst getITerms] {
        regexp {^([a-z_0-9]+)} [[$iterm getMTerm] getName] - bus
        if {[lsearch -exact $data_pins $bus] < 0} {
            continue
        }
        set pin [$iterm getBBox]
        if {$row($inst) eq "north" && [$pin yMin] != [$box yMin]} {
            lappend wrong [[$iterm getMTerm] getName]
        }
        if {$row($inst) eq "south" && [$pin yMax] != [$box yMax]} {
            lappend wrong [[$iterm getMTerm] getName]
        }
    }
    if {[llength $wrong] > 0} {
        fail "$name ([$inst getOrient]): [llength $wrong] data pins away from the channel"
    } else {
        pass "$name [$inst getOrient] in the $row($inst) row, data pins toward the channel"
    }
}

# Soft keep-out over the gap west of every macro and east of each row's last
proc covered_by_soft_blockage {x1 y1 x2 y2} {
    foreach blockage [$::block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMin] <= $x1 && [$area xMax] >= $x2 \
                && [$area yMin] <= $y1 && [$area yMax] >= $y2} {
            return 1
        }
    }
    return 0
}

set gap [expr {round(($macro_gap - 1.0) * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set strips [list [list west [expr {[$box xMin] - $gap}] [$box xMin]]]
    set last 1
    foreach other $macros {
        if {$row($other) eq $row($inst) && [[$other getBBox] xMin] > [$box xMin]} {
            set last 0
        }
    }
    if {$last} {
        lappend strips [list east [$box xMax] [expr {[$box xMax] + $gap}]]
    }
    foreach strip $strips {
        lassign $strip side x1 x2
        if {![covered_by_soft_blockage $x1 [$box yMin] $x2 [$box yMax]]} {
            fail "no soft keep-out over the $side gap of [$inst getName]"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {$other ne $inst && [$other_box xMax] > $x1 && [$other_box xMin] < $x2 \
                    && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
                fail "[$other getName] lies in the $side gap of [$inst getName]"
            }
        }
    }
}
pass "gaps checked at [llength $macros] macros"

# ============================================================================
# Pins
# ============================================================================

proc first_macro_x {pattern} {
    set first ""
    foreach inst $::macros {
        if {[regexp -- $pattern [$inst getName]]} {
            set x [[$inst getBBox] xMin]
            if {$first eq "" || $x < $first} {
                set first $x
            }
        }
    }
    return $first
}

set pin_rules {
    {^pb_}          south {}
    {^wk_}          north working
    {^snap_}        north snapshot
    {^fec_}         east  {}
    {.}             west  {}
}
set bad_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach {pattern edge group} $pin_rules {
        if {[regexp -- $pattern $name]} {
            break
        }
    }
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        fail "$name has no pin"
        incr bad_pins
        continue
    }
    foreach bpin $pins {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
                fail "$name is on $layer"
                incr bad_pins
            }
            switch $edge {
                north {set on_edge [expr {[$shape yMax] == [$die yMax]}]}
                south {set on_edge [expr {[$shape yMin] == [$die yMin]}]}
                east  {set on_edge [expr {[$shape xMax] == [$die xMax]}]}
                west  {set on_edge [expr {[$shape xMin] == [$die xMin]}]}
            }
            if {!$on_edge} {
                fail "$name is not on the $edge edge"
                incr bad_pins
            }
            if {$group ne ""} {
                foreach {group_name master pattern count group_row start} $macro_groups {
                    if {$group_name eq $group} {
                        set macro_x [first_macro_x $pattern]
                    }
                }
                if {[$shape xMax] > $macro_x || [$shape xMin] < $macro_x - round($macro_gap * $dbu)} {
                    fail "$name is not in the gap west of the $group macros"
                    incr bad_pins
                }
            }
        }
    }
}
if {$bad_pins == 0} {
    pass "[llength [$block getBTerms]] ports on their edges and layers"
}

# ============================================================================
# Port buffers and SRAM drivers
# ============================================================================

# Up to 45 pins share a channel between north SRAMs with the SRAMs' own
# drivers, so their buffers stack about one channel width deep
set buffer_reach 60.0
set driver_reach 15.0

proc distance {box_a box_b} {
    set dx [expr {max(0, max([$box_a xMin], [$box_b xMin]) - min([$box_a xMax], [$box_b xMax]))}]
    set dy [expr {max(0, max([$box_a yMin], [$box_b yMin]) - min([$box_a yMax], [$box_b yMax]))}]
    return [um [expr {max($dx, $dy)}]]
}

proc is_held_buffer {inst} {
    return [expr {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]] && [$inst isDoNotTouch]}]
}

# A port's net reaches exactly one held buffer, near the pin
set bare {}
set far {}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getSigType] ne "SIGNAL" || $net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set iterms [$net getITerms]
    set inst [[lindex $iterms 0] getInst]
    if {[llength $iterms] != 1 || ![is_held_buffer $inst]} {
        lappend bare [$bterm getName]
    } elseif {[distance [$bterm getBBox] [$inst getBBox]] > $buffer_reach} {
        lappend far [$bterm getName]
    } else {
        incr buffered
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] ports without a held buffer of their own: [lrange $bare 0 9]"
}
if {[llength $far] > 0} {
    fail "[llength $far] port buffers over $buffer_reach um from their pins: [lrange $far 0 9]"
}
if {[llength $bare] == 0 && [llength $far] == 0} {
    pass "$buffered ports, each with a held buffer within $buffer_reach um of its pin"
}

# Every SRAM input but the clocks and the tied pins has a held buffer of
# its own beside the pin
set bare {}
set driven 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm getIoType] ne "INPUT" || $net eq "NULL" || [[$iterm getMTerm] getName] in $sram_clock_pins} {
            continue
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver ne "" && [[$driver getMaster] getName] eq $tie_cell} {
            continue
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2 || ![is_held_buffer $driver]
                || [distance [$iterm getBBox] [$driver getBBox]] > $driver_reach} {
            lappend bare [$inst getName]/[[$iterm getMTerm] getName]
        } else {
            incr driven
        }
    }
}
if {[llength $bare] > 0} {
    fail "[llength $bare] SRAM inputs without a held driver within $driver_reach um: [lrange $bare 0 4]"
} else {
    pass "$driven SRAM inputs, each with a held driver within $driver_reach um"
}

# ============================================================================
# Scan chains
# ============================================================================

# The port behind a net through buffers and pairs of inverters, which
# timing repair puts on long nets; an odd count of inverters gives none
proc driver_port {net} {
    set inverted 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {$inverted ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(inv|clkinv|bufinv)_} $master]} {
                    set next [[$inst findITerm A] getNet]
                    set inverted [expr {!$inverted}]
                } elseif {[regexp {__(buf|clkbuf)_} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return ""
        }
        set net $next
    }
    return ""
}

# Scan flops through buffers: Q feeds the next SCD directly or via buffers
# and pairs of inverters
proc follows {q_net scd_net} {
    if {$q_net eq $scd_net} {
        return 1
    }
    set net $scd_net
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(inv|clkinv|bufinv)_} $master]} {
                    set next [[$inst findITerm A] getNet]
                    set inverted [expr {!$inverted}]
                } elseif {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
                    set next [[$inst findITerm A] getNet]
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return 0
        }
        if {$next eq $q_net} {
            return [expr {!$inverted}]
        }
        set net $next
    }
    return 0
}

if {![file exists $chain_file]} {
    fail "no chain list $chain_file"
} else {
    set chains {}
    set handle [open $chain_file]
    foreach line [split [read $handle] "\n"] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] == 5} {
            set current [lindex $fields 0]
            lappend chains $fields
            set chain_members($current) {}
        } elseif {[llength $fields] == 1} {
            lappend chain_members($current) [lindex $fields 0]
        }
    }
    close $handle

    set expected 0
    foreach {domain count} $scan_chains {
        incr expected $count
        set chain_count($domain) 0
        set lengths($domain) {}
    }
    if {[llength $chains] != $expected} {
        fail "[llength $chains] chains, $expected expected"
    }

    array set in_chain {}
    set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
    foreach chain $chains {
        lassign $chain index domain scan_in scan_out length
        set members $chain_members($index)
        if {![info exists chain_count($domain)]} {
            fail "chain $index is in unknown domain $domain"
            continue
        }
        incr chain_count($domain)
        lappend lengths($domain) [llength $members]
        if {[llength $members] != $length} {
            fail "chain $index lists [llength $members] flops, its header $length"
        }

        set problems 0
        set previous [[$block findBTerm $scan_in] getNet]
        foreach name $members {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
                fail "chain $index: $name is not a scan flop in the design"
                incr problems
                continue
            }
            if {[info exists in_chain($name)]} {
                fail "chain $index: $name is also in chain $in_chain($name)"
                incr problems
            }
            set in_chain($name) $index
            set flop_domain [register_domain $inst]
            if {$flop_domain ne $domain} {
                fail "chain $index ($domain): $name is in $flop_domain"
                incr problems
            }
            if {![follows $previous [[$inst findITerm SCD] getNet]]} {
                fail "chain $index: $name does not follow the previous element"
                incr problems
            }
            if {[driver_port [[$inst findITerm SCE] getNet]] ne $scan_enable_port} {
                fail "chain $index: $name SCE is not driven from $scan_enable_port"
                incr problems
            }
            set previous [[$inst findITerm Q] getNet]
        }
        set out_net [[$block findBTerm $scan_out] getNet]
        if {![follows $previous $out_net]} {
            fail "chain $index: $scan_out is not driven by the last flop"
            incr problems
        }
        if {$problems == 0} {
            pass "chain $index $domain $scan_in to $scan_out, $length flops"
        }
    }

    foreach {domain count} $scan_chains {
        if {$chain_count($domain) != $count} {
            fail "$domain has $chain_count($domain) chains, $count expected"
        }
        set sorted [lsort -integer $lengths($domain)]
        if {[llength $sorted] > 0 && [lindex $sorted end] - [lindex $sorted 0] > 1} {
            fail "$domain chains are not balanced: $sorted"
        }
    }

    # Every scan flop is in a chain, and no chain holds a synchronizer
    set missing 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [is_flop [$inst getMaster]] && ![info exists in_chain([$inst getName])]} {
            incr missing
        }
    }
    if {$missing > 0} {
        fail "$missing scan flops are in no chain"
    } else {
        pass "every scan flop is in one chain"
    }
}

# ============================================================================
# Routing layers
# ============================================================================

if {$signal_layers ne {met1 met4}} {
    fail "signal layers set to $signal_layers, met1 to met4 expected"
}
set top_level [[[ord::get_db] getTech] findLayer [lindex $signal_layers 1]]
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal wire shapes above [lindex $signal_layers 1]"
} else {
    pass "signal layers [join $signal_layers { to }]"
}

# ============================================================================
# Verdict
# ============================================================================

if {$failures > 0} {
    puts "FLOORPLAN CHECK FAILED: $failures"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
