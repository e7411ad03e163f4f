# ============================================================================
# eco1.tcl  ECO 1, selection margin, on the routed database
# ============================================================================

proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set stage_input  [setting ECO1_INPUT 6_final]
set eco_output   [setting ECO1_OUTPUT 7_eco1]
set logic_file   [setting ECO1_NETLIST build/eco1/synth/eco1_logic.v]

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
source [file join [file dirname [info script]] eco1_report.tcl]

set db [ord::get_db]
set chain_file [setting ECO1_CHAINS $flow_dir/scan_chains.txt]
set chain_output $flow_dir/${eco_output}_scan_chains.txt
set report_prefix $reports/$eco_output

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc plain {name} {
    return [string map {\\ ""} $name]
}

proc fail {message} {
    puts "eco1: $message"
    exit 1
}

# ============================================================================
# Start state
# ============================================================================

# Each net's pins with their cells' masters and places, as in the timing
# ECO, to find the nets whose wires no longer fit
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                          [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

proc is_filler {master} {
    return [regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]
}

# Wires are compared by their size in the database and their length
proc wire_print {net} {
    set wire [$net getWire]
    return [expr {$wire eq "NULL" ? "" : [list [$wire length] [$wire count] [$wire getLength]]}]
}

set before {}
set wires_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before [$net getName] [net_signature $net]
        dict set wires_before [$net getName] [wire_print $net]
    }
}

# Every cell of the release but fill and taps, with its master and place
set start_cells {}
foreach inst [$block getInsts] {
    if {![is_filler [$inst getMaster]]} {
        dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
}
puts "eco1: [dict size $start_cells] cells and macros in $stage_input, fill and taps aside"

remove_fillers
global_route -start_incremental

# ============================================================================
# Registers of the release
# ============================================================================

# Synthesis keeps register names, with a suffix after '$' for the kind
set registers {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [regexp {^([^$]+)} [plain [$inst getName]] -> name]} {
        dict set registers $name $inst
    }
}

proc register {name} {
    if {![dict exists $::registers $name]} {
        fail "no register $name in $::stage_input"
    }
    return [dict get $::registers $name]
}

proc register_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        fail "$name/$pin is not connected"
    }
    return $net
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The cell that drives a clock gate enable, behind buffers and inverters
proc enable_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![regexp {__(buf|clkbuf|inv|clkinv|bufinv)_} [[$inst getMaster] getName]]} {
            return $driver
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Held nets and cells
# ----------------------------------------------------------------------------

# Reset trees, clock cells and enable sources are dont_touch, which bars
# any new pin on them, so the mark is lifted for each edit alone.
proc lift {objects} {
    set held {}
    foreach object $objects {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            lappend held $object
        }
    }
    return $held
}

proc hold_again {held} {
    foreach object $held {
        $object setDoNotTouch 1
    }
}

set touched_nets {}

proc join_pin {iterm net} {
    set old [$iterm getNet]
    set held [lift [list $net $old [$iterm getInst]]]
    if {$old ne "NULL"} {
        $iterm disconnect
        dict set ::touched_nets [$old getName] 1
    }
    $iterm connect $net
    dict set ::touched_nets [$net getName] 1
    hold_again $held
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        fail "net $name exists already"
    }
    set net [odb::dbNet_create $::block $name]
    dict set ::touched_nets $name 1
    return $net
}

proc new_inst {master_name name} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no cell $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        fail "cell $name exists already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    lappend ::new_cells $inst
    dict set ::new_names $name 1
    return $inst
}

set new_cells {}
set new_names {}

# ============================================================================
# New registers
# ============================================================================

