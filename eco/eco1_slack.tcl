# ============================================================================
# eco1_slack.tcl : slack at the registers that the ECO changes
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

# Functional mode, as sign-off times it, with the database's extracted SPEF
set ::clock_tree_built 1
read_corner_libs $flow_corners
read_db $::env(DB)
read_sdc $root_dir/constraints/bf_partition_func.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
foreach corner $flow_corners {
  read_spef -corner $corner $::env(SPEF)
}

proc worst {pin delay corner} {
  set slack ""
  foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
  }
  return [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
}

set handle [open $::env(EDITS)]
set report [open $::env(REPORT) w]
puts $report [format "%-22s %12s %12s %12s" Register Setup_SS Hold_FF Hold_SS]
foreach line [split [read $handle] "\n"] {
  if {[lindex $line 0] ne "reconnect"} {
    continue
  }
  set pin [get_pins [lindex $line 1]/[lindex $line 2]]
  puts $report [format "%-22s %12s %12s %12s" [string map {\\ ""} [lindex $line 1]] \
    [worst $pin max ss] [worst $pin min ff] [worst $pin min ss]]
}
close $handle
close $report
