# bf_top: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 18000                      # ceiling: twice the planned 9,000

[timing]
max_delay_ns = 0.941177            # Gray pointers and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941177               # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "dfe_clk*"
modes = ["func"]
period_ns = 4.06902                # 245.76 MHz
uncertainty_ns = [0.010, 0.120]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.120]

# Layer stream: the IFFT abuts the block on core_clk
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Status to the neighbouring control logic on core_clk
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Front-end groups: dfe_clk<g> enters beside its data, so budgets count from the pin
[[timing.port]]
name = "fe*"
modes = ["func"]
output_ns = [0.0, 1.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
against = "pin"

# Scan shift from the tester's scan fabric
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[limits]
ir_drop_pct = 2.0                  # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0 }   # each SRAM while accessed

# Sustained workload throughput, per antenna
[[goal]]
figure = "bench_msps_per_antenna"
min = 132.8

# Outline of release 1.1's RTL: 355.104 x 170.640 um, four partitions at 62% on the south edge
[[goal]]
figure = "die_area_um2"
max = 60595
