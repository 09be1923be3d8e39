# ============================================================================
# eco_apply.tcl : threshold swaps applied to the routed database
# ============================================================================

source [file dirname [info script]]/config.tcl

read_db $build_dir/5_3_ports.odb
set db     [ord::get_db]
set block  [ord::get_db_block]
set handle [open $build_dir/5_3_eco.swaps]
set count  0
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
  incr count
}
close $handle
utl::info FLW 22 "ECO: $count threshold swaps applied."

write_db $build_dir/5_3_eco.odb
