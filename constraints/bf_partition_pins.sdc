# ============================================================================
# bf_partition_pins.sdc : the top's window between the scan clock pins
# ============================================================================

# The top drives scan_clk into the core_clk and scan_clk pins from one
# trunk net, and the scan_clk pin's arrival lies within 25 ps of the
# core_clk pin's either way, OCV on the top's unshared part included
# (plan, section 5.2). Hold between the two sides keeps that window.
set scan_pin_window 25
set_clock_uncertainty -hold [expr {10 + $scan_pin_window}] -from [get_clocks scan_clk] -to [get_clocks scan_clk_fe]
set_clock_uncertainty -hold [expr {10 + $scan_pin_window}] -from [get_clocks scan_clk_fe] -to [get_clocks scan_clk]
