# ============================================================================
# bf_partition_shift.sdc : partition constraints in scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
# scan_clk, 100 MHz
# ============================================================================

# In shift mode the top's clock mux drives scan_clk into the core_clk port,
# so the one clock enters on both ports.
create_clock -name scan_clk -period 10000 [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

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
