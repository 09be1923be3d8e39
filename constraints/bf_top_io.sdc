# ============================================================================
# bf_top_io.sdc : functional port budgets
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Layer stream (core_clk)
# ============================================================================

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 380 [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -min 0   [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_output_delay {*}$outside -max 380 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0   [get_ports s_axis_tready]

# ============================================================================
# Status (core_clk)
# ============================================================================

set_output_delay {*}$outside -max 380 [get_ports {stat_*}]
set_output_delay {*}$outside -min 0   [get_ports {stat_*}]

# ============================================================================
# Front-end groups (dfe_clk0 to dfe_clk3)
# ============================================================================

# Each dfe_clk enters beside its data, so the budget counts from its pin.
foreach group {0 1 2 3} {
  set_output_delay -clock dfe_clk$group -max 1800 [get_ports "fe${group}_data[*] fe${group}_valid"]
  set_output_delay -clock dfe_clk$group -min 0    [get_ports "fe${group}_data[*] fe${group}_valid"]
}
