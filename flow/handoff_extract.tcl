# ============================================================================
# handoff_extract.tcl  Typical-corner parasitics of the final design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set out_dir $::env(HANDOFF_DIR)
set stage   [expr {[info exists ::env(HANDOFF_STAGE)] ? $::env(HANDOFF_STAGE) : "6_final"}]
set rules   $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

read_db $flow_dir/$stage.odb

# The flow writes the slow and fast corners from the kit's calibre rules at
# their maximum and minimum. The typical corner takes the same deck's
# nominal rules, as sign-off does for its nom corner.
extract_parasitics -ext_model_file $rules
write_spef $out_dir/${design}_tt_025C_1v80.spef
puts "handoff_extract: nominal rules [file tail $rules]"
