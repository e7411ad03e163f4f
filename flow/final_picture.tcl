# ============================================================================
# final_picture.tcl  Picture of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $flow_dir/6_final.def

# Fill and decap would hide the placement, and the grid hides the wires
save_image -width 1200 \
    -display_option {{Instances/Physical/Fill cell} false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE)
