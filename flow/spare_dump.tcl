# ============================================================================
# spare_dump.tcl  Table of a layout stage for spare coverage and map
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan_domains.tcl]
source [file join [file dirname [info script]] spare_table.tcl]
set_thread_count $threads

read_db $flow_dir/$::env(SPARE_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

write_spare_table $::env(SPARE_TABLE)
