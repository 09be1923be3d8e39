# ============================================================================
# global_route.tcl : global routing and repair on routed estimates
# ============================================================================

source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
open_stage 4_cts.odb
set_propagated_clock [all_clocks]

# ============================================================================
# Global routing
# ============================================================================

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
dict for {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route {*}$grt_args -congestion_report_file $build_dir/5_1_congestion.rpt \
  -verbose

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

estimate_parasitics -global_routing
set slew_margin 10
if {$level eq "bf_top"} {
  set slew_margin $top_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental {*}$grt_incremental_args -congestion_report_file $build_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
# Setup repair moves and resizes cells after the slew repair, so the
# top's slews are repaired again before the hold cells go in.
if {$level eq "bf_top"} {
  repair_design -slew_margin $slew_margin -cap_margin 10
}
hold_cells_free
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  utl::warn FLW 23 "Hold repair stopped: $message"
}
hold_cells_barred
global_route -start_incremental
detailed_placement -max_displacement $max_displacement
global_route -end_incremental {*}$grt_incremental_args -congestion_report_file $build_dir/5_1_congestion_timing.rpt

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -global_routing
source $flow_dir/report.tcl
report_stage 5_1_grt
check_antennas -report_file $build_dir/5_1_antennas.rpt

write_guides $build_dir/5_1_route.guide
save_stage 5_1_grt.odb
