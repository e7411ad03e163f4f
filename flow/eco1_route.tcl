# ============================================================================
# eco1_route.tcl  ECO 1 nets routed with every other wire held
# ============================================================================

set eco_output [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]

set stage_input ${eco_output}_2_place

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco1_report.tcl]
set report_prefix $reports/$eco_output

proc fail {message} {
    puts "eco1_route: $message"
    exit 1
}

set cell_count [llength [$block getInsts]]

# ============================================================================
# Held wires
# ============================================================================

# The router moves wires of nets whose pins stay as they were, dont_touch
# and FIXED wires included. Every routed net is therefore made special here,
# with its shapes as special wires, so that the router sees them as fixed
# metal. The session loads timing, so that the router weighs slack and
# slew.
set route_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend route_nets [$net getName]
    }
}
set changed_count [llength $route_nets]

# Held met1 over a new or reconnected pin left that pin without access
# (DRT-0073), since new cells stand where fill was and old wires ran over
# it. Nets with met1 or its vias over such a pin are routed again instead,
# but for the clock trunks and the nets listed by eco1_critical.tcl, which
# the patch keeps its cells away from.
source $flow_dir/${eco_output}_state.tcl
set bin_size [expr {20 * [$block getDbUnitsPerMicron]}]
set pin_halo [expr {[$block getDbUnitsPerMicron] / 5}]
set pin_bins {}
foreach pin $changed_pins {
    lassign $pin inst_name pin_name
    set box [[[$block findInst $inst_name] findITerm $pin_name] getBBox]
    set x1 [expr {[$box xMin] - $pin_halo}]
    set y1 [expr {[$box yMin] - $pin_halo}]
    set x2 [expr {[$box xMax] + $pin_halo}]
    set y2 [expr {[$box yMax] + $pin_halo}]
    for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
        for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
            dict lappend pin_bins "$bx $by" [list $x1 $y1 $x2 $y2]
        }
    }
}

proc over_changed_pin {x1 y1 x2 y2} {
    for {set bx [expr {$x1 / $::bin_size}]} {$bx <= $x2 / $::bin_size} {incr bx} {
        for {set by [expr {$y1 / $::bin_size}]} {$by <= $y2 / $::bin_size} {incr by} {
            if {![dict exists $::pin_bins "$bx $by"]} {
                continue
            }
            foreach box [dict get $::pin_bins "$bx $by"] {
                lassign $box cx1 cy1 cx2 cy2
                if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
                    return 1
                }
            }
        }
    }
    return 0
}

