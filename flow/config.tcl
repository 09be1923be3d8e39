# ============================================================================
# config.tcl : OpenROAD settings shared by every stage
# ============================================================================

set flow_dir  [file dirname [file normalize [info script]]]
set root_dir  [file dirname $flow_dir]
set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source $flow_dir/platform.tcl

set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Levels
# ============================================================================

set partition_dir [file dirname $build_dir]/bf_partition

# The partition routes to M6 and keeps its supply there. The top routes to
# M7 and leaves M8 and M9 to its power mesh. The top's few cells spread
# over narrow channels between macros, where the timing-driven placer
# diverged at 0.72, so it is placed at a lower density. Repair buffers
# can land over a partition, up to 46 um from the nearest row, so the top's
# legalizer may move cells further.
if {$level eq "bf_partition"} {
  set min_layer        M2
  set min_clock_layer  M4
  set max_layer        M6
  set pin_layer        M5
  set sdc_file         $root_dir/constraints/bf_partition.sdc
  set scan_chains      {core_clk {0 1 2} dfe_clk {3}}
  set place_density    0.72
  set max_displacement {500 100}
} else {
  set min_layer        M2
  set min_clock_layer  M4
  set max_layer        M7
  set pin_layer        M5
  set sdc_file         $root_dir/constraints/bf_top.sdc
  set scan_chains      {core_clk {0 1}}
  set place_density    0.50
  set max_displacement {1500 400}
}

# The partition is sized for 62% utilization at the floorplan. Both
# outlines are frozen with the RTL (width and height in um).
set target_utilization 0.62
set partition_outline  {81.648 104.760}
set top_outline        {355.104 170.640}

# ============================================================================
# Clock trees and hold
# ============================================================================

# LVT buffers keep the insertion delay short. Hold is repaired with a
# margin because the flat timing of the whole block reads hold inside a
# partition a few picoseconds worse than the partition alone.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_match_buffer BUFx2_ASAP7_75t_R
set clock_sram_buffer  BUFx8_ASAP7_75t_L
set clock_trim_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set delay_tolerance    6.0
set clock_mux_cell     AO21x2_ASAP7_75t_L
set leaf_tolerance     30.0
set trunk_repeater_distance 40
set hold_margin       6
# Top only: SRAM clock lead over its input registers and the leaf trim
# (ps), and the row of the repeated branches above their pins (um)
set sram_clock_lead     40.0
set leaf_trim_tolerance 12.0
set branch_offset       6.0
set scan_pin_gate_cell  AND2x4_ASAP7_75t_L

# ============================================================================
# Routing
# ============================================================================

# Global routing leaves part of each layer's tracks to the detailed router.
# In the partition, M2 and M3 also carry the cells' pin access. With 25% and
# 15% kept there, run r33's detailed route did not converge while M4 to M6
# stayed under a third used, so the partition keeps more of those two.
if {$level eq "bf_partition"} {
  set layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.15 M6 0.25}
} else {
  set layer_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.25}
}
# The partition's global route runs to no overflow. The top's overflow lies
# in a few hot spots where the broadcast leaves the band's middle (usage
# 13% over the core): routed to convergence, its nets went round the
# partitions and read 2.7 ns of setup, against 0.15 ns after five
# iterations (run r12). So the top stops after five iterations and leaves
# the hot spots to the detailed router.
if {$level eq "bf_top"} {
  set grt_args             {-congestion_iterations 5 -allow_congestion}
  set grt_incremental_args {-congestion_iterations 5 -allow_congestion}
} else {
  set grt_args             {-congestion_iterations 50}
  set grt_incremental_args {}
}
# Each threshold flavour has its own implant, so every row gap is filled
# with the flavour of its neighbours.
set fill_cells {}
foreach flavour $vt_flavours {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# ============================================================================
# Corners
# ============================================================================

# Setup is repaired at SS and hold is judged at FF and SS. The partition
# has a view of each corner. The SRAM has a typical view only, which is read
# into every corner.
set flow_corners {ss ff}

proc macro_libs {corner} {
  global level sram_lib partition_dir
  if {$level ne "bf_top"} {
    return {}
  }
  return [list $sram_lib $partition_dir/views/bf_partition_$corner.lib]
}

proc read_corner_libs {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [corner_libs $corner] [macro_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# ============================================================================
# Constraints
# ============================================================================

# An SDC command that names nothing stops the flow, since it would leave a
# path without its intended constraint.
rename ::sta::sta_warn ::sta::sta_warn_always
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    utl::error FLW 1 "SDC names nothing: $message"
  }
  ::sta::sta_warn_always $id $message
}

proc read_constraints {} {
  global sdc_file platform_dir
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl

  # Clock nets are estimated on M5, whose resistance is well below the
  # platform's default clock wire.
  set_wire_rc -clock -layer M5
}

# ============================================================================
# Crossings
# ============================================================================

set asynchronous_inputs {core_rst_n dfe_rst_n*}

# Each register's instance name and the clocks that reach it.
proc register_clock_map {} {
  set map [dict create]
  foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
      dict lappend map [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
    }
  }
  return $map
}

