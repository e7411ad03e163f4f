# ============================================================================
# eco1_load.tcl  ECO 1 routed DEF back into a database
# ============================================================================

set eco_output [expr {[info exists ::env(ECO1_OUTPUT)] ? $::env(ECO1_OUTPUT) : "7_eco1"}]

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $flow_dir/${eco_output}_3_route.def
set block [ord::get_db_block]

# A DEF carries no dont_touch, so the held cells and nets of the patched
# design are marked again
source $flow_dir/${eco_output}_state.tcl
set missing 0
foreach name $held_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr missing
        continue
    }
    $inst setDoNotTouch 1
}
foreach name $held_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        incr missing
        continue
    }
    $net setDoNotTouch 1
}
puts "eco1_load: [llength $held_cells] held cells and [llength $held_nets] held nets marked again, $missing missing"
if {$missing} {
    exit 1
}

write_db $flow_dir/${eco_output}_3_route.odb
