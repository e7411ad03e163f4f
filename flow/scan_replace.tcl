# ============================================================================
# scan_replace.tcl  Flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
set_thread_count $threads

read_db $flow_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# Shift inputs tied low until the chains are stitched
set tie_low [odb::dbNet_create $block scan_tie_low]
set tie     [odb::dbInst_create $block [$db findMaster $tie_cell] scan_tie]
[$tie findITerm LO] connect $tie_low
set scan_enable [$block findNet $scan_enable_port]

# ============================================================================
# Replacement
# ============================================================================

array set skipped {}
set replaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master] || [regexp {__s[e]?df} [$master getName]]} {
        continue
    }
    set domain [register_domain $inst]
    if {[regexp -- $scan_kept_out [$inst getName]]} {
        set domain "kept out"
    }
    if {[lsearch -exact [dict keys $scan_chains] $domain] < 0} {
        lappend skipped($domain) [$inst getName]
        continue
    }
    regsub {__(e?)df} [$master getName] {__s\1df} scan_name
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName] ([$inst getName])"
    }

    # The old flop is renamed, its twin takes the name and every net
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set twin [odb::dbInst_create $block $scan_master $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    [$twin findITerm SCE] connect $scan_enable
    [$twin findITerm SCD] connect $tie_low
    incr replaced
}
global_connect

# ============================================================================
# Report
# ============================================================================

puts "Scan flops: $replaced"
foreach reason [lsort [array names skipped]] {
    puts [format "Left unscanned (%s): %d" $reason [llength $skipped($reason)]]
}
file mkdir $flow_dir/reports
set report [open $flow_dir/reports/scan_replace.txt w]
puts $report "replaced $replaced"
foreach reason [lsort [array names skipped]] {
    foreach name $skipped($reason) {
        puts $report "unscanned {$reason} $name"
    }
}
close $report

# A register on a clock that is neither one domain nor shifted by scan_clk
# has no place in any chain.
foreach reason [array names skipped] {
    if {$reason ni {synchronizer "kept out"} && ![string match "raw *" $reason]} {
        error "registers without a scan domain ($reason): [lrange $skipped($reason) 0 9]"
    }
}

write_db  $flow_dir/3_scan.odb
write_def $flow_dir/3_scan.def
