# ============================================================================
# cts_repair.tcl : port budgets after the tree, setup and hold repair
# ============================================================================

source [file dirname [info script]]/config.tcl

# The budgets count from the registers' mean clock arrival, which exists
# only now that the tree is built.
set ::clock_tree_built 1
open_stage 4_1_cts.odb

# ============================================================================
# Port budgets after the tree
# ============================================================================

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Setup and hold repair
# ============================================================================

set slew_margin 10
if {$level eq "bf_top"} {
  set slew_margin $top_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -repair_tns 100
# At the top, hold repair can run out of buffers where the tree leaves too
# much skew between branches. What it leaves is reported and repaired again
# after global routing, rather than stopping the flow.
hold_cells_free
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30} message]} {
  utl::warn FLW 23 "Hold repair stopped: $message"
}
hold_cells_barred
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================

source $flow_dir/report.tcl
report_stage 4_cts
report_clock_skew -setup > $build_dir/4_cts.skew.rpt
report_clock_skew -hold >> $build_dir/4_cts.skew.rpt

save_stage 4_cts.odb
