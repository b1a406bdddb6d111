# Hawkhurst-SCE three-lane derivative (LANES = 3, 24 spurs), one hardened ASAP7 macro, flat. Figures from the statement of work.
kind = "block"
kit = "asap7"
cells = 150000                 # ceiling: twice 75,000, the 50,000 estimate at two lanes scaled to three

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 0.6 }

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.943              # 1.06 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to clk
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["cln_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["bc_in_*"]
modes = ["func"]
input_ns = [0.0, 0.330]        # from the abutting instance

[[timing.port]]
name = ["bc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.330]       # to the abutting instance

[[timing.port]]
name = ["apb_p*", "irq"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]         # irq is registered on apb_clk

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]          # 40% of the shift period, as for APB
output_ns = [0.0, 4.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# GOALS
[[goal]]
figure = "bench_cycles_per_sample"     # FIGURE cycles_per_sample, from the workload run
max = 8.0

[[goal]]
figure = "bench_max_latency_cycles"    # FIGURE latency_cycles, worst over the runs
max = 18

[[goal]]
figure = "die_area_um2"                # outline frozen at 56% starting utilization: 152.928 x 191.160 um
max = 29234
