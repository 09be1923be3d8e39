# ============================================================================
# eco1_route.tcl : routing of the touched nets, every other net held
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

# The design comes from the hold DEF, in which every net that the patch did
# not touch is special wiring. The router treats those wires as fixed
# shapes, as it treats the power grid, and routes the touched nets alone.
# Run on the edited database itself, the detailed router reworked the wires
# of 14,603 of the 28,426 nets around the patch's 94 cells (run r32, on r31's
# partition).
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/7_2_hold.def

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment
foreach layer $vertical_layers {
  set_global_routing_layer_adjustment $layer $vertical_adjustment
}
global_route {*}$grt_args

detailed_route -output_drc $build_dir/7_2_route_drc.rpt -or_seed 1 -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
write_def $build_dir/7_2_routed.def
