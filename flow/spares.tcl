# ============================================================================
# spares.tcl  Spare cell groups for metal-only changes
# ============================================================================

# After global placement and the reset trees, where each region's clock
# domain and reset leaves are known, groups of spare cells are planned for
# coverage (scripts/spares.py plan), built, packed into free sites of the
# rows, measured for coverage (scripts/spares.py coverage, which stops the
# stage beyond a bar) and then fixed. The flops join their domain's chain in
# the next stage, the stitch.
#
# A group is named spare_<domain>_<nnn>_<cell><k>. Its flops hang on the
# domain's clock root like any register, so the tree step gives them a
# cluster leaf and the timer sees their clock in every mode: a gate whose
# enable came from a tie cell would be folded to a constant and leave them
# unclocked. Their D is tied low, RESET_B tied high, SCE on scan_en. Every
# other input of the group, the clock gate's included, is tied low by the
# group's own tie cell (the xor's B input high), and every other output is
# left open. The cells but
# the flops, and the tie nets, are held (dont_touch), so that no repair sizes
# or buffers them; the flops stay free for the stitch and the tree step to
# connect, like any register, and their sites are fixed.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] spare_table.tcl]
set_thread_count $threads

read_db $flow_dir/3_gp.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set spare_dir $flow_dir/spares
file mkdir $spare_dir

# ============================================================================
# Plan
# ============================================================================

set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Widest row of a group, with a tap or two passed on the way
set group_width 0.0
foreach row $spare_rows {
    set width 0.0
    foreach short $row {
        set width [expr {$width + double([[$db findMaster [dict get $spare_masters $short]] getWidth]) / $dbu}]
        if {$short eq "tie"} {
            set width [expr {$width + 2.0 * $site_width / $dbu}]
        }
    }
    set group_width [expr {max($group_width, $width)}]
}
set group_width [expr {$group_width + $spare_width_slack}]

write_spare_table $spare_dir/before.txt
exec python3 scripts/spares.py plan --table $spare_dir/before.txt --out $spare_dir/plan.txt \
    --groups $spare_groups --width $group_width --rows [llength $spare_rows] \
    --cell-radius $spare_plan_cell_radius --register-radius $spare_plan_register_radius \
    --control [join $spare_control_groups ,] --edge-margin $spare_edge_margin \
    --macro-margin $spare_macro_margin --trunk-band=[join $spare_trunk_band ,] \
    --leaf-margin $spare_leaf_margin --area-grid $spare_area_grid >@ stdout 2>@ stderr

# ============================================================================
# Groups
# ============================================================================

set roots {}
foreach {domain count} $scan_chains {
    dict set roots $domain [clock_root $domain]
}
# The scan flops' SCE net, behind the scan_en port buffer
set scan_enable NULL
foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if {$sce ne "NULL" && [is_flop [$inst getMaster]] && [$sce getNet] ne "NULL"} {
        set scan_enable [$sce getNet]
        break
    }
}
set scan_low [$block findNet scan_tie_low]
if {$scan_enable eq "NULL" || $scan_low eq "NULL"} {
    error "spares: no scan enable net or scan_tie_low"
}

# Sites taken in each row, by the row's y in database units: fixed cells
# (the taps) and the groups placed so far
set taken [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
            return $row
        }
    }
    return ""
}

# Packs cells into one row from x, past taken sites. Returns {name x} pairs.
proc pack_row {row x cells} {
    set box   [$row getBBox]
    set y     [$box yMin]
    set site  [[$row getSite] getWidth]
    set x     [expr {[$box xMin] + int(ceil(double($x - [$box xMin]) / $site)) * $site}]
    set limit [expr {$x + round($::spare_pack_reach * $::dbu)}]
    set spans [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]
    set placed {}
    foreach {name master pad} $cells {
        set width [[$::db findMaster $master] getWidth]
        while {1} {
            set x1 [expr {$x + $pad * $site}]
            set x2 [expr {$x1 + $width + $pad * $site}]
            set clash ""
            foreach span $spans {
                lassign $span s1 s2
                if {$s1 < $x2 && $x < $s2} {
                    set clash $s2
                    break
                }
            }
            if {$clash eq ""} {
                break
            }
            set x [expr {[$box xMin] + int(ceil(double($clash - [$box xMin]) / $site)) * $site}]
        }
        if {$x2 > [$box xMax] || $x2 > $limit} {
            error "spares: $name does not fit in row [$row getName] near [expr {double($x) / $::dbu}] um"
        }
        lappend placed [list $name $x1]
        lappend spans [list $x $x2]
        set x $x2
    }
    dict set ::taken $y $spans
    return $placed
}

