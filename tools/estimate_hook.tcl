# ============================================================================
# estimate_hook.tcl  Router wire estimates from the kit's extraction rules
# ============================================================================

set_extraction_rules_file $rules_dir/rules.openrcx.sky130A.max.calibre
