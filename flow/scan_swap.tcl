# ============================================================================
# scan_swap.tcl : replace each plain flop by its scan twin
# ============================================================================

# odb cannot swap masters whose pin lists differ, so each flop is rebuilt
# under its own name with the twin's master, the same nets and the same
# region. SE goes to scan_en at once. SI stays open until the chains are
# stitched after global placement.
set block        [ord::get_db_block]
set db           [ord::get_db]
set scan_en_net  [[$block findBTerm scan_en] getNet]
set swapped      0
set without_twin {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin eq ""} {
    lappend without_twin "[$inst getName] [$master getName]"
    continue
  }

  set name        [$inst getName]
  set group       [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

# ============================================================================
# Report
# ============================================================================

set report [open $build_dir/2_scan_swap.rpt w]
puts $report "Flops replaced by scan twins: $swapped"
puts $report "Flops without a scan twin, left out of the chains: [llength $without_twin]"
foreach line [lsort $without_twin] {
  puts $report "  $line"
}
close $report
utl::info FLW 2 "Scan swap: $swapped flops replaced, [llength $without_twin] without a twin."
