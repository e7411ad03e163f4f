# ============================================================================
# pair_slack.tcl  Worst func slack between clk_axi and clk_core, one corner
# ============================================================================
#
# Reads the final design with sign-off's parasitics of one corner, in a
# session of its own so that no other corner's delays are loaded, and prints
# the worst setup and hold slack of the paths from clk_axi to clk_core and
# back (doc/integration.rst, section 3.2). Run by `make pair-slack`.

set corner $::env(PAIR_CORNER)
set spef   $::env(PAIR_SPEF_DIR)/$corner.spef
foreach file [list $spef $::env(PAIR_DB)] {
    if {![file exists $file]} {
        puts "pair slack: no file $file"
        exit 1
    }
}

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach view $::env(MACRO_LIBS) {
    read_liberty $view
}
read_db $::env(PAIR_DB)

# The mode file reads the clock arrivals of the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

foreach {from to} {clk_axi clk_core clk_core clk_axi} {
    set line [format "pair slack: %-13s %-8s to %-8s" $corner $from $to]
    foreach {kind side} {setup max hold min} {
        set paths [find_timing_paths -path_delay $side -from [get_clocks $from] -to [get_clocks $to]]
        if {![llength $paths]} {
            puts "pair slack: no $kind path from $from to $to"
            exit 1
        }
        append line [format "  %s %7.3f ns" $kind [get_property [lindex $paths 0] slack]]
    }
    puts $line
}
