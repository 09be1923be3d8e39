# ============================================================================
# bf_flat_crossings.sdc : partition clock crossings in the flat block
# ============================================================================

# Read after bf_top_func.sdc when both levels are timed as one netlist. The
# partition's own crossing bounds are repeated for each placed copy, with
# dfe_clk<g> in place of the partition's dfe_clk. Shift mode has scan_clk
# alone and needs none of them.

# ============================================================================
# Crossings between core_clk and dfe_clk0 to dfe_clk3
# ============================================================================

foreach group {0 1 2 3} {
  set part       u_part$group
  set front_end  dfe_clk$group

  # Write pointer: Gray coded, so one core period bounds the skew between
  # bits and the read side sees at most one step of error.
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells "$part/u_fifo.u_write_pointer_sync.stage*"]
  # Write pointer: the two synchronizer stages absorb any hold window
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells "$part/u_fifo.u_write_pointer_sync.stage*"]

  # Read pointer: Gray coded, so one core period bounds the skew between
  # bits and the write side sees at most one step of error.
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks $front_end] -to [get_cells "$part/u_fifo.u_read_pointer_sync.stage*"]
  # Read pointer: the two synchronizer stages absorb any hold window
  set_false_path -hold -from [get_clocks $front_end] -to [get_cells "$part/u_fifo.u_read_pointer_sync.stage*"]

  # FIFO storage: an entry is read only after its write pointer has passed
  # two read-side stages, so it has been stable for at least one dfe_clk
  # period. One core period keeps the storage paths well inside that.
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells "$part/fe_data\[*\]_reg"]
  # FIFO storage: the entry is stable long before and after the read edge
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells "$part/fe_data\[*\]_reg"]

  # Period flags: read only for entries whose write pointer the read side
  # has seen, as the storage is, and bounded the same way.
  set_max_delay 941.176 -ignore_clock_latency -from [get_cells "$part/u_fifo.period_start*"] -to [get_clocks $front_end]
  # Period flags: stable long before and after the read edge
  set_false_path -hold -from [get_cells "$part/u_fifo.period_start*"] -to [get_clocks $front_end]

  # Write-side reset and stop: single bits into two-stage synchronizers on
  # the read side, bounded to one core period.
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells "$part/u_fifo.u_write_reset_sync.stage* $part/u_fifo.u_stop_sync.stage*"]
  # Write-side reset and stop: the synchronizers absorb any hold window
  set_false_path -hold -from [get_clocks core_clk] -to [get_cells "$part/u_fifo.u_write_reset_sync.stage* $part/u_fifo.u_stop_sync.stage*"]

  # Read-side reset, underflow toggle and idle: single bits into two-stage
  # synchronizers on the write side, bounded to one core period.
  set_max_delay 941.176 -ignore_clock_latency -from [get_clocks $front_end] -to [get_cells "$part/u_fifo.u_read_reset_sync.stage* $part/u_fifo.u_underflow_sync.stage* $part/u_fifo.u_read_idle_sync.stage*"]
  # Read-side reset, underflow toggle and idle: the synchronizers absorb any hold window
  set_false_path -hold -from [get_clocks $front_end] -to [get_cells "$part/u_fifo.u_read_reset_sync.stage* $part/u_fifo.u_underflow_sync.stage* $part/u_fifo.u_read_idle_sync.stage*"]
}
