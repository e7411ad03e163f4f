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

# The tree step's cluster estimate, in pF: 1.7 fF a clock pin and 0.25 fF
# a micron of the sinks' half-perimeter, at most 30 fF a cluster
set sink_load    0.0017
set wire_load    0.00025
set cluster_load 0.030
set cluster_span 120.0

# A cluster buffer was sized for its own load in the tree step. Loaded
# from 16 to 108 um of wire, one put its registers 0.09 ns after the
# latest of the release, so a cluster leaf takes no more than 5 fF above
# its own estimate.
set cluster_growth 0.005

proc leaf_estimate {spots} {
    set xs [lmap spot $spots {lindex $spot 0}]
    set ys [lmap spot $spots {lindex $spot 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[llength $spots] * $::sink_load + [um $span] * $::wire_load}]
}

# Sinks {x y name} split by halves of their bounding box until each group
# has at most size sinks, spans at most the cluster span and stays within
# the cluster load, as the tree step splits a gate's sinks
proc split_spots {items size} {
    set spots [lmap item $items {lrange $item 0 1}]
    set xs [lmap spot $spots {lindex $spot 0}]
    set ys [lmap spot $spots {lindex $spot 1}]
    set width  [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [um [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {[llength $items] < 2 || [llength $items] <= $size && max($width, $height) <= $::cluster_span
            && [leaf_estimate $spots] <= $::cluster_load} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_spots [lrange $sorted 0 $half-1] $size] [split_spots [lrange $sorted $half end] $size]]
}

# A new leaf copies the nearest leaf driver of the same gate or clock: the
# same cell, each input on the same net (clock, held enable and scan_en for
# a gate), and a clock net of its own
set copy_count 0
set new_copies {}
proc copy_leaf {sibling flops spot} {
    set master [[$sibling getMaster] getName]
    set kind [expr {[regexp {__s?dlclkp_} $master] ? "clock_gate_copy" : "clock_cluster"}]
    set name eco1_${kind}_$::copy_count
    incr ::copy_count
    set copy [new_inst $master $name]
    foreach iterm [$sibling getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            join_pin [$copy findITerm [[$iterm getMTerm] getName]] [$iterm getNet]
        }
    }
    set net [new_net ${name}_clock]
    $net setSigType CLOCK
    foreach iterm [$copy getITerms] {
        if {[$iterm isOutputSignal]} {
            join_pin $iterm $net
        }
    }
    foreach inst $flops {
        join_pin [$inst findITerm CLK] $net
    }
    dict set ::wanted $name $spot
    dict set ::new_copies $name [$sibling getName]
    return [list $net $copy]
}

