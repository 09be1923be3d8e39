# ============================================================================
# write_constraints.tcl : constraints of one mode and corner for the SoC
# ============================================================================

source [file dirname [info script]]/config.tcl

set mode     $::env(MODE)
set corner   $::env(CORNER)
set view_dir $build_dir/views

# ============================================================================
# Final layout of one corner
# ============================================================================

# The committed constraints are Tcl that measures the layout: port budgets
# count from the register nearest the mean clock arrival, and the top's
# shift mode takes each scan_clk_fe source latency from the tree. They are
# read on the final layout with that corner alone, as sign-off times it,
# and written out as the plain SDC that the timer holds.
foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
  read_liberty $lib
}
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift mode the registers behind gates, and the top's partition
# pins, would have falling arrivals only, and the measured budgets and
# latencies would lose their rising edge. SE is held at 0 on every gate
# while the constraints are read, which times the clock as through the
# open gate, and is released before they are written.
set gate_test_pins {}
if {$mode eq "shift"} {
  suppress_message STA 1521
  set gate_test_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] \
                        -filter "lib_pin_name == SE"]
  set_case_analysis 0 $gate_test_pins
}
read_sdc $root_dir/constraints/${level}_$mode.sdc
if {[llength $gate_test_pins]} {
  unset_case_analysis $gate_test_pins
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $view_dir/${level}_${mode}_$corner.sdc
