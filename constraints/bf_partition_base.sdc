# ============================================================================
# bf_partition_base.sdc : derates, port drive and asynchronous resets
# ============================================================================

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late  1.05

# ============================================================================
# Drive and load
# ============================================================================

# The timing views are written without drivers, because write_timing_model
# would count the driving cell into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5  [all_outputs]
set_load 10 [get_ports {fe_data[*] fe_valid}]

# ============================================================================
# Asynchronous resets
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. In shift mode it passes both levels' synchronizers, and one
# core period bounds the whole path to every flop behind them. The top's
# branch to this pin takes up to 381 ps of that period, and the partition
# keeps the other 560 ps.
set_max_delay 560 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports core_rst_n]

# dfe_rst_n is asserted asynchronously and released through the front-end
# reset synchronizer, with the same bound as core_rst_n.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports dfe_rst_n]
# dfe_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports dfe_rst_n]