# Group, RTL name, width, cell, synthesis suffix, clock gate, sibling.
# Each bit stands beside the bit of its sibling, a register of the same
# module with the same clock, reset and scan enable, and takes its reset
# and scan enable nets. The ungated select_margin_q goes on a leaf of the
# clk_core tree itself.
set flop_groups {
    select_margin      u_axi_regs.select_margin                          16 sky130_fd_sc_hd__sdfrtp_1 _DFFE_PN0P_
                       u_axi_regs.u_settings_gate.u_cell                 u_axi_regs.frame_len
    core_select_margin u_axi_core_transfer.core_select_margin            16 sky130_fd_sc_hd__sdfrtp_1 _DFF_PN0_
                       u_axi_core_transfer.u_settings_gate.u_cell        u_axi_core_transfer.core_frame_len
    select_margin_q    u_core_domain.u_frame_selector.select_margin_q    16 sky130_fd_sc_hd__sdfxtp_1 _DFF_P_
                       ""                                                u_core_domain.u_frame_selector.frame_len_q
    sum_difference     u_core_domain.u_frame_selector.sum_difference     25 sky130_fd_sc_hd__sdfrtp_1 _DFF_PN0_
                       u_core_domain.u_frame_selector.u_gate_sums.u_cell u_core_domain.u_frame_selector.sum_wk
}
set clock_ports {select_margin clk_axi core_select_margin clk_core select_margin_q clk_core sum_difference clk_core}

# The sum difference has one bit more than the sums it replaces, and sits
# between the two sums of each bit
proc sibling_spot {group sibling bit} {
    if {$group ne "sum_difference"} {
        return [inst_centre [register "$sibling\[$bit\]"]]
    }
    set bit [expr {min($bit, 23)}]
    lassign [inst_centre [register "u_core_domain.u_frame_selector.sum_wk\[$bit\]"]] x1 y1
    lassign [inst_centre [register "u_core_domain.u_frame_selector.sum_pb\[$bit\]"]] x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc reset_pin {inst} {
    foreach pin {RESET_B SET_B} {
        if {[$inst findITerm $pin] ne "NULL"} {
            return [$inst findITerm $pin]
        }
    }
    return ""
}

set new_flops {}
set wanted {}
foreach {group rtl width master suffix gate sibling} $flop_groups {
    for {set bit 0} {$bit < $width} {incr bit} {
        set name "$rtl\\\[$bit\\\]\$$suffix"
        set inst [new_inst $master $name]
        set sibling_inst [register "$sibling\[[expr {min($bit, 23)}]\]"]
        join_pin [$inst findITerm Q] [new_net "$rtl\\\[$bit\\\]"]
        join_pin [$inst findITerm SCE] [[$sibling_inst findITerm SCE] getNet]
        if {[reset_pin $inst] ne ""} {
            if {[reset_pin $sibling_inst] eq ""} {
                fail "$sibling has no reset pin"
            }
            join_pin [reset_pin $inst] [[reset_pin $sibling_inst] getNet]
        }
        dict set wanted [$inst getName] [sibling_spot $group $sibling $bit]
        dict lappend new_flops $group $inst
    }
}
set register_count [llength [concat {*}[dict values $new_flops]]]
puts "eco1: $register_count new registers"

proc flop_of {group bit} {
    return [lindex [dict get $::new_flops $group] $bit]
}

# ============================================================================
# Logic netlist
# ============================================================================

# The synthesized patch, one flat module of library cells joined by name
set handle [open $logic_file]
set text [read $handle]
close $handle
regsub -all {/\*.*?\*/} $text "" text
regsub -all {//[^\n]*} $text "" text
if {[regexp {\massign\M} $text] || [regexp {\d+'[bhd]} $text]} {
    fail "$logic_file holds assignments or constants, which the patch does not take"
}

set logic_cells {}
foreach {whole master name body} [regexp -all -inline {(sky130_fd_sc_hd__\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
    set pins {}
    foreach {pin_whole pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^)\s]*)\s*\)} $body] {
        lappend pins $pin $net
    }
    lappend logic_cells [list $master $name $pins]
}
puts "eco1: [llength $logic_cells] cells in $logic_file"

# Ports of the patch on nets of the design
set port_nets {}
proc port_on {port net} {
    dict set ::port_nets $port $net
}

set settings_gate [$block findInst u_axi_regs.u_settings_gate.u_cell]
set enable_driver [enable_source [[$settings_gate findITerm GATE] getNet]]
if {$enable_driver eq ""} {
    fail "no enable source for u_axi_regs.u_settings_gate"
}
set enable_old [$enable_driver getNet]

port_on write_ready         [register_net u_axi_regs.write_ready Q]
port_on settings_enable_old $enable_old
port_on wk_read_valid       [register_net u_core_domain.u_buffer_wk.read_valid Q]
port_on pb_read_valid       [register_net u_core_domain.u_buffer_pb.read_valid Q]
for {set bit 0} {$bit < 10} {incr bit} {
    port_on "write_address\[$bit\]" [register_net "u_axi_regs.aw_address_in\[$bit\]" Q]
    port_on "read_address\[$bit\]"  [register_net "u_axi_regs.ar_address_in\[$bit\]" Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
    port_on "write_data\[$bit\]"      [register_net "u_axi_regs.w_data_in\[$bit\]" Q]
    port_on "select_margin\[$bit\]"   [[[flop_of select_margin $bit] findITerm Q] getNet]
    port_on "read_data_old\[$bit\]"   [register_net "u_axi_regs.s_axi_rdata\[$bit\]" D]
    port_on "select_margin_q\[$bit\]" [[[flop_of select_margin_q $bit] findITerm Q] getNet]
}
for {set bit 0} {$bit < 2} {incr bit} {
    port_on "write_strobe\[$bit\]" [register_net "u_axi_regs.w_strobe_in\[$bit\]" Q]
}
for {set bit 0} {$bit < 8} {incr bit} {
    port_on "wk_read_word\[$bit\]" [register_net "u_core_domain.u_buffer_wk.read_word\[$bit\]" Q]
    port_on "pb_read_word\[$bit\]" [register_net "u_core_domain.u_buffer_pb.read_word\[$bit\]" Q]
}
for {set bit 0} {$bit < 25} {incr bit} {
    port_on "sum_difference\[$bit\]" [[[flop_of sum_difference $bit] findITerm Q] getNet]
}

# Output ports get nets of their own, and internal nets a prefix
set output_ports {settings_enable select_margin_next read_data_next sum_difference_next pb_sum_lower_next wk_sum_lower_next}
proc logic_net {name} {
    if {[dict exists $::port_nets $name]} {
        return [dict get $::port_nets $name]
    }
    regexp {^(\w+)} $name -> base
    if {$base in $::output_ports} {
        set net [new_net eco1_[string map {[ _ ] {}} $name]]
    } elseif {[regexp {^_(\d+)_$} $name -> number]} {
        set net [new_net eco1_net_$number]
    } else {
        fail "port or net $name of the patch has no place in the design"
    }
    dict set ::port_nets $name $net
    return $net
}

foreach cell $logic_cells {
    lassign $cell master name pins
    set inst [new_inst $master eco1_[string trim $name _]]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            fail "$master has no pin $pin"
        }
        join_pin $iterm [logic_net $net]
    }
}

