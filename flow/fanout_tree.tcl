# ============================================================================
# fanout_tree.tcl  Buffer trees for the reset and test-enable nets
# ============================================================================

# Sinks {x y pin} split by halves of their bounding box until each group
# has at most size sinks and spans at most span microns
proc fanout_groups {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {([llength $items] <= $size && max($width, $height) <= $span) || [llength $items] < 2} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [fanout_groups [lrange $sorted 0 $half-1] $size $span] \
                   [fanout_groups [lrange $sorted $half end] $size $span]]
}

# A net is given a tree of buffers from its leaves up: each level groups
# the pins below it by place and drives each group from a buffer at its
# centre, until the driver has few enough loads. Above the leaves the groups
# are small and the buffers strong, so that each wire stays short. Left to
# repair, a net of thousands of reset pins became a chain of 45 slew
# buffers (9 ns), and with leaf groups alone the reset recovery slack at
# placement was 1.58 ns against 3.14 ns with this tree. A buffer above the
# leaves stands at the corner of its group nearest the driver, so that no
# wire runs out past its sinks and back. From group centres, the clk_core
# reset reached registers beside its driver through a chain of about 20
# slew buffers to the middle of the die.
proc build_fanout_tree {net_name} {
    global fanout_cell fanout_size fanout_span fanout_span_step fanout_upper_size fanout_upper_cell
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set net   [$block findNet $net_name]
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[$iterm getInst] getBBox]
        lappend items [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
                            "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set driver_x 0.0
    set driver_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set box [[$iterm getInst] getBBox]
            set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }
    set span  $fanout_span
    set size  $fanout_size
    set cell  $fanout_cell
    set level 0
    while {[llength $items] > $size} {
        set next {}
        foreach group [fanout_groups $items $size $span] {
            set xs [lmap item $group {lindex $item 0}]
            set ys [lmap item $group {lindex $item 1}]
            if {$level == 0} {
                set x [expr {[tcl::mathop::+ 0.0 {*}$xs] / [llength $group]}]
                set y [expr {[tcl::mathop::+ 0.0 {*}$ys] / [llength $group]}]
            } else {
                set x [expr {min(max($driver_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
                set y [expr {min(max($driver_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
            }
            set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins [lmap item $group {lindex $item 2}]] \
                            -location [list $x $y] -buffer_name ${net_name}_fanout_$level \
                            -net_name ${net_name}_fanout_${level}_net]
            lappend next [list $x $y "[get_name $buffer]/A"]
        }
        puts "fanout tree $net_name: level $level, [llength $next] buffers"
        set items $next
        set span [expr {$span * $fanout_span_step}]
        set size $fanout_upper_size
        set cell $fanout_upper_cell
        incr level
    }
}
