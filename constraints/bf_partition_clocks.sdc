# ============================================================================
# bf_partition_clocks.sdc : functional clocks of the partition
# ============================================================================

# ============================================================================
# core_clk, 1.0625 GHz
# ============================================================================

create_clock -name core_clk -period 941.176 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# ============================================================================
# dfe_clk, 245.76 MHz
# ============================================================================

create_clock -name dfe_clk -period 4069.01 [get_ports dfe_clk]
set_clock_uncertainty -setup 120 [get_clocks dfe_clk]
set_clock_uncertainty -hold  10  [get_clocks dfe_clk]
