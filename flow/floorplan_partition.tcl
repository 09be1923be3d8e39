# ============================================================================
# floorplan_partition.tcl : partition outline, pins, regions and taps
# ============================================================================

source [file dirname [info script]]/config.tcl

# ============================================================================
# Netlist
# ============================================================================

read_corner_libs $flow_corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Cell area with scan flops
# ============================================================================

# The outline is sized for the netlist after every plain flop has become
# its scan twin, so that the utilization at the floorplan is the target.
proc master_area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master    [$inst getMaster]
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin      [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
  }
}

# ============================================================================
# Outline
# ============================================================================

# The outline was frozen with the RTL, sized then for 62% utilization at
# the floorplan. It stays fixed, so that a later netlist change moves the
# utilization rather than the outline.
set core_margin  1.08
set tap_distance 25

lassign $partition_outline die_w die_h
initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
  -site $site_name
set core_area [expr {($die_w - 2 * $core_margin) * ($die_h - 2 * $core_margin)}]
utl::info FLW 66 [format "Outline %.3f x %.3f um, logic with scan flops %.1f%% of the core before taps." \
  $die_w $die_h [expr {100 * ($cell_area + $scan_area) / $core_area}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# Each constant load gets its own tie cell, so that stitching a scan output
# later frees a tie cell rather than splitting a shared one.
repair_tie_fanout -separation 0 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]/[lindex $tie_hi 1]

# ============================================================================
# Pins
# ============================================================================

source $flow_dir/pins_partition.tcl
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$pin_exclusions

# ============================================================================
# Front-end logic
# ============================================================================

# The FIFO and the front-end registers get no region of their own. A band
# sized for the 32-entry FIFO left the rest of the core at 71% before any
# repair, and cells packed to 97% along the band's edge, where run r33's
# detailed route did not converge. Placed freely, they still gather at the
# south edge, drawn by the front-end pins.

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ============================================================================
# Scan flops
# ============================================================================

source $flow_dir/scan_swap.tcl

report_design_area
save_stage 2_1_floorplan.odb
