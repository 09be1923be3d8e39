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
  set max_layer        M6
  set pin_layer        M5
  set sdc_file         $root_dir/constraints/bf_partition.sdc
  set scan_chains      {core_clk {0 1 2} dfe_clk {3}}
  set place_density    0.72
  set max_displacement {500 100}
} else {
  set min_layer        M2
  set max_layer        M7
  set pin_layer        M5
  set sdc_file         $root_dir/constraints/bf_top.sdc
  set scan_chains      {core_clk {0 1}}
  set place_density    0.60
  set max_displacement {1500 400}
}

# The partition is sized for 62% utilization at the floorplan.
set target_utilization 0.62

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
# Design
# ============================================================================

proc open_stage {database} {
  global flow_corners build_dir dont_use_cells
  read_corner_libs $flow_corners
  read_db $build_dir/$database
  read_constraints
  set_dont_use $dont_use_cells
}

# Cells added by a stage, such as buffers, get their supply pins joined
# before the database is written.
proc save_stage {database} {
  global build_dir
  global_connect
  write_db $build_dir/$database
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
