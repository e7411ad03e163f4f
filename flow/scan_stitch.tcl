# ============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
set_thread_count $threads

# The spare stage's first placement gives the flops their places, the
# spare flops' among them
read_db $flow_dir/3_spares.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Flops by domain
# ============================================================================

foreach {domain count} $scan_chains {
    set flops($domain) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![is_flop [$inst getMaster]]} {
        continue
    }
    set domain [register_domain $inst]
    if {![info exists flops($domain)]} {
        error "scan flop [$inst getName] has no scan domain ($domain)"
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# ============================================================================
# Chain order
# ============================================================================

# Each domain is cut into equal-count strips across x, one a chain. A chain
# runs through its strip in bands, alternately east and west, so that
# neighbours in the chain are neighbours on the die.
set band_height 40.0
set chain_index 0
set chains {}
foreach {domain count} $scan_chains {
    set members [lsort -real -index 1 $flops($domain)]
    set total [llength $members]
    if {$total < $count} {
        error "$domain has $total scan flops for $count chains"
    }
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last  [expr {($part + 1) * $total / $count - 1}]
        set strip [lrange $members $first $last]

        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set band [expr {int(floor($y / $band_height))}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $inst]
        }
        set ordered {}
        foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
            lappend ordered [lindex $entry 2]
        }
        lappend chains [list $chain_index $domain $ordered]
        incr chain_index
    }
}

# ============================================================================
# Stitching
# ============================================================================

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    if {[$bterm getNet] eq "NULL"} {
        $bterm connect [odb::dbNet_create $::block $name]
    }
    return [list $bterm [$bterm getNet]]
}

# The held buffer at a port, if the port's net holds one
proc port_buffer {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] isDoNotTouch] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Rewires a pin of a held port buffer, whose mark is lifted for the change
proc rewire {inst pin net} {
    $inst setDoNotTouch 0
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
    $inst setDoNotTouch 1
}

set list_file [open $flow_dir/scan_chains.txt w]
foreach chain $chains {
    lassign $chain index domain ordered
    set scan_in  "${scan_port_in}\[$index\]"
    set scan_out "${scan_port_out}\[$index\]"
    puts $list_file "$index $domain $scan_in $scan_out [llength $ordered]"

    # A scan input enters through its port buffer
    lassign [port_net $scan_in] in_bterm previous
    set buffer [port_buffer $previous]
    if {$buffer ne ""} {
        set previous [[$buffer findITerm X] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$buffer getName]_net"]
            [$buffer findITerm X] connect $previous
        }
    }
    foreach inst $ordered {
        [$inst findITerm SCD] disconnect
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
        puts $list_file [$inst getName]
    }

    # The scan output was tied low in the netlist, through its port buffer
    lassign [port_net $scan_out] out_bterm old_net
    set buffer [port_buffer $old_net]
    if {$buffer ne ""} {
        set old_net [[$buffer findITerm A] getNet]
    }
    foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {$tie eq $buffer} {
            continue
        }
        $iterm disconnect
        if {[[$tie getMaster] getName] eq $tie_cell} {
            odb::dbInst_destroy $tie
        }
    }
    if {$buffer ne ""} {
        rewire $buffer A $previous
    } else {
        $out_bterm disconnect
        $out_bterm connect $previous
    }
    odb::dbNet_destroy $old_net
}
close $list_file

set tie_low [$block findNet scan_tie_low]
if {[llength [$tie_low getITerms]] != 1} {
    error "[expr {[llength [$tie_low getITerms]] - 1}] scan inputs left on the tie"
}
odb::dbInst_destroy [$block findInst scan_tie]
odb::dbNet_destroy $tie_low

# ============================================================================
# Report
# ============================================================================

foreach chain $chains {
    lassign $chain index domain ordered
    set length 0.0
    set previous ""
    foreach inst $ordered {
        lassign [$inst getLocation] x y
        if {$previous ne ""} {
            lassign $previous px py
            set length [expr {$length + (abs($x - $px) + abs($y - $py)) / double($dbu)}]
        }
        set previous [list $x $y]
    }
    puts [format "Chain %d %-8s %6d flops, %8.0f um" $index $domain [llength $ordered] $length]
}

write_db  $flow_dir/3_stitch.odb
write_def $flow_dir/3_stitch.def
