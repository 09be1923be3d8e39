# ============================================================================
# check_view_sdc.tcl : a written constraint view read back and timed
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set level    $::env(LEVEL)
set mode     $::env(MODE)
set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
set sdc_file $view_dir/${level}_${mode}_$corner.sdc
set tag      ${mode}_$corner

# ============================================================================
# Level of one corner, as the SoC reads it
# ============================================================================

# The top is read with its partitions and SRAMs as macros, each through its
# view of the same corner.
set libs [corner_libs $corner]
if {$level eq "bf_top"} {
  lappend libs $sram_lib $::env(PART_VIEW_DIR)/bf_partition_$corner.lib
}
set netlist $view_dir/$level.v
set spef    $view_dir/${level}_$corner.spef
require_files [concat $libs [list $netlist $spef $sdc_file]]

foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# ============================================================================
# Constraints
# ============================================================================

# A command that names nothing stops the session, so every object that the
# written file names must exist in the netlist.
stop_on_unmatched
if {[catch {read_sdc $sdc_file} message]} {
  verdict sdc_$tag 0 "[file tail $sdc_file]: $message"
  finish
}
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
verdict sdc_$tag [expr {[llength $clocks] > 0}] "[file tail $sdc_file] read, clocks [join $clocks {, }]"

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1,
# so in shift mode SE is held at 0 on every gate, with ENA free.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
  if {[llength $gates]} {
    set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  }
}

# ============================================================================
# Slack
# ============================================================================

# The slack is reported for comparison with sign-off and is not judged.
set lines [list "Slack of $level in $mode mode at $corner, with the macros' views"]
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set count [sta::endpoint_violation_count $delay]
  lappend lines [format "%-6s WNS %8s ps, %d violating endpoints" $check [ps $worst] $count]
}
finish [join $lines "\n"]