# A new register takes the leaf that its pin adds the least estimated load
# to, among the leaves of its gate whose driver stands within reach, that
# stay within the gate's most sinks in the release and within their load
# limit: the cluster load, or a gate leaf's own release estimate where
# that is higher.
# Registers that no leaf can take are split into clusters as the tree step
# splits them, and each cluster gets a copy of the nearest leaf driver.
set leaf_reach 240.0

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
set leaf_groups {}
set group_most {}
foreach {group rtl width master suffix gate sibling} $flop_groups {
    set leaves [expr {$gate eq "" ? [ungated_leaves clk_core] : [gate_leaves $gate]}]
    set most 0
    set leaf_spots {}
    set leaf_limit {}
    set leaf_driver {}
    set start_counts {}
    foreach leaf $leaves {
        lassign $leaf net driver
        set name [$net getName]
        set spots [lmap iterm [input_loads $net] {iterm_location $iterm}]
        set most [expr {max($most, [llength $spots])}]
        dict set leaf_spots $name $spots
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            dict set leaf_limit $name [expr {max($cluster_load, [leaf_estimate $spots])}]
        } else {
            dict set leaf_limit $name [expr {min($cluster_load, [leaf_estimate $spots] + $cluster_growth)}]
        }
        dict set leaf_driver $name $driver
        dict set start_counts $name [llength $spots]
    }

    set homeless {}
    foreach inst [dict get $new_flops $group] {
        set spot [dict get $wanted [$inst getName]]
        lassign $spot x y
        set best ""
        dict for {name spots} $leaf_spots {
            if {[llength $spots] >= $most} {
                continue
            }
            lassign [inst_centre [dict get $leaf_driver $name]] dx dy
            set distance [um [expr {abs($dx - $x) + abs($dy - $y)}]]
            if {$distance > $leaf_reach} {
                continue
            }
            set load [leaf_estimate [concat $spots [list $spot]]]
            if {$load > [dict get $leaf_limit $name]} {
                continue
            }
            set key [list [expr {$load - [leaf_estimate $spots]}] [llength $spots] $distance]
            if {$best eq "" || [key_before $key $best_key]} {
                set best $name
                set best_key $key
            }
        }
        if {$best eq ""} {
            lappend homeless [list {*}$spot $inst]
            continue
        }
        join_pin [$inst findITerm CLK] [$block findNet $best]
        dict lappend leaf_spots $best $spot
    }

    set group_copies {}
    if {[llength $homeless]} {
        foreach part [split_spots $homeless $most] {
            set centre [list [expr {round([mean [lmap item $part {lindex $item 0}]])}] \
                             [expr {round([mean [lmap item $part {lindex $item 1}]])}]]
            lassign $centre x y
            set nearest ""
            dict for {name driver} $leaf_driver {
                lassign [inst_centre $driver] dx dy
                set distance [expr {abs($dx - $x) + abs($dy - $y)}]
                if {$nearest eq "" || $distance < $nearest_distance} {
                    set nearest $driver
                    set nearest_distance $distance
                }
            }
            lassign [copy_leaf $nearest [lmap item $part {lindex $item 2}] $centre] net copy
            dict set leaf_spots [$net getName] [lmap item $part {lrange $item 0 1}]
            dict set leaf_driver [$net getName] $copy
            dict set start_counts [$net getName] 0
            dict set leaf_limit [$net getName] $cluster_load
            lappend group_copies [$copy getName]
        }
    }

    # Every leaf of a gate is listed, and of an ungated clock those used
    set used 0
    dict for {name spots} $leaf_spots {
        set start_count [dict get $start_counts $name]
        if {$gate eq "" && [llength $spots] == $start_count} {
            continue
        }
        incr used [expr {[llength $spots] > $start_count}]
        lappend leaf_rows [list $group $name [[dict get $leaf_driver $name] getName] $start_count [llength $spots] $most \
                               [expr {1000 * [leaf_estimate $spots]}] [expr {1000 * [dict get $leaf_limit $name]}]]
    }
    dict set leaf_groups $group [list [expr {$gate eq "" ? "clk_core" : $gate}] [dict keys $leaf_spots] $group_copies]
    dict set group_most $group $most
    puts "eco1: $group on $used of [llength $leaves] leaves\
          ([expr {$gate eq "" ? "clk_core tree" : $gate}]), release leaves up to $most sinks,\
          [llength $homeless] registers on [llength $group_copies] new copies"
}

set report [open ${report_prefix}_leaves.txt w]
puts $report [format "%-20s %-36s %-48s %6s %6s %6s %9s  %s" group leaf driver before after most "load fF" verdict]
set over_leaves 0
foreach row $leaf_rows {
    lassign $row group name driver start after most load limit
    set over [expr {$after > $most || $after > $start && $load > $limit}]
    set verdict [expr {$over ? "over" : "within"}]
    incr over_leaves $over
    puts $report [format "%-20s %-36s %-48s %6d %6d %6d %9.1f  %s" $group $name $driver $start $after $most $load $verdict]
}
close $report
puts "eco1: $over_leaves leaves over the most sinks of a leaf of their gate in the release or the cluster load"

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
set logic_insts {}
foreach inst [lrange $new_cells $register_count end] {
    if {![dict exists $new_copies [$inst getName]]} {
        lappend logic_insts $inst
    }
}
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
proc put_down {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {[$inst getRegion] ne "NULL"} {
        return
    }
    foreach region [$::block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                $region addInst $inst
            }
        }
    }
}
foreach inst $new_cells {
    put_down $inst {*}[dict get $wanted [$inst getName]]
}
set_dont_touch [list [$enable_cell getName] {*}[dict keys $new_copies]]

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

