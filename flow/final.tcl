# ============================================================================
# final.tcl : hand-off files, extraction and final timing
# ============================================================================

source [file dirname [info script]]/config.tcl

set ::clock_tree_built 1
open_stage 5_4_eco.odb
set_propagated_clock [all_clocks]

# ============================================================================
# Net names
# ============================================================================

# A Verilog netlist holds nets and instances in one namespace, and
# insert_buffer can give a buffer and its output net the same name (the
# reset branches' reset_part0_02198 stopped sign-off's netlist reader).
# Such a net takes a suffix.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set index 0
    while {[$block findNet ${name}_net$index] ne "NULL" || [$block findInst ${name}_net$index] ne "NULL"} {
      incr index
    }
    $net rename ${name}_net$index
    incr renamed
  }
}
utl::info FLW 65 "$renamed nets renamed apart from instances of the same name."

# ============================================================================
# Hand-off files
# ============================================================================

# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v -remove_cells $fill_cells

# ============================================================================
# Extraction
# ============================================================================

# ASAP7 has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/6_final.spef
}

# ============================================================================
# Reports
# ============================================================================

source $flow_dir/report.tcl
report_stage 6_final
report_clock_skew -setup > $build_dir/6_final.skew.rpt
report_clock_skew -hold >> $build_dir/6_final.skew.rpt

# The partition's register clock latency at SS, mean and range, which the
# top's tree adds to its partition pins
if {$level eq "bf_partition"} {
  set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  set handle [open $build_dir/6_final.latency w]
  puts $handle [format "ss %.1f ss_min %.1f ss_max %.1f" [expr {$total / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $handle
}