# A flop captures a crossing, as a synchronizer's first stage does, when
# its D is reached from a register of another clock or from an
# asynchronous input.
proc captures_crossing {inst clock map} {
  global asynchronous_inputs
  set d_pin [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $d_pin -startpoints_only -flat] {
    foreach pattern $asynchronous_inputs {
      if {[string match $pattern [get_full_name $start]]} {
        return 1
      }
    }
  }
  foreach start [get_fanin -to $d_pin -startpoints_only -only_cells -flat] {
    set start_inst [sta::sta_to_db_inst $start]
    if {$start_inst eq "NULL"} {
      continue
    }
    set name [$start_inst getName]
    if {[dict exists $map $name] && $clock ni [dict get $map $name]} {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Design
# ============================================================================

proc open_stage {database} {
  global flow_corners build_dir dont_use_cells
  read_corner_libs $flow_corners
  read_db $build_dir/$database
  read_constraints
  set_dont_use $dont_use_cells
}

# A chain of repeaters from a point to a load pin, running down to a row
# offset above the pin, then along it, one repeater at least every trunk
# repeater distance. Returns the number of repeaters.
proc repeater_branch {load_pin from_x from_y cell offset prefix} {
  global trunk_repeater_distance
  lassign [[sta::sta_to_db_pin [get_pins $load_pin]] getAvgXY] ok x y
  set to_x   [ord::dbu_to_microns $x]
  set to_y   [ord::dbu_to_microns $y]
  set turn_y [expr {$to_y + $offset}]
  set points {}
  set steps [expr {int(abs($from_y - $turn_y) / $trunk_repeater_distance)}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list $from_x [expr {$from_y - $step * ($from_y - $turn_y) / ($steps + 1.0)}]]
  }
  lappend points [list $from_x $turn_y]
  set steps [expr {int(abs($from_x - $to_x) / $trunk_repeater_distance)}]
  for {set step 1} {$step <= $steps} {incr step} {
    lappend points [list [expr {$from_x - $step * ($from_x - $to_x) / ($steps + 1.0)}] $turn_y]
  }
  set index 0
  foreach point $points {
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $cell -location $point \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    incr index
  }
  return $index
}

# Cells added by a stage, such as buffers, get their supply pins joined
# before the database is written.
proc save_stage {database} {
  global build_dir

  # global_connect passes over dont_touch cells, such as the port buffers,
  # so their mark is lifted while it runs.
  set kept {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend kept $inst
      $inst setDoNotTouch 0
    }
  }
  global_connect
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  write_db $build_dir/$database
}

# ============================================================================
# Cell ECOs on the routed database
# ============================================================================

# Fill comes out and global routing starts over the routed nets before
# cells are added.
proc eco_route_start {} {
  global min_layer max_layer min_clock_layer layer_adjustments
  remove_fillers
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  dict for {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Only the new cells move: every other cell is locked while they are
# legalized. The touched nets lose their wires and are routed again.
proc eco_route_finish {new_cells nets drc_report} {
  global max_displacement grt_incremental_args fill_cells min_layer max_layer min_clock_layer
  set block [ord::get_db_block]
  global_connect
  set new_names [dict create]
  foreach inst $new_cells {
    dict set new_names [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental {*}$grt_incremental_args
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  detailed_route -output_drc $drc_report -or_seed 1 -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  check_placement -verbose
}

# ============================================================================
# Messages
# ============================================================================

# Timing groups on output pins of a few platform cells
suppress_message STA 1212

# The FF RVT view of the simple cells splits some arcs that the other
# corners keep whole. The timer matches them per corner, so the notice is
# dropped.
suppress_message STA 1111

# The SRAM's one view is read into each corner, and the timer notes each
# second reading of the same library.
suppress_message STA 1140

# The platform bars every cell with xp in its name, the hold cells HB1xp67
# to HB4xp67 among them. At the top, hold repair may use them: each gives
# the delay of several buffers in one cell.
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
proc hold_cells_free {} {
  global level hold_cells
  if {$level eq "bf_top"} {
    unset_dont_use $hold_cells
  }
}
proc hold_cells_barred {} {
  global level hold_cells
  if {$level eq "bf_top"} {
    set_dont_use $hold_cells
  }
}

# ============================================================================
# Slew repair at the top
# ============================================================================

# The broadcast and the scan links at the top run over long wires, whose
# extracted load came out about a third above the global-route estimate
# (run r13). Repair before routing therefore aims 30% under the limit at
# the top, against 10% in the partition.
set top_slew_margin 30
