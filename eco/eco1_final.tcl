# ============================================================================
# eco1_final.tcl : fill, extraction and hand-off files of the ECO
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

set ::clock_tree_built 1
open_stage $::env(ECO_IN).odb
set_propagated_clock [all_clocks]

# ============================================================================
# Fill
# ============================================================================

# Released fill keeps its names and places. New fill closes only the gaps
# that the patch left beside its cells.
set before [llength [[ord::get_db_block] getInsts]]
filler_placement $fill_cells
check_placement -verbose
check_antennas -report_file $build_dir/7_final_antennas.rpt
utl::info FLW 221 "ECO: [expr {[llength [[ord::get_db_block] getInsts]] - $before}] fill cells placed in the gaps."
global_connect

# ============================================================================
# Net names
# ============================================================================

# As in the release's final stage, a net that shares its name with an
# instance takes a suffix.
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
utl::info FLW 222 "ECO: $renamed nets renamed apart from instances of the same name."

# ============================================================================
# Hand-off files
# ============================================================================

write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog $build_dir/7_final.v -remove_cells $fill_cells

# ============================================================================
# Extraction at every corner
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/7_final.spef
}

# ============================================================================
# Reports
# ============================================================================

source $flow_dir/report.tcl
report_stage 7_final
report_clock_skew -setup > $build_dir/7_final.skew.rpt
report_clock_skew -hold >> $build_dir/7_final.skew.rpt

set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] {get_property $pin arrival_max_rise}]
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set handle [open $build_dir/7_final.latency w]
puts $handle [format "ss %.1f ss_min %.1f ss_max %.1f" [expr {$total / [llength $arrivals]}] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $handle