proc output_net {name} {
    if {![dict exists $::port_nets $name]} {
        fail "the patch does not drive $name"
    }
    return [dict get $::port_nets $name]
}

# ============================================================================
# Changed pins
# ============================================================================

# New register inputs
for {set bit 0} {$bit < 16} {incr bit} {
    join_pin [[flop_of select_margin $bit] findITerm D] [output_net "select_margin_next\[$bit\]"]
    join_pin [[flop_of core_select_margin $bit] findITerm D] [[[flop_of select_margin $bit] findITerm Q] getNet]
    join_pin [[flop_of select_margin_q $bit] findITerm D] [[[flop_of core_select_margin $bit] findITerm Q] getNet]
}
for {set bit 0} {$bit < 25} {incr bit} {
    join_pin [[flop_of sum_difference $bit] findITerm D] [output_net "sum_difference_next\[$bit\]"]
}

# Changed registers: read data and the two sum flags
set old_cones {}
for {set bit 0} {$bit < 16} {incr bit} {
    join_pin [[register "u_axi_regs.s_axi_rdata\[$bit\]"] findITerm D] [output_net "read_data_next\[$bit\]"]
}
foreach {flag port} {pb_sum_lower pb_sum_lower_next wk_sum_lower wk_sum_lower_next} {
    set d [[register u_core_domain.u_frame_selector.$flag] findITerm D]
    lappend old_cones [[$d getNet] getName]
    join_pin $d [output_net $port]
}

# The settings gate enable: every load of the old enable net but the patch
# moves to the new enable, which drives the buffers to the gate and its
# copies. Those loads must end at clock gate enables alone.
set enable_new [output_net settings_enable]
set moved_loads 0
foreach iterm [$enable_old getITerms] {
    if {![$iterm isInputSignal] || [dict exists $new_names [[$iterm getInst] getName]]} {
        continue
    }
    join_pin $iterm $enable_new
    incr moved_loads
}
puts "eco1: settings enable [$enable_old getName] from [iterm_name $enable_driver], $moved_loads loads moved to [$enable_new getName]"

