# ============================================================================
# bf_top_shift.sdc : top constraints in scan shift mode
# ============================================================================

set constraints_dir [file dirname [info script]]

# ============================================================================
# scan_clk, 100 MHz
# ============================================================================

# scan_clk port, the tester's shift clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 120 [get_clocks scan_clk]
set_clock_uncertainty -hold  10  [get_clocks scan_clk]

# The partitions' views are written in functional mode and clock their
# front-end registers from the dfe_clk pin. In this mode each partition's
# mux passes its scan_clk pin instead, so each dfe_clk port, which reaches
# nothing else, carries a copy of scan_clk that is delayed below to its
# arrival at that pin.
foreach group {0 1 2 3} {
  # scan_clk as partition g's front-end registers see it
  create_clock -name scan_clk_fe$group -period 10000 [get_ports dfe_clk$group]
  set_clock_uncertainty -setup 120 [get_clocks scan_clk_fe$group]
  set_clock_uncertainty -hold  10  [get_clocks scan_clk_fe$group]
}

# ============================================================================
# Mode
# ============================================================================

# Shift mode: the clock muxes pass scan_clk and the reset synchronizers pass their inputs
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: scan enable high, so every flop shifts and every gate is open
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/bf_top_base.sdc
source $constraints_dir/bf_top_scan.sdc

# ============================================================================
# Front-end registers
# ============================================================================

# The source latency of scan_clk_fe<g> is the arrival of scan_clk at
# u_part<g>/scan_clk, less the port's own delay to u_part<g>/dfe_clk, for
# each edge, early and late. Before the tree, and in the flat netlist,
# where the ports reach no register, none is set.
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
# Functional ports
# ============================================================================

# While the chains shift, the functional ports are driven and strobed on
# scan_clk like the scan ports, with the same budget.
set functional_inputs  [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set functional_outputs [get_ports {s_axis_tready stat_* fe*_data[*] fe*_valid}]
set_input_delay  {*}$scan_outside -max 2500 $functional_inputs
set_input_delay  {*}$scan_outside -min 0    $functional_inputs
set_output_delay {*}$scan_outside -max 2500 $functional_outputs
set_output_delay {*}$scan_outside -min 0    $functional_outputs

# ============================================================================
# Reset
# ============================================================================

# The tester drives core_rst_n like the other inputs. Through the bypass it
# reaches the flops' synchronous reset logic, which scan_en cuts off from
# their D pins while the chains shift, and s_axis_tready.
set_input_delay {*}$scan_outside -max 2500 [get_ports core_rst_n]
set_input_delay {*}$scan_outside -min 0    [get_ports core_rst_n]
# The bypass leaves the synchronizer's stages unread in this mode, and they
# are in no chain, so their removal check from core_rst_n is false.
set_false_path -hold -from [get_ports core_rst_n] -to [get_cells {u_core_reset_sync.stage*_reg}]
