# ============================================================================
# repair.tcl : electrical and setup repair after global placement
# ============================================================================

source [file dirname [info script]]/config.tcl

open_stage 3_1_place_gp.odb
estimate_parasitics -placement

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

set slew_margin 10
if {$level eq "bf_top"} {
  set slew_margin $top_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin 10

# ============================================================================
# Setup at SS
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

save_stage 3_2_place_repair.odb