set gates_behind 0
set queue [list $enable_new 0]
while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__sdlclkp_} $master] && [[$iterm getMTerm] getName] eq "GATE" && !$inverted} {
            incr gates_behind
        } elseif {[regexp {__(buf|clkbuf)_} $master]} {
            lappend queue [[$inst findITerm X] getNet] $inverted
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
        } else {
            fail "the settings enable reaches [iterm_name $iterm]"
        }
    }
}
puts "eco1: settings enable reaches $gates_behind clock gate enables"

# The patch's first cell on the enable is held like the other enable
# sources, so that no repair splits the gate from its copies
set enable_cell [[$enable_new getFirstOutput] getInst]

# ----------------------------------------------------------------------------
# Cells left without loads
# ----------------------------------------------------------------------------

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set removed {}
set queue $old_cones
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [has_loads $net]} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {__diode_} [[$inst getMaster] getName]]} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master isBlock] || [dict exists $new_names [$driver getName]]} {
        continue
    }
    set outputs {}
    set live 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
            incr live [has_loads [$iterm getNet]]
        }
    }
    if {$live} {
        continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [[$iterm getNet] getName]
            dict set touched_nets [[$iterm getNet] getName] 1
        }
    }
    lappend removed [list [$driver getName] [$master getName]]
    lift [list $driver]
    odb::dbInst_destroy $driver
    foreach output $outputs {
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
    }
    lappend queue {*}$inputs
}
set report [open ${report_prefix}_removed.txt w]
foreach cell $removed {
    puts $report $cell
}
close $report
puts "eco1: [llength $removed] cells removed from the old compare cones"

# ============================================================================
# Clock leaves
# ============================================================================

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# The leaves of a gate are the outputs of the gate and of its copies,
# which the tree step made on the same enable
proc gate_leaves {gate_name} {
    set gate [$::block findInst $gate_name]
    if {$gate eq "NULL"} {
        fail "no clock gate $gate_name"
    }
    set source [enable_source [[$gate findITerm GATE] getNet]]
    set leaves {}
    foreach inst [$::block getInsts] {
        if {![regexp {__sdlclkp_} [[$inst getMaster] getName]]} {
            continue
        }
        set other [enable_source [[$inst findITerm GATE] getNet]]
        if {$other ne "" && [$other getInst] eq [$source getInst]} {
            lappend leaves [list [[$inst findITerm GCLK] getNet] $inst]
        }
    }
    return $leaves
}

# Leaves of a clock without a gate: outputs of tree cells that drive
# registers alone
proc ungated_leaves {port} {
    set leaves {}
    foreach inst [lindex [clock_walk [port_net $port]] 0] {
        if {[regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
            continue
        }
        foreach net [output_nets $inst] {
            set loads [input_loads $net]
            if {![llength $loads]} {
                continue
            }
            set registers_only 1
            foreach iterm $loads {
                set load [$iterm getInst]
                if {![clock_stops_at $load] || [[$load getMaster] isBlock]} {
                    set registers_only 0
                }
            }
            if {$registers_only} {
                lappend leaves [list $net $inst]
            }
        }
    }
    return $leaves
}

# A new register takes, of the leaves whose driver stands within reach of
# it, the one with the fewest sinks, or the nearest leaf if none is within
# reach. The tree step's clusters span up to 120 um.
set leaf_reach 120.0

proc key_before {a b} {
    foreach x $a y $b {
        if {$x < $y} {
            return 1
        }
        if {$x > $y} {
            return 0
        }
    }
    return 0
}

set leaf_rows {}
foreach {group rtl width master suffix gate sibling} $flop_groups {
    set leaves [expr {$gate eq "" ? [ungated_leaves clk_core] : [gate_leaves $gate]}]
    set most 0
    set counts {}
    foreach leaf $leaves {
        lassign $leaf net driver
        set most [expr {max($most, [sink_count $net])}]
        dict set counts [$net getName] [sink_count $net]
    }
    set start_counts $counts
    set leaf_use {}
    foreach inst [dict get $new_flops $group] {
        lassign [dict get $wanted [$inst getName]] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf net driver
            lassign [inst_centre $driver] dx dy
            set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
            set far [expr {$distance > $leaf_reach}]
            set key [list $far [expr {$far ? 0 : [dict get $counts [$net getName]]}] $distance]
            if {$best eq "" || [key_before $key $best_key]} {
                set best $leaf
                set best_key $key
            }
        }
        lassign $best net driver
        join_pin [$inst findITerm CLK] $net
        dict incr counts [$net getName]
        dict set leaf_use [$net getName] [list $group [$driver getName] $most]
    }
    dict for {name use} $leaf_use {
        lassign $use leaf_group driver most_sinks
        lappend leaf_rows [list $group $name $driver [dict get $start_counts $name] [dict get $counts $name] $most_sinks]
    }
    puts "eco1: $group on [llength [lsearch -all -index 0 $leaf_rows $group]] of [llength $leaves] leaves\
          ([expr {$gate eq "" ? "clk_core tree" : $gate}]), release leaves up to $most sinks"
}

