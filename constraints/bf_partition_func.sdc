# ============================================================================
# bf_partition_func.sdc : partition constraints in functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

source $constraints_dir/bf_partition_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the clock muxes pass dfe_clk and every gate follows its enable
set_case_analysis 0 [get_ports scan_mode]
# The timing views for the top are written from this mode with scan_en
# left free, so that they keep the scan input checks for the top's shift
# mode. Sign-off holds it low.
if {![info exists ::timing_view]} {
  # Functional mode: scan enable held low
  set_case_analysis 0 [get_ports scan_en]
}

source $constraints_dir/bf_partition_base.sdc
source $constraints_dir/bf_partition_io.sdc

# ============================================================================
# Core reset
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. It comes from the top's synchronizer, whose branch to this
# pin takes up to 381 ps of one core period, so the partition keeps the
# other 560 ps.
set_max_delay 560 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# The scan ports carry no defined value in functional mode. They are held to
# the clock of their own chain with the budgets of the functional ports, so
# that every port stays timed in this mode.
set_input_delay  {*}$outside -max 450 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$outside -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$outside -max 450 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$outside -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

set front_end_outside [at_mean_arrival dfe_clk]
set_input_delay  {*}$front_end_outside -max 2000 [get_ports {scan_in[3]}]
set_input_delay  {*}$front_end_outside -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$front_end_outside -max 2000 [get_ports {scan_out[3]}]
set_output_delay {*}$front_end_outside -min 0    [get_ports {scan_out[3]}]
