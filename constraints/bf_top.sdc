# ============================================================================
# bf_top.sdc : top constraints for synthesis and layout
# ============================================================================

# Both modes are timed together, with scan_mode and scan_en left free, so
# that placement and repair see the shift paths as well.
set constraints_dir [file dirname [info script]]

source $constraints_dir/bf_top_clocks.sdc

# ============================================================================
# scan_clk, 100 MHz
# ============================================================================

# scan_clk port, the tester's shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# The partitions' views clock their front-end registers from the dfe_clk
# pin, while in shift mode each partition's mux passes its scan_clk pin. Each
# dfe_clk port therefore also carries a copy of scan_clk, delayed below to
# its arrival at that pin.
foreach group {0 1 2 3} {
  # scan_clk as partition g's front-end registers see it in shift mode
  create_clock -name scan_clk_fe$group -period 10000 -add [get_ports dfe_clk$group]
  set_clock_uncertainty -setup 120 [get_clocks scan_clk_fe$group]
  set_clock_uncertainty -hold  10  [get_clocks scan_clk_fe$group]
}

# The functional clocks and the scan clocks meet only at clock muxes and on
# the dfe_clk ports, one mode at a time.
set_clock_groups -logically_exclusive -group {core_clk dfe_clk0 dfe_clk1 dfe_clk2 dfe_clk3} \
  -group {scan_clk scan_clk_fe0 scan_clk_fe1 scan_clk_fe2 scan_clk_fe3}

source $constraints_dir/bf_top_base.sdc
source $constraints_dir/bf_top_io.sdc
source $constraints_dir/bf_top_scan.sdc

# ============================================================================
# Core reset
# ============================================================================

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer. One core period bounds its skew to both stages, and here
# also the shift mode's paths through the bypass, which need far less.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n: the synchronizer absorbs any hold window
set_false_path -hold -from [get_ports core_rst_n]

# ============================================================================
# Front-end registers in shift mode
# ============================================================================

# The source latency of scan_clk_fe<g> is the arrival of scan_clk at
# u_part<g>/scan_clk, less the port's own delay to u_part<g>/dfe_clk, for
# each edge, early and late. Before the tree none is set.
source $constraints_dir/../scripts/clock_pin_arrival.tcl
foreach group {0 1 2 3} {
  foreach edge {rise fall} {
    foreach side {min max} timing {-early -late} {
      set scan_arrival [clock_pin_arrival scan_clk u_part$group/scan_clk $edge $side]
      set port_arrival [clock_pin_arrival scan_clk_fe$group u_part$group/dfe_clk $edge $side]
      if {$scan_arrival ne "" && $port_arrival ne ""} {
        set latency [expr {$scan_arrival - $port_arrival}]
        set_clock_latency -source -$edge $timing $latency [get_clocks scan_clk_fe$group]
      }
    }
  }
}

# ============================================================================
# Test controls
# ============================================================================

# scan_en and scan_mode change between shift and capture under the tester's
# scan_clk timing, like the scan inputs, counted from the mean arrival of
# scan_clk at the registers once the tree is built.
set test_outside [at_mean_arrival scan_clk]
set_input_delay {*}$test_outside -max 2500 [get_ports {scan_en scan_mode}]
set_input_delay {*}$test_outside -min 0    [get_ports {scan_en scan_mode}]

# scan_mode selects the clock muxes, which the timer checks as clock gates.
# It is static within each mode, so those gates have no hold check.
set_false_path -hold -from [get_ports scan_mode]

# ============================================================================
# Port budgets of the other mode
# ============================================================================

# Sign-off times the scan ports against core_clk in functional mode, and the
# stream, status and front-end ports against scan_clk in shift mode. Both
# are added here, so that repair sees their hold paths too.

# Chain 3 of each partition holds its dfe_clk registers, so that chain's
# scan ports are timed against its group's dfe_clk pin, and the others
# against core_clk.
set dfe_chains {5 9 13 17}
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 18} {incr chain} {
  if {$chain ni $dfe_chains} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 380 -add_delay [get_ports $core_scan_in]
set_input_delay  {*}$outside -min 0   -add_delay [get_ports $core_scan_in]
set_output_delay {*}$outside -max 380 -add_delay [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0   -add_delay [get_ports $core_scan_out]

foreach group {0 1 2 3} {
  set chain [lindex $dfe_chains $group]
  set_input_delay  -clock dfe_clk$group -max 380 -add_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay  -clock dfe_clk$group -min 0   -add_delay [get_ports "scan_in\[$chain\]"]
  set_output_delay -clock dfe_clk$group -max 380 -add_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay -clock dfe_clk$group -min 0   -add_delay [get_ports "scan_out\[$chain\]"]
}

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$test_outside -max 2500 -add_delay $stream_inputs
set_input_delay  {*}$test_outside -min 0    -add_delay $stream_inputs
# s_axis_tready keeps its functional budget here, because the bound on
# core_rst_n above also reaches it through the reset bypass.
set_output_delay {*}$test_outside -max 380  -add_delay [get_ports s_axis_tready]
set_output_delay {*}$test_outside -min 0    -add_delay [get_ports s_axis_tready]
set_output_delay {*}$test_outside -max 2500 -add_delay [get_ports {stat_*}]
set_output_delay {*}$test_outside -min 0    -add_delay [get_ports {stat_*}]

# The front-end outputs launch on scan_clk_fe0 to scan_clk_fe3 and are
# strobed on scan_clk like the other shift ports.
set front_end_outputs [get_ports {fe*_data[*] fe*_valid}]
set_output_delay {*}$test_outside -max 2500 -add_delay $front_end_outputs
set_output_delay {*}$test_outside -min 0    -add_delay $front_end_outputs