set report [open ${report_prefix}_leaves.txt w]
puts $report [format "%-20s %-36s %-26s %6s %6s %6s  %s" group leaf driver before after most verdict]
set over_leaves 0
foreach row $leaf_rows {
    lassign $row group name driver start after most
    set verdict [expr {$after > $most ? "over" : "within"}]
    if {$after > $most} {
        incr over_leaves
    }
    puts $report [format "%-20s %-36s %-26s %6d %6d %6d  %s" $group $name $driver $start $after $most $verdict]
}
close $report
puts "eco1: $over_leaves leaves over the most sinks of a leaf of their gate in the release"

# Each new register must land in the scan domain of its clock
foreach {group port} $clock_ports {
    foreach inst [dict get $new_flops $group] {
        set domain [register_domain $inst]
        if {$domain ne $port} {
            fail "[$inst getName] is in scan domain $domain, $port expected"
        }
    }
}

# ============================================================================
# Wanted places of the logic
# ============================================================================

# Each patch cell goes to the mean of the pins that it joins, each net
# counted once by the centre of its other pins. Registers of the patch
# stand at their siblings, and the cells settle in a few rounds.
set logic_insts [lrange $new_cells $register_count end]
foreach inst $logic_insts {
    dict set wanted [$inst getName] {}
}

proc pin_spot {iterm} {
    set name [[$iterm getInst] getName]
    if {[dict exists $::wanted $name]} {
        return [dict get $::wanted $name]
    }
    return [iterm_location $iterm]
}

for {set round 0} {$round < 40} {incr round} {
    foreach inst $logic_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            set px {}
            set py {}
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} {
                    continue
                }
                set spot [pin_spot $other]
                if {$spot ne ""} {
                    lappend px [lindex $spot 0]
                    lappend py [lindex $spot 1]
                }
            }
            if {[llength $px]} {
                lappend xs [mean $px]
                lappend ys [mean $py]
            }
        }
        if {[llength $xs]} {
            dict set wanted [$inst getName] [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
        }
    }
}

# Cells go down at their wanted centres, in the region that holds them
foreach inst $new_cells {
    lassign [dict get $wanted [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $region addInst $inst
            }
        }
    }
}
set_dont_touch [list [$enable_cell getName]]

# ============================================================================
# Scan chains
# ============================================================================

# The chain list of the release, read as the floorplan check reads it
set chains {}
set handle [open $chain_file]
foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 5} {
        set current [lindex $fields 0]
        lappend chains $fields
        set members($current) {}
    } elseif {[llength $fields] == 1} {
        lappend members($current) [lindex $fields 0]
    }
}
close $handle

set member_spots {}
proc spot_of {name} {
    if {[dict exists $::wanted $name]} {
        return [dict get $::wanted $name]
    }
    if {![dict exists $::member_spots $name]} {
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            fail "chain member $name is not in the design"
        }
        dict set ::member_spots $name [inst_centre $inst]
    }
    return [dict get $::member_spots $name]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nearest register of a chain to a spot: its place in the chain and the
# distance
proc nearest_member {order spot} {
    set best ""
    set position 0
    foreach name $order {
        set gap [distance [spot_of $name] $spot]
        if {$best eq "" || $gap < [lindex $best 1]} {
            set best [list $position $gap]
        }
        incr position
    }
    return $best
}

# The new registers of each domain, and the chains of that domain
set domain_flops {}
foreach {group port} $clock_ports {
    foreach inst [dict get $new_flops $group] {
        dict lappend domain_flops $port [$inst getName]
    }
}