# The router must not move a clock net or a held net of the release (see
# eco1_critical.tcl), and a new cell whose pin lies under their met1 or its
# vias has no way in while they are held. New cells are kept off those
# shapes, and a fifth of a micron round them, by placement blockages,
# which go again before the design is written. The same for every net over
# 400 um took 277,360 blockages, moved new cells up to 123 um and
# overflowed the global route.
set pin_clear [expr {$dbu / 5}]
set protected {}
set handle [open $flow_dir/${eco_output}_critical_nets.txt]
foreach name [split [string trim [read $handle]] "\n"] {
    dict set protected $name 1
}
close $handle

# New cells and their repair buffers stand within the pin boxes of the
# touched nets, so blockages are made there alone, in bins of 20 um with
# one bin more on each side for legalization
set reach_bin [expr {20 * $dbu}]
set reach {}
dict for {name flag} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] < 2} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    for {set bx [expr {[tcl::mathfunc::min {*}$xs] / $reach_bin - 1}]} \
            {$bx <= [tcl::mathfunc::max {*}$xs] / $reach_bin + 1} {incr bx} {
        for {set by [expr {[tcl::mathfunc::min {*}$ys] / $reach_bin - 1}]} \
                {$by <= [tcl::mathfunc::max {*}$ys] / $reach_bin + 1} {incr by} {
            dict set reach "$bx $by" 1
        }
    }
}

proc in_reach {shape} {
    for {set bx [expr {[$shape xMin] / $::reach_bin}]} {$bx <= [$shape xMax] / $::reach_bin} {incr bx} {
        for {set by [expr {[$shape yMin] / $::reach_bin}]} {$by <= [$shape yMax] / $::reach_bin} {incr by} {
            if {[dict exists $::reach "$bx $by"]} {
                return 1
            }
        }
    }
    return 0
}

# A touched net loses its wires anyway, so its shapes block nothing
set trunk_blockages {}
set shapes [odb::new_dbWireShapeItr]
set shape  [odb::new_dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched_nets [$net getName]]
            || [$net getNonDefaultRule] eq "NULL" && ![dict exists $protected [$net getName]]} {
        continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layer [expr {$via eq "NULL" ? "" : [[$via getBottomLayer] getName]}]
        } else {
            set layer [[$shape getTechLayer] getName]
        }
        if {$layer in {li1 met1} && [in_reach $shape]} {
            lappend trunk_blockages [odb::dbBlockage_create $block [expr {[$shape xMin] - $pin_clear}] \
                                         [expr {[$shape yMin] - $pin_clear}] [expr {[$shape xMax] + $pin_clear}] \
                                         [expr {[$shape yMax] + $pin_clear}]]
        }
    }
}
puts "eco1: [llength $trunk_blockages] placement blockages over the met1 of the clock trunks and\
      [dict size $protected] held nets, in [dict size $reach] bins of 20 um"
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

# ============================================================================
# Clock leaves on the placed registers
# ============================================================================

