#!/usr/bin/env tclsh
# ============================================================================
# scan_shift.tcl  Scan shift testbench include from netlist and chains
# ============================================================================

if {[llength $argv] != 4} {
    puts stderr "usage: scan_shift.tcl TOP NETLIST CHAIN_LIST OUTPUT_DIR"
    exit 2
}
lassign $argv top netlist_file chain_file output_dir

proc fail {message} {
    puts stderr "scan shift: FAIL, $message"
    exit 1
}

# Chain list names may carry the escapes of Verilog or of Tcl
proc plain_name {name} {
    set name [string trim $name]
    if {[string index $name 0] eq "\\"} {
        set name [string range $name 1 end]
    }
    regsub -all {\\([^A-Za-z0-9_])} $name {\1} name
    return $name
}

proc verilog_name {name} {
    if {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $name]} {
        return $name
    }
    return "\\$name "
}

# ----------------------------------------------------------------------------
# Netlist ports and instances
# ----------------------------------------------------------------------------

foreach input [list $netlist_file $chain_file] {
    if {![file readable $input]} {
        fail "$input not found"
    }
}

set handle [open $netlist_file r]
set netlist [read $handle]
close $handle

set start [string first "module $top" $netlist]
if {$start < 0} {
    fail "module $top not found in $netlist_file"
}
set end [string first "endmodule" $netlist $start]
set body [string range $netlist $start $end]

set ports {}
foreach {match direction range names} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);} $body] {
    foreach name [split $names ","] {
        set name [plain_name $name]
        if {$name ne ""} {
            lappend ports [list $direction [string map {" " ""} $range] $name]
        }
    }
}
if {[llength $ports] == 0} {
    fail "no port declarations in module $top"
}

array set cell_of {}
foreach {match cell instance} [regexp -all -inline -line \
        {^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $body] {
    set cell_of([plain_name $instance]) $cell
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

set handle [open $chain_file r]
set chains {}
set current -1
while {[gets $handle line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> index domain scan_in scan_out length]} {
        lappend chains [dict create index $index domain $domain scan_in $scan_in \
                            scan_out $scan_out length $length flops {}]
        set current [expr {[llength $chains] - 1}]
        continue
    }
    if {$current < 0} {
        fail "flop name before the first chain header: $line"
    }
    set chain [lindex $chains $current]
    dict lappend chain flops [plain_name $line]
    lset chains $current $chain
}
close $handle

if {[llength $chains] == 0} {
    fail "no chains in $chain_file"
}

# All headers first, then every name: hand the names out by length
set listed [lmap chain $chains {llength [dict get $chain flops]}]
if {[llength $chains] > 1 && [lsearch -not -exact [lrange $listed 0 end-1] 0] < 0} {
    set names [dict get [lindex $chains end] flops]
    set first 0
    for {set position 0} {$position < [llength $chains]} {incr position} {
        set chain [lindex $chains $position]
        set last [expr {$first + [dict get $chain length] - 1}]
        dict set chain flops [lrange $names $first $last]
        lset chains $position $chain
        set first [expr {$last + 1}]
    }
    if {$first != [llength $names]} {
        fail "$chain_file lists [llength $names] flops, its headers add up to $first"
    }
}

# ----------------------------------------------------------------------------
# Consistency of the list with the netlist
# ----------------------------------------------------------------------------

set port_names [lmap port $ports {lindex $port 2}]
array set seen {}
set flop_total 0
foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} {
        fail "chain $index lists [llength $flops] flops, its header says [dict get $chain length]"
    }
    foreach key {scan_in scan_out} {
        regexp {^([^\[]+)} [dict get $chain $key] -> port_name
        if {$port_name ni $port_names} {
            fail "chain $index: port [dict get $chain $key] is not a port of $top"
        }
    }
    foreach flop $flops {
        if {![info exists cell_of($flop)]} {
            fail "chain $index: instance $flop not in the netlist"
        }
        if {![string match "sky130_fd_sc_hd__sdf*" $cell_of($flop)]} {
            fail "chain $index: $flop is a $cell_of($flop), not a scan flop"
        }
        if {[info exists seen($flop)]} {
            fail "chain $index: $flop is already in chain $seen($flop)"
        }
        set seen($flop) $index
    }
    incr flop_total [llength $flops]
}

# ----------------------------------------------------------------------------
# Testbench include
# ----------------------------------------------------------------------------

file mkdir $output_dir
set out [open [file join $output_dir scan_chains.svh] w]

puts $out "// scan_chains.svh  generated by scan_shift.tcl from $chain_file, do not edit"
puts $out ""

# Supply pins high or low by name, every other input low
foreach port $ports {
    lassign $port direction range name
    set signal [verilog_name $name]
    switch $direction {
        input {
            puts $out "logic $range $signal = '0;"
        }
        output {
            puts $out "wire  $range $signal;"
        }
        inout {
            if {[regexp -nocase {vpwr|vpb|vcc|vdd} $name]} {
                puts $out "supply1 $range $signal;"
            } else {
                puts $out "supply0 $range $signal;"
            }
        }
    }
}
puts $out ""

set connections [lmap port $ports {
    set signal [verilog_name [lindex $port 2]]
    format "    .%s (%s)" $signal $signal
}]
puts $out "$top dut (\n[join $connections ",\n"]\n);"
puts $out ""

set lengths [lmap chain $chains {dict get $chain length}]
puts $out "localparam int CHAIN_COUNT = [llength $chains];"
puts $out "localparam int FLOP_COUNT  = $flop_total;"
puts $out "int chain_length \[CHAIN_COUNT\] = '{[join $lengths ", "]};"
puts $out "string chain_label \[CHAIN_COUNT\] = '{"
puts $out [join [lmap chain $chains {
    format {  "chain %s %s %s to %s"} [dict get $chain index] [dict get $chain domain] \
        [dict get $chain scan_in] [dict get $chain scan_out]
}] ",\n"]
puts $out "};"
puts $out ""

puts $out "task automatic drive_scan_in(int chain, logic value);"
puts $out "  case (chain)"
set position 0
foreach chain $chains {
    puts $out "    $position: [dict get $chain scan_in] = value;"
    incr position
}
puts $out "  endcase"
puts $out "endtask"
puts $out ""

puts $out "function automatic logic scan_out_of(int chain);"
puts $out "  case (chain)"
set position 0
foreach chain $chains {
    puts $out "    $position: return [dict get $chain scan_out];"
    incr position
}
puts $out "  endcase"
puts $out "  return 1'bx;"
puts $out "endfunction"
puts $out ""

# Position 0 is the flop next to scan_in
puts $out "function automatic logic flop_state(int chain, int position);"
puts $out "  case (chain)"
set position 0
foreach chain $chains {
    puts $out "    $position: case (position)"
    set order 0
    foreach flop [dict get $chain flops] {
        puts $out "      $order: return dut.[verilog_name $flop].Q;"
        incr order
    }
    puts $out "    endcase"
    incr position
}
puts $out "  endcase"
puts $out "  return 1'bx;"
puts $out "endfunction"

close $out
puts "scan shift: [llength $chains] chains, $flop_total flops listed"