set chain_new {}
dict for {domain names} $domain_flops {
    set indices {}
    foreach chain $chains {
        if {[lindex $chain 1] eq $domain} {
            lappend indices [lindex $chain 0]
        }
    }
    if {[llength $indices] == 1} {
        dict set chain_new [lindex $indices 0] $names
        continue
    }
    if {[llength $indices] != 2} {
        fail "$domain has [llength $indices] chains, one or two expected"
    }

    # Two chains stay balanced: the registers that stand least far from
    # the first chain go there, as many as keep the lengths within one
    lassign $indices first second
    set keyed {}
    foreach name $names {
        set spot [spot_of $name]
        lappend keyed [list [expr {[lindex [nearest_member $members($first) $spot] 1] \
                                   - [lindex [nearest_member $members($second) $spot] 1]}] $name]
    }
    set keyed [lsort -real -index 0 $keyed]
    set total [expr {[llength $members($first)] + [llength $members($second)] + [llength $names]}]
    set share [expr {$total / 2 - [llength $members($first)]}]
    if {$share < 0 || $share > [llength $names]} {
        fail "$domain chains cannot be balanced with [llength $names] new registers"
    }
    dict set chain_new $first [lmap entry [lrange $keyed 0 $share-1] {lindex $entry 1}]
    dict set chain_new $second [lmap entry [lrange $keyed $share end] {lindex $entry 1}]
}

# Each new register goes in ahead of the nearest register of its chain,
# on the end of the link into that register. The link keeps its buffers,
# so the chain still follows through buffers and pairs of inverters, and
# the new wires stay short. Several new registers ahead of one register
# come farthest first.
set relinked {}
dict for {index names} $chain_new {
    set ahead {}
    foreach name $names {
        lassign [nearest_member $members($index) [spot_of $name]] position gap
        dict lappend ahead [lindex $members($index) $position] [list $gap $name]
    }
    dict for {member entries} $ahead {
        set run [lmap entry [lsort -real -decreasing -index 0 $entries] {lindex $entry 1}]
        set inst [$block findInst $member]
        set link [[$inst findITerm SCD] getNet]
        foreach name $run {
            set flop [$block findInst $name]
            join_pin [$flop findITerm SCD] $link
            set link [[$flop findITerm Q] getNet]
        }
        join_pin [$inst findITerm SCD] $link
        lappend relinked $member
        set position [lsearch -exact $members($index) $member]
        set members($index) [linsert $members($index) $position {*}$run]
    }
}

set handle [open $chain_output w]
foreach chain $chains {
    lassign $chain index domain scan_in scan_out length
    puts $handle "$index $domain $scan_in $scan_out [llength $members($index)]"
    foreach name $members($index) {
        puts $handle $name
    }
}
close $handle
foreach chain $chains {
    lassign $chain index domain scan_in scan_out length
    puts "eco1: chain $index $domain $length to [llength $members($index)] registers"
}
puts "eco1: [llength $relinked] registers of the release follow a new register in their chain"

write_db $flow_dir/${eco_output}_1_edit.odb

# ============================================================================
# Placement
# ============================================================================

