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

# The timing views are written without drivers or loads. write_timing_model
# would count the driving cell into every arc, and a port load stays in the
# output arcs (14.9 ps at fe_data[0] in run r21), since the parasitics are
# reduced with it at the first timing.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5  [all_outputs]
  set_load 10 [get_ports {fe_data[*] fe_valid}]
}

# ============================================================================
# Asynchronous resets
# ============================================================================

# dfe_rst_n is asserted asynchronously and released through the front-end
# reset synchronizer, bounded by one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports dfe_rst_n]
# dfe_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports dfe_rst_n]