proc tie {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "spares: [[$inst getMaster] getName] has no pin $pin"
    }
    $iterm connect $net
}

set plan [open $spare_dir/plan.txt]
set groups {}
foreach line [split [read $plan] "\n"] {
    if {[regexp {^group (\S+) (\d+) (\S+) (\S+)$} $line -> domain number x y]} {
        lappend groups [list $domain $number $x $y]
    }
}
close $plan
if {[llength $groups] == 0} {
    error "spares: the plan holds no group"
}

set spare_insts {}
set spare_nets  {}
foreach group $groups {
    lassign $group domain number x y
    set prefix spare_${domain}_$number
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set lo [odb::dbNet_create $block ${prefix}_lo]
    set hi [odb::dbNet_create $block ${prefix}_hi]
    lappend spare_nets $lo $hi
    set counts [dict create]
    for {set r 0} {$r < [llength $spare_rows]} {incr r} {
        set row_y [expr {$y + round($r * $row_height * $dbu)}]
        set row [row_at $x $row_y]
        if {$row eq ""} {
            error "spares: $prefix has no row at [expr {double($x) / $dbu}] [expr {double($row_y) / $dbu}] um"
        }
        set cells {}
        foreach short [lindex $spare_rows $r] {
            set k [expr {[dict exists $counts $short] ? [dict get $counts $short] : 0}]
            dict set counts $short [expr {$k + 1}]
            lappend cells ${prefix}_${short}$k [dict get $spare_masters $short] [expr {$short eq "tie" ? 1 : 0}]
        }
        foreach item [pack_row $row $x $cells] {
            lassign $item name cell_x
            set short [regsub {\d+$} [string range $name [string length ${prefix}_] end] ""]
            set inst [odb::dbInst_create $block [$db findMaster [dict get $spare_masters $short]] $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus PLACED
            lappend spare_insts $inst
            switch -- $short {
                flop {
                    tie $inst D $lo
                    tie $inst RESET_B $hi
                    tie $inst SCE $scan_enable
                    tie $inst SCD $scan_low
                    tie $inst CLK [dict get $roots $domain]
                }
                tie {
                    tie $inst LO $lo
                    tie $inst HI $hi
                }
                xor {
                    # Vias of one net on both inputs of xor2_2 broke the
                    # kit's mcon spacing at sign-off, so B takes HI
                    tie $inst A $lo
                    tie $inst B $hi
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $lo
                        }
                    }
                }
            }
        }
    }
}
global_connect

# Spares inside a placement region join it, or legalization would read them
# as strangers there
foreach region [$block getRegions] {
    set joined 0
    foreach box [$region getBoundaries] {
        foreach inst $spare_insts {
            set cell [$inst getBBox]
            if {[$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax] &&
                [$cell yMin] >= [$box yMin] && [$cell yMax] <= [$box yMax]} {
                $region addInst $inst
                incr joined
            }
        }
    }
    puts "spares: $joined cells in region [$region getName]"
}

foreach inst $spare_insts {
    if {![is_flop [$inst getMaster]]} {
        $inst setDoNotTouch 1
    }
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts "spares: [llength $groups] groups, [llength $spare_insts] cells"

# ============================================================================
# Coverage before the groups are fixed
# ============================================================================

write_spare_table $spare_dir/placed.txt
exec python3 scripts/spares.py coverage --table $spare_dir/placed.txt --stage spares \
    --report $spare_dir/coverage_spares.txt >@ stdout 2>@ stderr

# ============================================================================
# Fixed (LOCKED, FIXED in DEF) from here on
# ============================================================================

set sites [open $spare_dir/sites.txt w]
puts $sites "# spare cell sites fixed by flow/spares.tcl: name master x y orientation (um)"
foreach inst $spare_insts {
    $inst setPlacementStatus LOCKED
    lassign [$inst getOrigin] ox oy
    puts $sites [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($ox) / $dbu}] [expr {double($oy) / $dbu}] [$inst getOrient]]
}
close $sites

write_db  $flow_dir/3_spares.odb
write_def $flow_dir/3_spares.def