# Only the new cells move: every cell of the release is locked through
# each step that places cells, and gets its own status back after it.
# Locked for legalization alone, three cells of the release moved in the
# repairs before the route.
proc lock_release {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {![dict exists $::new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc legalize_new {} {
    set locked [lock_release]
    detailed_placement
    unlock $locked
}
legalize_new

set worst_move 0
set worst_cell ""
foreach inst $new_cells {
    lassign [dict get $wanted [$inst getName]] x y
    lassign [inst_centre $inst] px py
    set move [um [expr {abs($px - $x) + abs($py - $y)}]]
    if {$move > $worst_move} {
        set worst_move $move
        set worst_cell [$inst getName]
    }
}
puts [format "eco1: largest displacement from the wanted place %.1f um (%s)" $worst_move $worst_cell]

write_db $flow_dir/${eco_output}_2_place.odb

# ============================================================================
# Slew on the new nets
# ============================================================================

# Repair may buffer and size only the new and changed nets and new cells.
# Every other net and cell is held for it, and the held marks of the
# release come back afterwards.
set slew_margin 10
set small_buffers {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
}

proc hold_all_but_touched {} {
    set held {}
    foreach net [$::block getNets] {
        if {![$net isDoNotTouch] && ![dict exists $::touched_nets [$net getName]]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    foreach inst [$::block getInsts] {
        if {![$inst isDoNotTouch] && [dict exists $::start_cells [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    return $held
}

proc free_again {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

proc note_new_cells {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] && ![dict exists $::new_names $name]
                && ![is_filler [$inst getMaster]]} {
            lappend ::new_cells $inst
            dict set ::new_names $name 1
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
                    dict set ::touched_nets [[$iterm getNet] getName] 1
                }
            }
        }
    }
}

estimate_parasitics -placement
set held [hold_all_but_touched]
set locked [lock_release]
set_dont_use $small_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use $small_buffers
set_dont_use $dont_use_cells
unlock $locked
free_again $held
note_new_cells
legalize_new

# ============================================================================
# Route
# ============================================================================

proc destroy_touched_wires {} {
    set touched 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {[dict exists $::before $name] && [dict get $::before $name] eq [net_signature $net]} {
            continue
        }
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
    return $touched
}

proc unrouted_nets {} {
    set names {}
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend names [$net getName]
        }
    }
    return $names
}

set diode_cell sky130_fd_sc_hd__diode_2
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

# Antenna repair works on the touched nets alone, the others held
proc repair_touched_antennas {} {
    set held [hold_all_but_touched]
    set locked [lock_release]
    repair_antennas $::diode_cell -iterations 5 -ratio_margin 30
    unlock $locked
    free_again $held
    note_new_cells
}

proc route_touched {round} {
    set destroyed [destroy_touched_wires]
    set rerouted [unrouted_nets]
    puts "eco1: route $round, $destroyed nets lose their wires, [llength $rerouted] nets to route"
    global_route -end_incremental
    repair_touched_antennas
    legalize_new
    puts "eco1: [destroy_touched_wires] more nets to route after antenna repair"
    filler_placement [concat $::decap_cells $::fill_cells]
    global_connect
    check_placement
    detailed_route -output_drc $::reports/${::eco_output}_drc.rpt -verbose 1
    set ::antenna_count [check_antennas -report_file $::reports/${::eco_output}_antenna.rpt]
    return $rerouted
}

set rerouted [route_touched 1]

write_db  $flow_dir/${eco_output}_3_route.odb
write_def $flow_dir/${eco_output}_3_route.def

# ============================================================================
# Extraction and timing of the touched paths
# ============================================================================

proc extract {} {
    foreach {corner rules} {slow max fast min} {
        extract_parasitics -ext_model_file $::rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $::flow_dir/${::eco_output}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::flow_dir/${::eco_output}_$corner.spef
    }
}

# Pins of the touched nets, split into data pins, the clock pins of the
# registers on touched leaves, and the data inputs of those registers
proc touched_pins {} {
    set through {}
    set clocked {}
    set captured {}
    dict for {name flag} $::touched_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_filler [$inst getMaster]] || [regexp {__diode_} [[$inst getMaster] getName]]} {
                continue
            }
            if {[[$iterm getMTerm] getName] ni {CLK GCLK}} {
                lappend through [iterm_name $iterm]
            } elseif {[$iterm isInputSignal] && [clock_stops_at $inst]} {
                lappend clocked [iterm_name $iterm]
                foreach pin {D SCD} {
                    if {[$inst findITerm $pin] ne "NULL"} {
                        lappend captured [$inst getName]/$pin
                    }
                }
            }
        }
    }
    return [list [lsort -unique $through] [lsort -unique $clocked] [lsort -unique $captured]]
}

extract
set timing_lines [report_touched routed [touched_pins]]

# ----------------------------------------------------------------------------
# Slew and hold on the touched nets
# ----------------------------------------------------------------------------

# Touched pins over the slew or capacitance limit, constant nets included
# as at sign-off, and corners whose touched paths are short of hold
proc touched_limit_misses {} {
    lassign [touched_pins] through clocked captured
    set names {}
    foreach pin $through {
        dict set names $pin 1
    }
    unset_case_analysis [get_ports {scan_en test_mode}]
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators -no_line_splits}
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    set limits 0
    foreach line [split $text "\n"] {
        if {[dict exists $names [lindex $line 0]]} {
            incr limits
        }
    }
    set hold 0
    foreach corner {slow fast} {
        set value [path_slack -path_delay min -corner $corner -through [get_pins $through]]
        if {$value ne "none" && $value < 0} {
            incr hold
        }
    }
    return [list $limits $hold]
}

