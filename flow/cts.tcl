# ============================================================================
# cts.tcl : clock trees and scan chains by clock leaf
# ============================================================================

source [file dirname [info script]]/config.tcl

open_stage 3_place.odb
estimate_parasitics -placement

# ============================================================================
# Clock trees
# ============================================================================

# The shift clocks share clock pins and ports with the functional clocks,
# which stops the tree builder. They are dropped here and come back with the
# constraints after the tree.
delete_clock [get_clocks -quiet {scan_clk scan_clk_fe*}]
repair_clock_inverters
if {$level eq "bf_top"} {
  source $flow_dir/clock_top.tcl
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none
  detailed_placement -max_displacement $max_displacement
}

# ============================================================================
# Scan chains by clock leaf
# ============================================================================

set scan_stage 4
source $flow_dir/scan_stitch.tcl

# The restitch edits the database behind the resizer's back, so repair
# runs in a session of its own.
save_stage 4_1_cts.odb
