# ============================================================================
# rubythroat_bsc.toml  Sign-off configuration of rubythroat_bsc
# ============================================================================

include = "signoff/rubythroat_bsc.limits.toml"
design  = "design.json"

# clk_axi is edge-aligned with clk_core at the pins and runs at half its rate
related_clocks = [["clk_axi", "clk_core"]]

[files]
synth = "build/synth/rubythroat_bsc.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/rubythroat_bsc.gds"

# ----------------------------------------------------------------------------
# Goal of release 2.0
# ----------------------------------------------------------------------------

# 10% below release 1.2's 267.7 mW, rounded down (runs/power.rst)
[[goal]]
figure = "power_mw"
max    = 240.0

# ----------------------------------------------------------------------------
# Faults of the clock gates of release 2.0
# ----------------------------------------------------------------------------

# A power-saving enable stuck off loses data, and the bench must see it
[[fault]]
name  = "alignment_macro_clock_off"
build = "sed -i 's/^    .enable      (enable),$/    .enable      (1'\\''b0),/' rtl/sram_512x32.sv"
fails = "bench"

[[fault]]
name  = "read_data_clock_off"
build = "sed -i 's/read_done <= enable && !write;/read_done <= 1'\\''b0;/' rtl/sram_512x32.sv rtl/sram_256x32.sv"
fails = "bench"

[[fault]]
name  = "seed_queue_pop_dropped"
build = "sed -i 's/(push_here || (pop && i < 3))/(push_here)/' rtl/shadow_manager.sv"
fails = "bench"

[[fault]]
name  = "seed_loop_words_off"
build = "sed -i 's/^    .enable      (take_loop),$/    .enable      (1'\\''b0),/' rtl/seed_loader.sv"
fails = "bench"

# ----------------------------------------------------------------------------
# Faults of the selection margin
# ----------------------------------------------------------------------------

# Each damages the frame selector's compare against SELECT_MARGIN in the
# copy of the project that the check plants it in
[[fault]]
name  = "margin_tie_switches"
build = "sed -i 's/pb_sum_lower         <= sum_difference > margin;/pb_sum_lower         <= sum_difference >= margin;/' rtl/frame_selector.sv"
fails = "bench"

[[fault]]
name  = "margin_ignored"
build = "sed -i \"s/assign margin            = 25'(select_margin_q);/assign margin            = 25'd0;/\" rtl/frame_selector.sv"
fails = "bench"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

# ----------------------------------------------------------------------------
# SRAM macros
# ----------------------------------------------------------------------------

# Run-time copies made by signoff/sram_views.sh: the LEF gains a gate area
# on every input pin, and the Liberty loses the 0.04 ns pin slew limit.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib  = { typical = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib  = { typical = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the kit sets 0.04 ns on these pins, which no cell meets; the SDC limit of 0.75 ns holds them here, and the layout's own report holds every SRAM input to 0.2 ns"

# ----------------------------------------------------------------------------
# Test-mode port budgets
# ----------------------------------------------------------------------------

# In shift the tester drives and strobes every data and scan port on
# scan_clk. In capture the control port runs on scan_clk with the register
# file, at its functional budget.
[[timing.port]]
name      = "pb_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]

[[timing.port]]
name      = "wk_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "snap_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "fec_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "s_axi_*"
modes     = ["capture"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = "irq"
modes     = ["capture"]
output_ns = [0.0, 8.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp", "s_axi_rresp"]
reason = "every response is OKAY, as the interface specification states"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]",
          "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "protection bits are ignored, and registers are addressed by word"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_symbol_fifo.write_gray", "u_symbol_fifo.read_gray",
          "u_seed_fifo.write_gray", "u_seed_fifo.read_gray"]
reason = "Gray pointers of the symbol and seed FIFOs, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_handshake.request", "u_settings_handshake.acknowledge",
          "u_status_handshake.request", "u_status_handshake.acknowledge"]
reason = "toggle request and acknowledge of the settings and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.u_pin_sync.second_stage", "u_pb_reset.u_pin_sync.second_stage",
          "u_axi_reset.u_pin_sync.second_stage"]
reason = "each domain's synchronized reset, read by its partners to freeze their side of a crossing"

[[crossing]]
scheme = "qualified"
from   = ["u_symbol_fifo.g_word*", "u_seed_fifo.g_word*"]
reason = "FIFO words, read only at addresses behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_settings_handshake.held_data", "u_status_handshake.held_data"]
reason = "held words, captured only after the synchronized request and stable until acknowledged"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_pb_n", "rst_axi_n"]
modes  = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_pb_n", "rst_axi_n"]
modes  = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester holds each reset steady while clocks pulse"

[[crossing]]
scheme = "static"
from   = ["scan_pulses"]
reason = "set by the tester before scan_en falls and held through capture"

[[crossing]]
scheme = "other"
from   = ["u_axi_regs.*", "u_axi_core_transfer.phase_toggle",
          "u_core_domain.*", "u_axi_core_transfer.axi_events"]
modes  = ["capture"]
reason = "capture-only crossing: the clk_axi registers run on scan_clk while clk_core takes its pulses, and the test protocol places the scan_clk capture edge after the last functional pulse"
