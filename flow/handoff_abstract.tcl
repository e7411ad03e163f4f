# ============================================================================
# handoff_abstract.tcl  Abstract, netlist with supplies and pin order
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $::env(HANDOFF_DIR)
set stage   [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
file mkdir $out_dir/work

read_db $flow_dir/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer is closed over the die here, met5 too; handoff_lef.py then
# opens met5 between the supply straps.
write_abstract_lef -bloat_occupied_layers $out_dir/work/$design.full.lef

# ----------------------------------------------------------------------------
# Netlist with supplies
# ----------------------------------------------------------------------------

# Fill, decap and tap cells are left out, as in the flow's final netlist
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical_cells $out_dir/${design}_pg.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set die    [$block getDieArea]
set width  [$die xMax]
set height [$die yMax]

# Each pin goes to the edge that its shape touches, and is ordered along it
# west to east or south to north.
set rows {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        puts "handoff_abstract: [$bterm getName] has other than one shape"
        exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] == 0} {
        set edge west; set along $y
    } elseif {[$box xMax] == $width} {
        set edge east; set along $y
    } elseif {[$box yMin] == 0} {
        set edge south; set along $x
    } elseif {[$box yMax] == $height} {
        set edge north; set along $x
    } else {
        puts "handoff_abstract: [$bterm getName] does not touch the die edge"
        exit 1
    }
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] [um $x] [um $y] [um [$box dx]] [um [$box dy]]]
}

set table [open $out_dir/$design.pins w]
puts $table [format "# %-5s %5s  %-20s %-6s %-5s %10s %10s %7s %7s" \
    edge order pin dir layer x_um y_um w_um h_um]
foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y w h
        incr order
        puts $table [format "%-7s %5d  %-20s %-6s %-5s %10s %10s %7s %7s" \
            $edge $order $name $direction $layer $x $y $w $h]
    }
}
close $table
puts "handoff_abstract: [llength $rows] signal pins on [llength [lsort -unique [lmap row $rows {lindex $row 0}]]] edges"