set hold_margin 0.05
lassign [touched_limit_misses] slew_misses hold_misses
puts "eco1: after route, touched pins over a slew or capacitance limit $slew_misses, corners short of hold $hold_misses"
if {$slew_misses || $hold_misses} {
    remove_fillers
    global_route -start_incremental
    set held [hold_all_but_touched]
    set locked [lock_release]
    set_dont_use $small_buffers
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin
    set_case_analysis 0 [get_ports {scan_en test_mode}]
    unset_dont_use $small_buffers
    set_dont_use $dont_use_cells
    repair_timing -hold -hold_margin $hold_margin
    unlock $locked
    free_again $held
    note_new_cells
    legalize_new
    lappend rerouted {*}[route_touched 2]
    extract
    set timing_lines [report_touched repaired [touched_pins]]
}

lassign [touched_limit_misses] slew_misses hold_misses
unset_case_analysis [get_ports {scan_en test_mode}]
set design_slew [sta::max_slew_violation_count]
set design_capacitance [sta::max_capacitance_violation_count]
set_case_analysis 0 [get_ports {scan_en test_mode}]

# ============================================================================
# Results
# ============================================================================

set physical_cells {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}

write_db      $flow_dir/$eco_output.odb
write_def     $flow_dir/$eco_output.def
write_verilog -remove_cells $physical_cells $flow_dir/$eco_output.v

# Cells added, removed, resized and moved against the release
set added 0
set resized 0
set moved 0
set diodes 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_filler [$inst getMaster]]} {
        continue
    }
    if {![dict exists $start_cells $name]} {
        incr added
        incr diodes [regexp {__diode_} [[$inst getMaster] getName]]
        continue
    }
    lassign [dict get $start_cells $name] master location status
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
        puts "eco1: [$inst getName] moved from $location to [$inst getLocation]"
    }
}
set gone 0
dict for {name entry} $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
    }
}

set drc_count 0
set handle [open $reports/${eco_output}_drc.rpt]
foreach line [split [read $handle] "\n"] {
    incr drc_count [string match "violation type:*" $line]
}
close $handle

# The router also moves wires of nets whose pins stayed as they were
set rewired {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && [dict exists $before $name] && [dict get $before $name] eq [net_signature $net]
            && [dict get $wires_before $name] ne [wire_print $net]} {
        lappend rewired $name
    }
}
set handle [open ${report_prefix}_rewired.txt w]
puts $handle [join $rewired "\n"]
close $handle

set old_rerouted {}
set new_rerouted {}
foreach name [lsort -unique $rerouted] {
    if {[$block findNet $name] eq "NULL"} {
        continue
    }
    if {[dict exists $before $name]} {
        lappend old_rerouted $name
    } else {
        lappend new_rerouted $name
    }
}

set summary [open ${report_prefix}_summary.txt w]
foreach line [list \
        "cells added $added: registers $register_count, patch logic [llength $logic_insts], diodes $diodes,\
         repair [expr {$added - $register_count - [llength $logic_insts] - $diodes}]" \
        "cells removed $gone" \
        "cells resized $resized" \
        "cells of the release moved $moved" \
        "nets routed: [llength $old_rerouted] of the release, [llength $new_rerouted] new" \
        "nets of the release with unchanged pins whose wires the router moved [llength $rewired]" \
        "router violations $drc_count, antenna violations $antenna_count" \
        [format "largest displacement %.1f um" $worst_move] \
        "leaves over the release's most sinks $over_leaves" \
        "touched pins over a slew or capacitance limit $slew_misses, corners short of hold $hold_misses" \
        "pins of the design over the limits: slew $design_slew capacitance $design_capacitance" \
        {*}$timing_lines] {
    puts $summary [regsub {^eco1: } $line ""]
    puts "eco1: [regsub {^eco1: } $line ""]"
}
close $summary

set handle [open ${report_prefix}_touched.txt w]
lassign [touched_pins] through clocked captured
puts $handle [list through {*}$through]
puts $handle [list clocked {*}$clocked]
puts $handle [list captured {*}$captured]
close $handle
