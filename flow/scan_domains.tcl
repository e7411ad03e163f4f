# ============================================================================
# scan_domains.tcl  Register clock domains traced through the netlist
# ============================================================================

# Ports that a clock net reaches, walking back through buffers, gates and
# muxes. The walk stops at registers, and takes only the clock input of a
# clock gate, so enables and selects add nothing.
proc clock_ports {net} {
    if {[info exists ::clock_ports_of($net)]} {
        return $::clock_ports_of($net)
    }
    set ::clock_ports_of($net) {}
    set ports {}
    foreach bterm [$net getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        set gate [regexp {dlclkp} [$master getName]]
        if {[$master isSequential] && !$gate} {
            continue
        }
        foreach input [[$iterm getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {$gate && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend ports {*}[clock_ports [$input getNet]]
        }
    }
    set ::clock_ports_of($net) [lsort -unique $ports]
    return $::clock_ports_of($net)
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} {
            return $iterm
        }
    }
    return ""
}

proc is_flop {master} {
    return [regexp {^sky130_fd_sc_hd__s?e?df} [$master getName]]
}

# Domain of a register: the functional clock port behind it, or a reason
# why it stays out of the chains.
proc register_domain {inst} {
    if {[regexp -- $::sync_first_stage [$inst getName]]} {
        return synchronizer
    }
    set pin [clock_pin $inst]
    if {$pin eq "" || [$pin getNet] eq "NULL"} {
        return unclocked
    }
    set ports [clock_ports [$pin getNet]]
    set functional {}
    foreach {domain count} $::scan_chains {
        if {$domain in $ports} {
            lappend functional $domain
        }
    }
    if {$::scan_clock_port ni $ports} {
        return "raw [join $functional ,]"
    }
    if {[llength $functional] != 1} {
        return "mixed [join $functional ,]"
    }
    return [lindex $functional 0]
}
