# ============================================================================
# clock_tree.tcl  Clock roots, sinks and latencies by netlist query
# ============================================================================

# Registers, latches and macros end a clock walk. Clock gates, muxes,
# buffers and inverters pass it on.
proc clock_stops_at {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {__((sr)?s?e?df|(sr)?dl[xr])} [$master getName]]
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Walk forward from a net, breadth first. Returns the cells passed, in the
# order reached, and the input pins of the cells where the walk ends.
proc clock_walk {net} {
    set cells {}
    set sinks {}
    set seen  [dict create]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[clock_stops_at $inst]} {
                lappend sinks $iterm
                continue
            }
            if {[dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            lappend cells $inst
            lappend queue {*}[output_nets $inst]
        }
    }
    return [list $cells $sinks]
}

# The walk beyond one load pin, empty for a register or macro
proc clock_walk_from {iterm} {
    set inst [$iterm getInst]
    if {[clock_stops_at $inst]} {
        return [list {} [list $iterm]]
    }
    set cells [list $inst]
    set sinks {}
    foreach net [output_nets $inst] {
        lassign [clock_walk $net] more_cells more_sinks
        lappend cells {*}$more_cells
        lappend sinks {*}$more_sinks
    }
    return [list $cells $sinks]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

proc top_instance {name} {
    regexp {^[^./]*} $name top
    return $top
}

# The controller output of a functional clock. The controller is the first
# cell where the clock meets scan_clk, followed forward through the cells of
# the same top-level instance (a clock mux, then a gate, for example).
proc clock_root {clock_port {scan_port scan_clk}} {
    set clock_cells [lindex [clock_walk [port_net $clock_port]] 0]
    set scan_names {}
    foreach inst [lindex [clock_walk [port_net $scan_port]] 0] {
        dict set scan_names [$inst getName] 1
    }

    set meet ""
    foreach inst $clock_cells {
        if {[dict exists $scan_names [$inst getName]]} {
            set meet $inst
            break
        }
    }
    if {$meet eq ""} {
        error "$clock_port never meets $scan_port, so its controller was not found"
    }

    set top [top_instance [$meet getName]]
    set last $meet
    while {1} {
        set net [lindex [output_nets $last] 0]
        set next {}
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[top_instance [$inst getName]] eq $top && ![clock_stops_at $inst]} {
                lappend next $inst
            }
        }
        if {[llength $next] != 1} {
            break
        }
        set last [lindex $next 0]
    }
    return [lindex [output_nets $last] 0]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        set box [$iterm getBBox]
    } else {
        set box [[$iterm getInst] getBBox]
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

# Late and early arrival of the rising clock edge at a pin, in ns, as
# {clock early late} for each clock that reaches it.
proc pin_arrivals {pin_name corner} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    set found {}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) \^\) r ([-0-9.e]+):([-0-9.e]+)} $line -> clock early late]} {
            lappend found [list $clock $early $late]
        }
    }
    return $found
}

# Late latency of the given clock at each of the given sinks, by pin name
proc sink_latencies {sinks clock corner} {
    set latencies [dict create]
    foreach iterm $sinks {
        set name [iterm_name $iterm]
        foreach arrival [pin_arrivals $name $corner] {
            lassign $arrival arrival_clock early late
            if {$arrival_clock eq $clock} {
                dict set latencies $name $late
            }
        }
    }
    return $latencies
}

proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
