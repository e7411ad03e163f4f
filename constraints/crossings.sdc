# ============================================================================
# crossings.sdc  Bounds on asynchronous crossings and inputs
# ============================================================================

# Every crossing between clk_pb and the clk_core and clk_axi family is
# bounded at one clk_core period from launch to capture, clock latency
# aside, and its hold check is cut on the same points. The bound keeps the
# skew between the bits of a pointer or held word within one cycle of the
# destination clock.

# ----------------------------------------------------------------------------
# Protection symbol FIFO, clk_pb to clk_core
# ----------------------------------------------------------------------------

set write_pointer [get_pins {u_symbol_fifo.write_gray*/CLK}]
set write_seen    [get_pins {u_symbol_fifo.u_write_pointer_sync.first_stage*/D}]
set read_pointer  [get_pins {u_symbol_fifo.read_gray*/CLK}]
set read_seen     [get_pins {u_symbol_fifo.u_read_pointer_sync.first_stage*/D}]
set words         [get_pins {u_symbol_fifo.g_word*.word*/CLK}]

# Gray write pointer into the clk_core synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $write_pointer -to $write_seen
set_false_path -hold -from $write_pointer -to $write_seen  ;# retimed by the synchronizer

# Gray read pointer into the clk_pb synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $read_pointer -to $read_seen
set_false_path -hold -from $read_pointer -to $read_seen  ;# retimed by the synchronizer

# Stored words, read by clk_core only after the write pointer has passed its synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $words -to [get_clocks clk_core]
set_false_path -hold -from $words -to [get_clocks clk_core]  ;# held stable while read

# ----------------------------------------------------------------------------
# Seed FIFO, clk_core to clk_pb
# ----------------------------------------------------------------------------

set write_pointer [get_pins {u_seed_fifo.write_gray*/CLK}]
set write_seen    [get_pins {u_seed_fifo.u_write_pointer_sync.first_stage*/D}]
set read_pointer  [get_pins {u_seed_fifo.read_gray*/CLK}]
set read_seen     [get_pins {u_seed_fifo.u_read_pointer_sync.first_stage*/D}]
set words         [get_pins {u_seed_fifo.g_word*.word*/CLK}]

# Gray write pointer into the clk_pb synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $write_pointer -to $write_seen
set_false_path -hold -from $write_pointer -to $write_seen  ;# retimed by the synchronizer

# Gray read pointer into the clk_core synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $read_pointer -to $read_seen
set_false_path -hold -from $read_pointer -to $read_seen  ;# retimed by the synchronizer

# Stored words, read by clk_pb only after the write pointer has passed its synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $words -to [get_clocks clk_pb]
set_false_path -hold -from $words -to [get_clocks clk_pb]  ;# held stable while read

# ----------------------------------------------------------------------------
# Settings handshake, clk_axi to clk_pb
# ----------------------------------------------------------------------------

set request      [get_pins {u_settings_handshake.request*/CLK}]
set request_seen [get_pins {u_settings_handshake.u_request_sync.first_stage*/D}]
set answer       [get_pins {u_settings_handshake.acknowledge*/CLK}]
set answer_seen  [get_pins {u_settings_handshake.u_acknowledge_sync.first_stage*/D}]
set held         [get_pins {u_settings_handshake.held_data*/CLK}]
set taken        [get_pins {u_settings_handshake.receive_data*/D}]

# Request toggle into the clk_pb synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $request -to $request_seen
set_false_path -hold -from $request -to $request_seen  ;# retimed by the synchronizer

# Acknowledge toggle into the clk_axi synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $answer -to $answer_seen
set_false_path -hold -from $answer -to $answer_seen  ;# retimed by the synchronizer

# Held settings, captured only after the request has passed its synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $held -to $taken
set_false_path -hold -from $held -to $taken  ;# held stable until acknowledged

# ----------------------------------------------------------------------------
# Status handshake, clk_pb to clk_axi
# ----------------------------------------------------------------------------

set request      [get_pins {u_status_handshake.request*/CLK}]
set request_seen [get_pins {u_status_handshake.u_request_sync.first_stage*/D}]
set answer       [get_pins {u_status_handshake.acknowledge*/CLK}]
set answer_seen  [get_pins {u_status_handshake.u_acknowledge_sync.first_stage*/D}]
set held         [get_pins {u_status_handshake.held_data*/CLK}]
set taken        [get_pins {u_status_handshake.receive_data*/D}]

# Request toggle into the clk_axi synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $request -to $request_seen
set_false_path -hold -from $request -to $request_seen  ;# retimed by the synchronizer

# Acknowledge toggle into the clk_pb synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $answer -to $answer_seen
set_false_path -hold -from $answer -to $answer_seen  ;# retimed by the synchronizer

# Held status, captured only after the request has passed its synchronizer
set_max_delay -ignore_clock_latency 8.928 -from $held -to $taken
set_false_path -hold -from $held -to $taken  ;# held stable until acknowledged

# ----------------------------------------------------------------------------
# Reset states between domains
# ----------------------------------------------------------------------------

set reset_seen    [get_pins {u_core_reset.u_pin_sync.second_stage*/CLK u_pb_reset.u_pin_sync.second_stage*/CLK u_axi_reset.u_pin_sync.second_stage*/CLK}]
set partner_sync  [get_pins {u_core_reset.u_partner_sync.first_stage*/D u_pb_reset.u_partner_sync.first_stage*/D u_axi_reset.u_partner_sync.first_stage*/D}]

# Each domain's synchronized reset into its partners' synchronizers
set_max_delay -ignore_clock_latency 8.928 -from $reset_seen -to $partner_sync
set_false_path -hold -from $reset_seen -to $partner_sync  ;# retimed by the synchronizer
