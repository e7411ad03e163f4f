# Rubythroat-BSC: the specification's limits for the flat block rubythroat_bsc.

kind = "block"
kit = "sky130hd"
cells = 180000                 # ceiling: twice the planned 90,000 cells

[limits]
ir_drop_pct = 3                # static drop on each rail

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # the grid uses met4 and met5

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[timing]
max_delay_ns = 8.928           # every crossing within one period of the faster clock

[[timing.clock]]
name = "clk_core"
modes = ["func", "capture"]
period_ns = 8.928
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_pb"
modes = ["func", "capture"]
period_ns = 8.928              # 112 MHz + 50 ppm is 8.9281 ns
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_axi"
modes = ["func"]
period_ns = 17.856             # exactly two clk_core periods
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "pb_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = "wk_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "snap_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "fec_*"
modes = ["func", "capture"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

[[goal]]
figure = "bench_cycles_per_symbol"   # FIGURE cycles_per_symbol, clk_core cycles per symbol at the FEC port
max = 2.0

[[goal]]
figure = "die_area_um2"              # outline fixed at RTL freeze: 5133.5 x 1351.4 um at 55% starting utilization
max = 6937412
