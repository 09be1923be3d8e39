# ============================================================================
# bf_partition_io.sdc : functional port budgets and clock crossings
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Broadcast, load and control inputs (core_clk)
# ============================================================================

# Each input comes from a register at the top. The top keeps 450 ps for that
# register and the broadcast trunk to the farthest partition, which leaves
# 460 ps inside for the pin and the input register.
set core_inputs [get_ports {bc_* wl_* ctl_*}]
set outside     [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 450 $core_inputs
set_input_delay {*}$outside -min 0   $core_inputs

# ============================================================================
# Status outputs (core_clk)
# ============================================================================

# Status events and st_idle go to the sticky bits and the gate enables at the
# top, which keeps 450 ps for the wire to them.
set status_outputs [get_ports {st_*}]
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 0   $status_outputs

# ============================================================================
# Front-end outputs (dfe_clk)
# ============================================================================

# The outputs run straight to the die's front-end pins below the partition,
# so the budget counts from the dfe_clk pin like the top's 1.8 ns, and
# 200 ps are kept for the top's clock and output wires.
set front_end_outputs [get_ports {fe_data[*] fe_valid}]
set_output_delay -clock dfe_clk -max 2000 $front_end_outputs
set_output_delay -clock dfe_clk -min 0    $front_end_outputs

# ============================================================================
# Crossings between core_clk and dfe_clk
# ============================================================================

# Write pointer: Gray coded, so one core period bounds the skew between bits
# and the read side sees at most one step of error.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_fifo.u_write_pointer_sync.stage*}]
# Write pointer: the two synchronizer stages absorb any hold window
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_fifo.u_write_pointer_sync.stage*}]

# Read pointer: Gray coded, so one core period bounds the skew between bits
# and the write side sees at most one step of error.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_cells {u_fifo.u_read_pointer_sync.stage*}]
# Read pointer: the two synchronizer stages absorb any hold window
set_false_path -hold -from [get_clocks dfe_clk] -to [get_cells {u_fifo.u_read_pointer_sync.stage*}]

# FIFO storage: an entry is read only after its write pointer has passed two
# read-side stages, so it has been stable for at least one dfe_clk period.
# One core period keeps the storage paths well inside that.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {fe_data[*]_reg}]
# FIFO storage: the entry is stable long before and after the read edge
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {fe_data[*]_reg}]
# Period flags: read only for entries whose write pointer the read side has
# seen, as the storage is, and bounded the same way.
set_max_delay 941.176 -ignore_clock_latency -from [get_cells {u_fifo.period_start*}] -to [get_clocks dfe_clk]
# Period flags: stable long before and after the read edge
set_false_path -hold -from [get_cells {u_fifo.period_start*}] -to [get_clocks dfe_clk]

# Write-side reset and stop: single bits into two-stage synchronizers on the
# read side, bounded to one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {u_fifo.u_write_reset_sync.stage* u_fifo.u_stop_sync.stage*}]
# Write-side reset and stop: the synchronizers absorb any hold window
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {u_fifo.u_write_reset_sync.stage* u_fifo.u_stop_sync.stage*}]

# Read-side reset, underflow toggle and idle: single bits into two-stage
# synchronizers on the write side, bounded to one core period.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks dfe_clk] -to [get_cells {u_fifo.u_read_reset_sync.stage* u_fifo.u_underflow_sync.stage* u_fifo.u_read_idle_sync.stage*}]
# Read-side reset, underflow toggle and idle: the synchronizers absorb any hold window
set_false_path -hold -from [get_clocks dfe_clk] -to [get_cells {u_fifo.u_read_reset_sync.stage* u_fifo.u_underflow_sync.stage* u_fifo.u_read_idle_sync.stage*}]