# A special wire keeps no non-default spacing, and new wires then ran
# beside the clock trunks: the clk_pb express line got 0.14 ns slower in
# one stage. Each shape of a held net with a rule is therefore ringed by a
# blockage as wide as the rule's extra spacing.
set rule_layers {met3 met4}
set rule_boxes {}
proc keep_rule_spacing {rule layer x1 y1 x2 y2} {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return
    }
    set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
    if {$extra <= 0} {
        return
    }
    lappend ::rule_boxes [list $layer [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
}

set protected {}
set handle [open $flow_dir/${eco_output}_critical_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set protected $name 1
}
close $handle

set low_layers {li1 met1}
set shapes [odb::new_dbWireShapeItr]
set shape  [odb::new_dbShape]
set held 0
set boxes 0
set released {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    set items {}
    set blocking 0
    set trunk [expr {[$net getNonDefaultRule] ne "NULL" || [dict exists $protected [$net getName]]}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set layer [[$via getBottomLayer] getName]
            lappend items [list via $via {*}[$shape getViaXY]]
        } else {
            set layer [[$shape getTechLayer] getName]
            lappend items [list box [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {!$blocking && !$trunk && $layer in $low_layers
                && [over_changed_pin [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            set blocking 1
        }
    }
    odb::dbWire_destroy $wire
    if {$blocking} {
        lappend released [$net getName]
        continue
    }
    set special [odb::dbSWire_create $net ROUTED]
    set rule [$net getNonDefaultRule]
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            lassign $item kind via x y
            odb::dbSBox_create $special $via $x $y NONE
        } else {
            lassign $item kind layer x1 y1 x2 y2
            odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
            if {$rule ne "NULL" && [$layer getName] in $rule_layers} {
                keep_rule_spacing $rule $layer $x1 $y1 $x2 $y2
            }
        }
        incr boxes
    }
    $net setSpecial
    incr held
}
lappend route_nets {*}$released
puts "eco1_route: [llength $rule_boxes] blockages keep the spacing of non-default rules"
puts "eco1_route: $held nets held as $boxes special shapes, $changed_count changed nets and\
      [llength $released] nets over their cells to route"

# ============================================================================
# Route
# ============================================================================

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

# A global route here sees the held wires as blockages and overflowed
# where a changed net's pin lies under them, so the patched design's own
# incremental route, judged there without overflow, gives the guides.
set guide_file $flow_dir/${eco_output}_2_place.guide
read_guides $guide_file

# Antennas are cured with metal alone, so that the route adds no cell that
# the patched design lacks. The nets that gave way to the changed pins go
# first: routed after the others, one equalizer net of clk_pb took a
# detour from 562 to 864 um and missed setup by 0.091 ns.
# The rule blockages overlap other held wires, so each route is checked
# again without them.
set drc_report ${report_prefix}_drc.rpt
proc route_pass {first_nets} {
    set blockages {}
    foreach box $::rule_boxes {
        lassign $box layer x1 y1 x2 y2
        lappend blockages [odb::dbObstruction_create $::block $layer $x1 $y1 $x2 $y2]
    }
    detailed_route -bridge_antennas -first_nets $first_nets -verbose 1
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    detailed_route -check_only -output_drc $::drc_report -verbose 1
}

# Violations of the router's report, and the nets that they name
proc read_violations {} {
    set count 0
    set names {}
    set handle [open $::drc_report]
    foreach line [split [read $handle] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[string match "*srcs:*" $line]} {
            foreach {whole name} [regexp -all -inline {net:(\S+)} $line] {
                dict set names $name 1
            }
        }
    }
    close $handle
    return [list $count [dict keys $names]]
}

# A pin of a released net can be walled in by held wires that were no
# problem while that net kept its own wire: with the release's nets
# within 0.4 ns held, one such pin stopped the route after three rounds
# with 194 violations. Held nets in the violations but the clock trunks
# are then released as well, their guides read again, and the route goes
# on, at most twice.
set first_nets $released
set cleared {}
set drc_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    route_pass $first_nets
    lassign [read_violations] drc_count names
    puts "eco1_route: route $pass, router violations $drc_count"
    if {$drc_count == 0 || $pass == 3} {
        break
    }
    set freed {}
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}
                || [$net getNonDefaultRule] ne "NULL"} {
            continue
        }
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
        lappend freed $name
    }
    if {![llength $freed]} {
        break
    }
    lappend cleared {*}$freed
    lappend route_nets {*}$freed
    set first_nets [concat $freed $first_nets]
    read_guides $guide_file
    puts "eco1_route: [llength $freed] held nets in violations released"
}
set antenna_count [check_antennas -report_file ${report_prefix}_antenna.rpt]

set unrouted 0
foreach name $route_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        incr unrouted
    }
}

puts "eco1_route: router violations $drc_count, antenna violations $antenna_count, unrouted nets $unrouted"
if {[llength [$block getInsts]] != $cell_count} {
    fail "the route changed the cell count from $cell_count to [llength [$block getInsts]]"
}
if {$unrouted} {
    fail "$unrouted nets were left without wires"
}
if {$drc_count} {
    fail "$drc_count router violations are left, see $drc_report"
}

# Patches of the held wires can be an odd number of units wide, which DEF
# cannot give a special wire, and only the routed nets are wanted
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        foreach special [$net getSWires] {
            odb::dbSWire_destroy $special
        }
        $net clearSpecial
    }
}
write_def $flow_dir/${eco_output}_3_nets.def

set handle [open ${report_prefix}_route.txt w]
puts $handle "route session: nets held $held as $boxes special shapes"
puts $handle "route session: nets routed [llength $route_nets], changed $changed_count, over the changed pins [llength $released],\
              held nets in violations [llength $cleared]"
puts $handle "route session: router violations $drc_count, antenna violations $antenna_count"
close $handle
