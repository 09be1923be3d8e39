# ============================================================================
# detail_place.tcl : legalization, final setup repair and reports
# ============================================================================

source [file dirname [info script]]/config.tcl

open_stage 3_2_place_repair.odb

# ============================================================================
# Legalization
# ============================================================================

detailed_placement -max_displacement $max_displacement
optimize_mirroring
estimate_parasitics -placement

# Legalization can move repair buffers off a macro by tens of microns, so
# slew and capacitance are repaired once more.
repair_design -slew_margin 10 -cap_margin 10

# ============================================================================
# Setup after legalization
# ============================================================================

repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement

# ============================================================================
# Reports and views
# ============================================================================

source $flow_dir/report.tcl
report_stage 3_place

save_stage 3_place.odb
write_def $build_dir/3_place.def
