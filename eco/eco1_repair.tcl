# ============================================================================
# eco1_repair.tcl : setup and hold repair on the patch's cells
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

set eco_in    $::env(ECO_IN)
set eco_stage $::env(ECO_STAGE)

set ::clock_tree_built 1
open_stage $eco_in.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_stage}_before.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/${eco_stage}_before.spef
}
source $flow_dir/report.tcl
report_stage ${eco_stage}_before

# ============================================================================
# Cells that repair may change
# ============================================================================

# The new cells, and the released cells that drive their inputs, whose
# loads grew. Every other cell and net is left as it is.
set handle [open $build_dir/7_1_edit.cells]
set new_names [split [string trim [read $handle]] "\n"]
close $handle
set handle [open $build_dir/7_1_edit.nets]
set touched_names [split [string trim [read $handle]] "\n"]
close $handle

set free [dict create]
foreach name $new_names {
  dict set free $name 1
}
set free_nets [dict create]
foreach name $touched_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  dict set free_nets $name 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set free [[$iterm getInst] getName] 1
    }
  }
}

# Worst slack at the new cells' outputs, over both corners
proc patch_slack {property} {
  global new_names
  set worst ""
  foreach name $new_names {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set slack [get_property $pin $property]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}
set setup_before [patch_slack slack_max]
set hold_before  [patch_slack slack_min]
utl::info FLW 231 [format "ECO repair: worst slack through the new cells %.1f ps setup, %.1f ps hold." \
  $setup_before $hold_before]

# ============================================================================
# Repair
# ============================================================================

# Repair runs only when a path through the new cells misses its setup
# target or the flow's hold margin, and then only on the cells above.
set resized {}
set added 0
if {$setup_before < 0 || $hold_before < $hold_margin} {
  set held_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $free [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  utl::info FLW 232 "ECO repair: [dict size $free] cells may change, [llength $held_cells] held."
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set count_before [llength [$block getInsts]]
  repair_timing -setup -hold -hold_margin $hold_margin -skip_pin_swap -skip_gate_cloning
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  set added [expr {[llength [$block getInsts]] - $count_before}]
  foreach inst $held_cells {
    $inst setDoNotTouch 0
  }
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}
utl::info FLW 233 "ECO repair: $added cells added, [llength $resized] resized."

# A resized or added cell would need legalizing and its nets routing as in
# the edit and route stages, which this stage does not do, so it stops.
if {$added > 0 || [llength $resized] > 0} {
  utl::error FLW 234 "ECO repair: the repair changed cells: [lrange $resized 0 9]"
}
report_stage $eco_stage
write_db $build_dir/$eco_stage.odb
