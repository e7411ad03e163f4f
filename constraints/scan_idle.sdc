# ============================================================================
# scan_idle.sdc  Bounds on the scan ports outside shift
# ============================================================================

# The chains are stitched after global placement. Until then scan_in drives
# nothing and scan_out is tied low, so there is no path to bound.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]

if {[llength [get_fanout -from $scan_inputs -endpoints_only]] > 0} {
    # Chain inputs carry no data while scan_en is low
    set_max_delay -ignore_clock_latency 8.928 -from $scan_inputs
    set_false_path -hold -from $scan_inputs  ;# unused outside shift

    # Chain outputs are read only in the next shift
    set_max_delay -ignore_clock_latency 8.928 -to $scan_outputs
    set_false_path -hold -to $scan_outputs  ;# unused outside shift
}
