# ============================================================================
# bf_partition_scan.sdc : scan port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan chains (scan_clk)
# ============================================================================

# The chains run from the top's scan ports, whose budget is 2.5 ns, so the
# partition keeps 3.0 ns outside for them and the top's wiring.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay  {*}$scan_outside -max 3000 [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_outside -min 0    [get_ports {scan_in[*]}]
set_output_delay {*}$scan_outside -max 3000 [get_ports {scan_out[*]}]
set_output_delay {*}$scan_outside -min 0    [get_ports {scan_out[*]}]