# The leaves were chosen on the registers' wanted places. In the third
# trial legalization moved registers of sum_difference up to 69 um from
# theirs, and two leaves that had taken them ended with 130 and 171 um of
# wire and up to 155.71 ps of slew at tt, against 150 ps. Each leaf that
# took new registers is therefore judged again on the placed pins, its
# driver's included, against the same load limits. Where a leaf is over,
# its new registers (all of a new copy's registers) are split again as the
# tree step splits a gate's sinks: a new copy keeps the first group and
# stands at its centre, and each other group gets a copy of the leaf's
# driver. The new cells are legalized again, and the round repeats, at
# most three times.
proc placed_load {driver sinks} {
    set spots [list [inst_centre $driver]]
    foreach iterm $sinks {
        lappend spots [iterm_location $iterm]
    }
    set xs [lmap spot $spots {lindex $spot 0}]
    set ys [lmap spot $spots {lindex $spot 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [expr {[llength $sinks] * $::sink_load + [um $span] * $::wire_load}]
}

proc leaf_driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "clock leaf [$net getName] has no driver"
}

set new_flop_set {}
dict for {group insts} $new_flops {
    foreach inst $insts {
        dict set new_flop_set [$inst getName] 1
    }
}

proc judge_placed_leaves {} {
    set rows {}
    dict for {group entry} $::leaf_groups {
        lassign $entry gate leaf_nets copies
        foreach name $leaf_nets {
            set net [$::block findNet $name]
            set sinks [input_loads $net]
            set added {}
            set kept {}
            foreach iterm $sinks {
                if {[dict exists $::new_flop_set [[$iterm getInst] getName]]} {
                    lappend added $iterm
                } else {
                    lappend kept $iterm
                }
            }
            if {![llength $added]} {
                continue
            }
            set driver [leaf_driver_of $net]
            set copy [dict exists $::new_copies [$driver getName]]
            if {$copy} {
                set limit $::cluster_load
            } elseif {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
                set limit [expr {max($::cluster_load, [placed_load $driver $kept])}]
            } else {
                set limit [expr {min($::cluster_load, [placed_load $driver $kept] + $::cluster_growth)}]
            }
            set load [placed_load $driver $sinks]
            lappend rows [list $group $name [$driver getName] [llength $kept] [llength $sinks] \
                              $load $limit [expr {$copy ? $sinks : $added}] $driver $copy]
        }
    }
    return $rows
}

set placed_rounds 0
for {set round 1} {$round <= 3} {incr round} {
    set over_rows {}
    foreach row [judge_placed_leaves] {
        if {[lindex $row 5] > [lindex $row 6]} {
            lappend over_rows $row
        }
    }
    puts "eco1: placed leaves, round $round: [llength $over_rows] over their load limit"
    if {![llength $over_rows]} {
        break
    }
    incr placed_rounds
    foreach row $over_rows {
        lassign $row group name driver_name kept_count sink_total load limit movers driver copy
        set items [lmap iterm $movers {list {*}[iterm_location $iterm] [$iterm getInst]}]
        set parts [split_spots $items [dict get $group_most $group]]
        lassign [dict get $leaf_groups $group] gate leaf_nets copies
        foreach part $parts {
            set centre [list [expr {round([mean [lmap item $part {lindex $item 0}]])}] \
                             [expr {round([mean [lmap item $part {lindex $item 1}]])}]]
            if {$copy && $part eq [lindex $parts 0]} {
                dict set wanted [$driver getName] $centre
                put_down $driver {*}$centre
                continue
            }
            lassign [copy_leaf $driver [lmap item $part {lindex $item 2}] $centre] net new_copy
            put_down $new_copy {*}$centre
            set_dont_touch [list [$new_copy getName]]
            lappend leaf_nets [$net getName]
            lappend copies [$new_copy getName]
        }
        dict set leaf_groups $group [list $gate $leaf_nets $copies]
        puts [format "eco1: leaf %s of %s at %.1f fF against %.1f fF: %d registers in %d groups" \
                  $name $group [expr {1000 * $load}] [expr {1000 * $limit}] [llength $movers] [llength $parts]]
    }
    legalize_new
}

set report [open ${report_prefix}_leaves_placed.txt w]
puts $report [format "%-20s %-36s %-40s %6s %6s %9s %9s  %s" group leaf driver before after "load fF" "limit fF" verdict]
set over_leaves 0
foreach row [judge_placed_leaves] {
    lassign $row group name driver_name kept_count sink_total load limit
    set over [expr {$sink_total > [dict get $group_most $group] || $load > $limit}]
    incr over_leaves $over
    puts $report [format "%-20s %-36s %-40s %6d %6d %9.1f %9.1f  %s" $group $name $driver_name $kept_count $sink_total \
                      [expr {1000 * $load}] [expr {1000 * $limit}] [expr {$over ? "over" : "within"}]]
}
close $report
puts "eco1: $over_leaves placed leaves over their sink count or load limit after $placed_rounds rounds of new copies"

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
puts [format "eco1: largest displacement from the wanted place after the leaf rounds %.1f um (%s)" $worst_move $worst_cell]

write_db $flow_dir/${eco_output}_2_place.odb

# ============================================================================
# Slew on the new nets
# ============================================================================

# Repair may buffer and size only the new and changed nets and new cells.
# Every other net and cell is held for it, and the held marks of the
# release come back afterwards.
set slew_margin 10

# The new nets across the strip got buffers about 700 um apart on
# placement estimates and were routed largely on met1 and met2, which left
# their loads at up to 1.1 ns of slew against 0.75 ns. A length limit
# keeps them short whatever layers the router takes.
set max_wire_length 400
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
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use $small_buffers
set_dont_use $dont_use_cells
unlock $locked
free_again $held
note_new_cells
legalize_new

# ============================================================================
# Global route and repair on its estimates
# ============================================================================

# The router's layers and adjustments as in the release's route
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach layer {met1 met2 met3 met4} {
    set_global_routing_layer_adjustment $layer 0.0
}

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

# The incremental route is judged as the release's route is: any track
# over the adjusted capacity stops the ECO
set congestion_report ${report_prefix}_congestion.rpt
set overflow_lines {}
proc end_global_route {step} {
    set destroyed [destroy_touched_wires]
    clear_route_markers
    file delete $::congestion_report
    grt::set_congestion_report_file $::congestion_report
    global_route -end_incremental
    set overflow [route_overflow $::congestion_report]
    puts "eco1: global route, $step: $destroyed nets lose their wires, overflow $overflow"
    lappend ::overflow_lines "incremental global route, $step: overflow $overflow"
    if {$overflow} {
        fail "global route, $step, is over the adjusted capacity by $overflow tracks"
    }
}

end_global_route "first pass"
estimate_parasitics -global_routing

# Routed pins of the new nets came out up to 5% above their slew on global
# routes, so this round always runs, with a wider margin
set hold_margin 0.05
set route_slew_margin 20
lassign [touched_limit_misses $hold_margin] slew_misses hold_misses
puts "eco1: on global routes, touched pins over a slew or capacitance limit $slew_misses, corners short of hold $hold_misses"

global_route -start_incremental
set held [hold_all_but_touched]
set locked [lock_release]
set_dont_use $small_buffers
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin $route_slew_margin -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
unset_dont_use $small_buffers
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin $hold_margin
unlock $locked
free_again $held
note_new_cells
legalize_new
end_global_route "after repair"
estimate_parasitics -global_routing
lassign [touched_limit_misses $hold_margin] slew_misses hold_misses
puts "eco1: after repair, touched pins over a slew or capacitance limit $slew_misses, corners short of hold $hold_misses"

set new_flop_names {}
dict for {group insts} $new_flops {
    dict set new_flop_names $group [lmap inst $insts {$inst getName}]
}
set latency_lines [report_leaf_latency global_route]

# ----------------------------------------------------------------------------
# Antennas and fill
# ----------------------------------------------------------------------------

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
set held [hold_all_but_touched]
set locked [lock_release]
repair_antennas $diode_cell -ratio_margin 30
unlock $locked
free_again $held
note_new_cells
legalize_new

foreach blockage $trunk_blockages {
    odb::dbBlockage_destroy $blockage
}
filler_placement [concat $decap_cells $fill_cells]
global_connect
check_placement

# ============================================================================
# Patched design for the router
# ============================================================================

# Nets without wires are routed in a session of their own, in which every
# other wire is held, on the guides of this session's incremental route.
# The later stages read the state of this one.
set route_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend route_nets [$net getName]
    }
}
set old_routed 0
foreach name $route_nets {
    incr old_routed [dict exists $before $name]
}
puts "eco1: [llength $route_nets] nets to route, $old_routed of them nets of the release"

# Pins that a net of the release did not have, where the router must find
# a new way in
set changed_pins {}
foreach name $route_nets {
    set old_pins {}
    if {[dict exists $before $name]} {
        foreach pin [dict get $before $name] {
            dict set old_pins [lrange $pin 0 1] 1
        }
    }
    foreach iterm [[$block findNet $name] getITerms] {
        set key [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        if {![dict exists $old_pins $key]} {
            lappend changed_pins $key
        }
    }
}

set held_cells {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend held_cells [$inst getName]
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets [$net getName]
    }
}

write_db     $flow_dir/${eco_output}_2_place.odb
write_def    $flow_dir/${eco_output}_2_place.def
write_guides $flow_dir/${eco_output}_2_place.guide

set start_names {}
dict for {name entry} $start_cells {
    dict set start_names $name [lrange $entry 0 1]
}

set handle [open $flow_dir/${eco_output}_state.tcl w]
foreach variable {start_names touched_nets new_names new_copies new_flop_names register_count
                  removed worst_move worst_cell over_leaves leaf_groups route_nets held_cells held_nets
                  latency_lines overflow_lines changed_pins old_routed} {
    puts $handle [list set $variable [set $variable]]
}
puts $handle [list set logic_count [llength $logic_insts]]
close $handle
