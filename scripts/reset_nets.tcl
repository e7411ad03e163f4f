# ============================================================================
# reset_nets.tcl  Nets ahead of set and reset pins, with drivers
# ============================================================================
#
# Lists every net that reaches a flop's RESET_B or SET_B pin directly or
# through buffers and inverters, with its driver, loads and routed length.
# Run by `make reset-coupling`, which joins it with the coupling capacitance
# of an extraction.

set db     $::env(RESET_DB)
set report $::env(RESET_NETS)
if {![file exists $db]} {
    puts "reset nets: no file $db"
    exit 1
}
read_db $db
set block [ord::get_db_block]

# Leaf nets
set seen [dict create]
set queue {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {($pin eq "RESET_B" || $pin eq "SET_B") && $net ne "NULL" && ![dict exists $seen [$net getName]]} {
            dict set seen [$net getName] 1
            lappend queue $net
        }
    }
}

# Walk back through buffers and inverters
set out [open $report w]
puts $out "net driver master loads reset_loads length_um rule"
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver port
    set master port
    set loads 0
    set reset_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            incr loads
            if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                incr reset_loads
            }
            continue
        }
        set inst   [$iterm getInst]
        set driver [$inst getName]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal)} $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            set upstream [$input getNet]
            if {[$input getIoType] eq "INPUT" && [$input getSigType] eq "SIGNAL" && $upstream ne "NULL"
                && ![dict exists $seen [$upstream getName]]} {
                dict set seen [$upstream getName] 1
                lappend queue $upstream
            }
        }
    }
    foreach bterm [$net getBTerms] {
        set driver [$bterm getName]
    }
    set length 0.0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set length [expr {[$wire getLength] / 1000.0}]
    }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "default" : [$rule getName]}]
    puts $out [format "%s %s %s %d %d %.1f %s" [$net getName] $driver $master $loads $reset_loads $length $rule]
}
close $out
puts "reset nets: [dict size $seen] nets in $report"
