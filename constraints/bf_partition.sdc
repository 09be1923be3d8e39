# ============================================================================
# bf_partition.sdc : partition constraints for synthesis and layout
# ============================================================================

# Both modes are timed together, with scan_mode and scan_en left free, so
# that placement and repair see the shift paths as well.
set constraints_dir [file dirname [info script]]

source $constraints_dir/bf_partition_clocks.sdc

# ============================================================================
# scan_clk, 100 MHz
# ============================================================================

# In shift mode the top's clock mux drives scan_clk into the core_clk port,
# and a gate beside that pin drives the scan_clk port.
create_clock -name scan_clk    -period 10000 -add [get_ports core_clk]
create_clock -name scan_clk_fe -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks {scan_clk scan_clk_fe}]
set_clock_uncertainty -hold  10  [get_clocks {scan_clk scan_clk_fe}]
source $constraints_dir/bf_partition_pins.sdc

# The functional clocks and scan_clk meet only at the clock muxes and on the
# core_clk port, one mode at a time.
set_clock_groups -logically_exclusive -group {core_clk dfe_clk} -group {scan_clk scan_clk_fe}

source $constraints_dir/bf_partition_base.sdc
source $constraints_dir/bf_partition_io.sdc
source $constraints_dir/bf_partition_scan.sdc

# ============================================================================
# Core reset
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. It comes from the top's synchronizer, whose branch to this
# pin takes up to 381 ps of one core period, so the partition keeps the
# other 560 ps. Here the bound also holds the shift mode's paths through the
# bypass, which need far less.
set_max_delay 560 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Test controls
# ============================================================================

# scan_en and scan_mode change between shift and capture under the tester's
# scan_clk timing, like the scan inputs, counted from the mean arrival of
# scan_clk at the registers once the tree is built.
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 3000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$test_outside -min 0    [get_ports {scan_en scan_mode}]

# scan_mode selects the front-end clock mux, which the timer checks as a
# clock gate. It is static within each mode, so the gate has no hold check.
set_false_path -hold -from [get_ports scan_mode]
