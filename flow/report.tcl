# ============================================================================
# report.tcl : stage report of cells, utilization and timing
# ============================================================================

proc cell_counts {} {
  set counts [dict create total 0 flops 0 scan_flops 0 clock_gates 0 buffers 0 taps 0 L 0 R 0 SL 0 macros 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      dict incr counts taps
      continue
    }
    if {[$master isBlock]} {
      dict incr counts macros
      continue
    }
    dict incr counts total
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[string match SDF* $name]} {
      dict incr counts scan_flops
    }
    if {[string match ICG* $name]} {
      dict incr counts clock_gates
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
      dict incr counts buffers
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Worst slack and total negative slack of one path group at one corner.
proc group_slack {group delay corner} {
  set worst ""
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner -group_path_count 1] {
    set worst [get_property $path slack]
  }
  set total 0.0
  foreach path [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $corner \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  if {$worst eq ""} {
    return {- -}
  }
  return [list [format %.1f $worst] [format %.1f $total]]
}

proc report_stage {name} {
  global build_dir
  set report [open $build_dir/$name.rpt w]

  # Cells and utilization
  set counts [cell_counts]
  set total  [dict get $counts total]
  puts $report "Cells"
  foreach key {total flops scan_flops clock_gates buffers taps macros} {
    puts $report [format "  %-12s %8d" $key [dict get $counts $key]]
  }
  foreach flavour {L R SL} {
    set count [dict get $counts $flavour]
    puts $report [format "  %-12s %8d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / max($total, 1)}]]
  }
  puts $report ""
  puts $report [string trim [utl::teeStringBegin; report_design_area; utl::teeStringEnd]]
  puts $report ""

  # Slack by path group
  puts $report [format "%-14s %12s %14s %12s %14s %12s" Group Setup_WNS_ss Setup_TNS_ss Hold_WNS_ff Hold_TNS_ff Hold_WNS_ss]
  foreach group [lsort [sta::path_group_names]] {
    lassign [group_slack $group max ss] setup_worst setup_total
    lassign [group_slack $group min ff] hold_worst hold_total
    lassign [group_slack $group min ss] hold_worst_ss hold_total_ss
    puts $report [format "%-14s %12s %14s %12s %14s %12s" [string map {" " _} $group] \
      $setup_worst $setup_total $hold_worst $hold_total $hold_worst_ss]
  }
  puts $report ""

  # Electrical
  puts $report "Slew violations        [sta::max_slew_violation_count]"
  puts $report "Capacitance violations [sta::max_capacitance_violation_count]"
  puts $report ""
  close $report

  # Worst paths
  file delete $build_dir/$name.paths.rpt
  foreach group [lsort [sta::path_group_names]] {
    report_checks -path_group [list $group] -path_delay max -scenes ss -fields {fanout slew cap} \
      -digits 1 >> $build_dir/$name.paths.rpt
    report_checks -path_group [list $group] -path_delay min -scenes ff -fields {fanout slew cap} \
      -digits 1 >> $build_dir/$name.paths.rpt
  }

  set handle [open $build_dir/$name.rpt]
  puts [read $handle]
  close $handle
}
