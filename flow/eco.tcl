# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage_input [setting ECO_INPUT 5_views]
set eco_output  [setting ECO_OUTPUT 5_eco]
set spef_dir    [setting ECO_SPEF_DIR ""]
set hold_pins   [setting ECO_HOLD_PINS ""]

# Setup is repaired in the first func round and in the test-mode rounds,
# whose reset-pin paths the func rounds never see
set setup_repair [setting ECO_SETUP [expr {$stage_input eq "5_views"}]]
set setup_margin [setting ECO_SETUP_MARGIN 0.05]

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]

# ============================================================================
# Parasitics
# ============================================================================

# Sign-off's own extraction where it is given, else the input stage's
foreach {corner signoff_name} {slow ss_100C_1v60.spef fast ff_n40C_1v95.spef} {
    set spef [expr {$spef_dir ne "" ? "$spef_dir/$signoff_name" : "$flow_dir/${stage_input}_$corner.spef"}]
    if {![file exists $spef]} {
        puts "eco: no parasitics at $spef"
        exit 1
    }
    read_spef -corner $corner $spef
}

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ============================================================================
# Edits
# ============================================================================

# Each net's pins with their cells' masters and places, to find later the
# nets whose wires no longer fit
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

set before {}
set masters {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
    }
}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# On extracted wires a small hold margin is enough, and the 0.15 ns of the
# earlier stages padded 1,918 ends here, whose cells then broke slew limits
set hold_margin   [setting ECO_HOLD_MARGIN 0.05]
set hold_delay    sky130_fd_sc_hd__dlygate4sd3_1

# The tree step sizes the clock cells, so every cell of the trees, clock
# gates and their copies included, is held against repair here
set clock_cells {}
foreach port $clock_pins {
    foreach inst [lindex [clock_walk [port_net $port]] 0] {
        lappend clock_cells [$inst getName]
    }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch $clock_cells
puts "eco: [llength $clock_cells] clock cells held"

# Named pins that repair leaves short of hold get a delay cell of their own
set index 0
foreach pin $hold_pins {
    insert_buffer -buffer_cell $hold_delay -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
    incr index
}

# Hold cells placed late drive long wires into the register file, so slew
# is repaired first. The mode holds scan_en and test_mode constant, and
# repair leaves constant nets alone, while sign-off judges their slew: the
# gate copies of the tree joined the scan_en tree's leaves and broke the
# limit at 497 pins. The case analysis is lifted for these repairs alone.
# The margin covers the ECO's own detailed route, after which a few pins
# stood just above the limit.
set slew_margin 10

# The mode's own values of the two test ports, put back after each lift
set case_values {}
set sdc_text [read [set sdc_channel [open $sdc_file]]]
close $sdc_channel
foreach port {scan_en test_mode} {
    if {![regexp "set_case_analysis (\[01\]) \\\[get_ports $port\\\]" $sdc_text -> value]} {
        puts "eco: no case value for $port in $sdc_file"
        exit 1
    }
    dict set case_values $port $value
}
proc restore_case {} {
    dict for {port value} $::case_values {
        set_case_analysis $value [get_ports $port]
    }
}
puts "eco: case values $case_values from $sdc_file"
set small_buffers {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}

# Slew repair with strong buffers only. The router led some new nets of
# 70 to 140 um round detours of 0.8 to 1.9 mm beside the SRAM edges, and
# each round's buf_2 and buf_4 on them broke the slew limit again (7, then
# 2 to 10 pins over, round after round).
proc repair_slew {} {
    set_dont_use $::small_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -case_ports -slew_margin $::slew_margin
    restore_case
    unset_dont_use $::small_buffers
    set_dont_use $::dont_use_cells
}
repair_slew

# The second round starts from the first round's routing and mends only
# the slew that the router's detours left. Setup repair there, with or
# without buffering, touched thousands of nets, and their new routes lost
# 1.7 to 1.9 ns on single nets.
if {$setup_repair} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin

# Hold cells drive the long wires of the crossings into the register file,
# so their slew is repaired once more
repair_slew

# Cells that kept their master stay where they are, so only new and resized
# cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ============================================================================
# Route
# ============================================================================

# A net whose pins changed or moved loses its wires and is routed again
proc destroy_touched_wires {} {
    global block before
    set touched 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
    return $touched
}

# Repair can take a net's wires even where the net ends as it was
proc unrouted_nets {} {
    set count 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr count
        }
    }
    return $count
}

set touched [destroy_touched_wires]
puts "eco: $touched nets to route again after the edits"
set touched [unrouted_nets]
global_route -end_incremental

# Long nets routed again can break the antenna rules anew, and a diode on
# a net makes its old wires incomplete. The trunks and the held nets are
# dont_touch, which bars diodes too, so the mark is lifted for the repair.
set diode_cell sky130_fd_sc_hd__diode_2
proc repair_antennas_everywhere {} {
    set held {}
    foreach net [$::block getNets] {
        if {[$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend held $net
        }
    }
    repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
    foreach net $held {
        $net setDoNotTouch 1
    }
}
if {$touched} {
    repair_antennas_everywhere
    puts "eco: [destroy_touched_wires] more nets to route again after antenna repair"
}

set decap_cells {
    sky130_fd_sc_hd__decap_12
    sky130_fd_sc_hd__decap_8
    sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3
}
set fill_cells {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# A round that changed nothing keeps its wires, and the router's report of
# the round before stands
if {$touched} {
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# The router moves neighbouring wires as well, the trunks among them, so
# the antennas are checked again and repaired once more where it broke one
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
if {$antenna_count > 0} {
    puts "eco: $antenna_count antenna violations after the first detailed route"
    remove_fillers
    repair_antennas_everywhere
    filler_placement [concat $decap_cells $fill_cells]
    global_connect
    check_placement
    detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
    set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]
}

write_db  $flow_dir/$eco_output.odb
write_def $flow_dir/$eco_output.def

puts "eco: antenna violations $antenna_count"

set drc_count 0
set file [open $reports/eco_drc.rpt]
foreach line [split [read $file] "\n"] {
    incr drc_count [string match "violation type:*" $line]
}
close $file
puts "eco: router violations $drc_count"

# Parasitics of the result, so that another round can start from it
foreach {corner rules} {slow max fast min} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $flow_dir/${eco_output}_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/${eco_output}_$corner.spef
    foreach {kind side} {setup max hold min} {
        puts [format "eco: %-4s %-5s worst %8.3f ns  total %9.3f ns" $corner $kind \
            [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    }
}

# Pins over the slew and capacitance limits on this extraction, constant
# nets included as at sign-off. The make file starts another round while
# any remain.
unset_case_analysis [get_ports {scan_en test_mode}]
puts "eco: pins over the limits: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
restore_case
