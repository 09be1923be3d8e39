# ============================================================================
# bf_partition_shift.sdc : partition constraints in scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
# scan_clk, 100 MHz
# ============================================================================

# In shift mode the top's clock mux drives scan_clk into the core_clk port,
# and a gate beside that pin drives the scan_clk port, which clocks the
# front-end registers. The one clock is named apart on each port, so that
# paths between the two sides carry the top's window between the pins.
create_clock -name scan_clk    -period 10000 [get_ports core_clk]
create_clock -name scan_clk_fe -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks {scan_clk scan_clk_fe}]
set_clock_uncertainty -hold  10  [get_clocks {scan_clk scan_clk_fe}]
source $constraints_dir/bf_partition_pins.sdc

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the clock muxes pass scan_clk and the reset synchronizers pass their inputs
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan enable high, so every flop shifts and every gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/bf_partition_base.sdc
source $constraints_dir/bf_partition_scan.sdc

# ============================================================================
# Functional ports
# ============================================================================

# While the chains shift, the functional ports are driven and strobed on
# scan_clk like the scan ports, with the same budget.
set functional_inputs  [get_ports {bc_* wl_* ctl_*}]
set functional_outputs [get_ports {st_* fe_data[*] fe_valid}]
set_input_delay  {*}$scan_outside -max 3000 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 3000 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ============================================================================
# Reset
# ============================================================================

# core_rst_n passes the top's bypass from the tester's pin, with the
# functional inputs' budget. Through this partition's bypass it reaches the
# flops' synchronous reset logic, which scan_en cuts off from their D pins
# while the chains shift.
set_input_delay {*}$scan_outside -max 3000 [get_ports core_rst_n]
set_input_delay {*}$scan_outside -min 0    [get_ports core_rst_n]
# The bypass leaves the synchronizer's stages unread in this mode, and they
# are in no chain, so their removal check from core_rst_n is false.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.stage*_reg}]
