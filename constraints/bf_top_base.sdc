# ============================================================================
# bf_top_base.sdc : derates, port drive and asynchronous resets
# ============================================================================

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# The SRAM has a typical view only, so its own arcs carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ============================================================================
# Drive and load
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {fe*_data[*] fe*_valid}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# dfe_rst_n0 to dfe_rst_n3 enter the core domain through a two-stage
# synchronizer and their partitions through the front-end reset
# synchronizers, bounded by one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {dfe_rst_n*}]
# dfe_rst_n0 to dfe_rst_n3: the synchronizers absorb any hold window
set_false_path -hold -from [get_ports {dfe_rst_n*}]
