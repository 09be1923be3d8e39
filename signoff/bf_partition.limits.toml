# bf_partition: the specification's limits for one hardened partition
kind = "block"
kit = "asap7"
cells = 44000                      # ceiling: twice the planned 22,000

[timing]
max_delay_ns = 0.941177            # Gray pointers: one core_clk period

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

[limits]
ir_drop_pct = 1.0                  # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline of release 1.1's RTL (32-entry FIFO): 81.648 x 104.760 um, 62% utilization at the floorplan
[[goal]]
figure = "die_area_um2"
max = 8554
