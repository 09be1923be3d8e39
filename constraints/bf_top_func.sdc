# ============================================================================
# bf_top_func.sdc : top constraints in functional mode
# ============================================================================

set constraints_dir [file dirname [info script]]

source $constraints_dir/bf_top_clocks.sdc

# ============================================================================
# Mode
# ============================================================================

# Functional mode: the clock muxes pass core_clk and the dfe clocks
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan enable held low, every gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/bf_top_base.sdc
source $constraints_dir/bf_top_io.sdc

# ============================================================================
# Core reset
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. One core period bounds its skew to both stages.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Scan ports
# ============================================================================

# The scan ports carry no defined value in functional mode. Each is held to
# the clock of its chain with the budget of that clock's functional ports,
# so that every port stays timed. Chains 0 and 1 are the top's, and chains
# 2 + 4g to 5 + 4g those of partition g, the last on its front-end side.
foreach chain {0 1} {
  set_input_delay  {*}$outside -max 380 [get_ports "scan_in[$chain]"]
  set_input_delay  {*}$outside -min 0   [get_ports "scan_in[$chain]"]
  set_output_delay {*}$outside -max 380 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$outside -min 0   [get_ports "scan_out[$chain]"]
}
foreach group {0 1 2 3} {
  foreach side {0 1 2} {
    set chain [expr {2 + 4 * $group + $side}]
    set_input_delay  {*}$outside -max 380 [get_ports "scan_in[$chain]"]
    set_input_delay  {*}$outside -min 0   [get_ports "scan_in[$chain]"]
    set_output_delay {*}$outside -max 380 [get_ports "scan_out[$chain]"]
    set_output_delay {*}$outside -min 0   [get_ports "scan_out[$chain]"]
  }
  set chain [expr {5 + 4 * $group}]
  set_input_delay  -clock dfe_clk$group -max 1800 [get_ports "scan_in[$chain]"]
  set_input_delay  -clock dfe_clk$group -min 0    [get_ports "scan_in[$chain]"]
  set_output_delay -clock dfe_clk$group -max 1800 [get_ports "scan_out[$chain]"]
  set_output_delay -clock dfe_clk$group -min 0    [get_ports "scan_out[$chain]"]
}
