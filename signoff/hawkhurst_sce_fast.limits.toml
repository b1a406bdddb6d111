# Hawkhurst-SCE speed grade (1,228.8 MHz, the two-lane macro's abstract), one hardened ASAP7 macro, flat.
# Figures from the statement of work, with the clock and the port budgets' shares of the period of the speed grade.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000 estimate

[limits]
ir_drop_pct = 3                # per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw = { fakeram_256x64 = 1.5, fakeram7_256x32 = 1.0, fakeregfile_64x64 = 0.6 }

[timing]
max_delay_ns = 0.8138          # crossing and reset bound: one clk period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8138             # 1,228.8 MHz at SS, 0.63 V, 100 C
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
input_ns = [0.0, 0.367]        # 45% of the period, as 425 ps at 943 ps

[[timing.port]]
name = ["cln_*"]
modes = ["func"]
output_ns = [0.0, 0.406]       # 50% of the period, as 470 ps at 943 ps

[[timing.port]]
name = ["bc_in_*"]
modes = ["func"]
input_ns = [0.0, 0.285]        # from the abutting instance; 35% of the period, as 330 ps at 943 ps

[[timing.port]]
name = ["bc_out_*"]
modes = ["func"]
output_ns = [0.0, 0.285]       # to the abutting instance; 35% of the period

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
figure = "die_area_um2"                # hawkhurst_sce's outline, 133.920 x 167.400 um, so the grade drops into its place
max = 22419
