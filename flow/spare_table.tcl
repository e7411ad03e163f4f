# ============================================================================
# spare_table.tcl  Table of a layout for the spare plan, coverage and map
# ============================================================================

# Needs settings.tcl and scan_domains.tcl. write_spare_table writes one line
# a record, fields split by blanks, distances in um:
#
#   core X1 Y1 X2 Y2
#   row_height H
#   setting NAME VALUE
#   control DOMAIN GROUPS
#   macro NAME X1 Y1 X2 Y2
#   blockage soft|hard X1 Y1 X2 Y2
#   inst NAME MASTER X Y CLASS DOMAIN STATUS REGION OX OY ORIENT
#   leaf NAME DOMAIN X Y
#   reset REGISTER LEAF
#
# X Y of an instance is the centre of its box, OX OY its origin. CLASS is
# register (a flop), spare (a cell of a spare group) or cell (any other
# standard cell but taps and fill). DOMAIN is the functional clock ports
# that a flop's clock is traced to, joined by +, and - for other cells:
# spare flops are traced like registers. A leaf is a cell of
# a reset tree whose output reaches a register's reset or set pin, and each
# reset record names the leaf that drives a register. Reset trees are found
# from their drivers (reset_driver_pattern), and their domain from the
# reset synchronizer's name.

proc spare_um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc spare_box {box} {
    return "[spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]"
}

# Domain of a reset synchronizer, from its instance name
proc reset_domain {name} {
    foreach {pattern domain} {^u_core_reset clk_core ^u_pb_reset clk_pb ^u_axi_reset clk_axi} {
        if {[regexp -- $pattern $name]} {
            return $domain
        }
    }
    return ""
}

# Functional clock ports behind a flop's clock pin, joined by +
proc register_clock {inst} {
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        return -
    }
    set functional {}
    foreach port [clock_ports [$pin getNet]] {
        if {[dict exists $::scan_chains $port]} {
            lappend functional $port
        }
    }
    return [expr {[llength $functional] ? [join $functional +] : "-"}]
}

proc is_tree_buffer {inst} {
    return [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]
}

proc write_spare_table {path} {
    set block [ord::get_db_block]
    set out [open $path w]
    puts $out "core [spare_box [$block getCoreArea]]"
    puts $out "row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]"
    foreach name {west_region spare_cell_bar spare_register_bar} {
        puts $out "setting $name [set ::$name]"
    }
    foreach {domain groups} $::spare_control_groups {
        puts $out "control $domain $groups"
    }
    foreach blockage [$block getBlockages] {
        puts $out "blockage [expr {[$blockage isSoft] ? "soft" : "hard"}] [spare_box [$blockage getBBox]]"
    }

    set regions {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            puts $out "macro [$inst getName] [spare_box [$inst getBBox]]"
            continue
        }
        set master_name [$master getName]
        if {$master_name eq $::tap_cell || [regexp {__(fill|decap|tapvpwrvgnd)_} $master_name]} {
            continue
        }
        set box [$inst getBBox]
        set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]]
        set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
        set region [$inst getRegion]
        set region_name [expr {$region eq "NULL" ? "-" : [$region getName]}]
        if {[string match "spare_*" [$inst getName]]} {
            set class spare
        } elseif {[is_flop $master]} {
            set class register
        } else {
            set class cell
        }
        set domain [expr {[is_flop $master] ? [register_clock $inst] : "-"}]
        lassign [$inst getOrigin] ox oy
        puts $out "inst [$inst getName] $master_name $x $y $class $domain [$inst getPlacementStatus] $region_name\
                   [spare_um $ox] [spare_um $oy] [$inst getOrient]"
    }

    # Reset trees, walked forward from each reset driver through buffers
    set leaves 0
    foreach inst [$block getInsts] {
        if {![regexp -- $::reset_driver_pattern [$inst getName]]} {
            continue
        }
        set domain [reset_domain [$inst getName]]
        if {$domain eq ""} {
            error "no reset domain for [$inst getName]"
        }
        set queue [list $inst]
        while {[llength $queue]} {
            set queue [lassign $queue driver]
            set leaf 0
            foreach iterm [$driver getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set sink [$load getInst]
                    if {[is_tree_buffer $sink]} {
                        lappend queue $sink
                    } elseif {[[$load getMTerm] getName] in {RESET_B SET_B}} {
                        puts $out "reset [$sink getName] [$driver getName]"
                        set leaf 1
                    }
                }
            }
            if {$leaf} {
                set box [$driver getBBox]
                puts $out [format "leaf %s %s %.3f %.3f" [$driver getName] $domain \
                    [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
                incr leaves
            }
        }
    }
    close $out
    puts "spare table: $path, $leaves reset-tree leaves"
}
