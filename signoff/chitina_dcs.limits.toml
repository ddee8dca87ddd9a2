kind = "block"
kit = "sky130hd"
cells = 76000                  # twice the planned 38,000

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 7.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 12.0               # 83.33 MHz
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 24.0               # core_clk divided by two, edges aligned
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 50.0               # 20 MHz
uncertainty_ns = [0.05, 0.36]

# PORT BUDGETS
[[timing.port]]
name = "sample_*"
modes = ["func"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "fit_*"
modes = ["func"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_frame_cycles"          # sustained cycles per fit
max = 512

[[goal]]
figure = "bench_fit_latency_cycles"    # last sample of a frame to its fit
max = 700

# OUTLINE
[[goal]]
figure = "die_area_um2"                # 1.5:1 at 46% utilization, set at RTL freeze
max = 5154000

# CLOCK POWER (release 1.1)
[[goal]]
figure = "clock_power_mw"              # clock network on the sign-off workload; 24.10 mW at release 1.0
max = 21.0
