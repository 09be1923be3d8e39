# ============================================================================
# flat_timing.tcl : both levels timed as one netlist
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set mode   $::env(MODE)
set corner $::env(CORNER)
set tag    ${mode}_$corner

# ============================================================================
# Design and parasitics of one corner
# ============================================================================

# One corner a session, as sign-off times them, which also keeps the
# memory to one set of parasitics.
read_flat [list $corner]

# ============================================================================
# Constraints of one mode
# ============================================================================

stop_on_unmatched
set ::clock_tree_built 1

# The top's port budgets count from the mean clock arrival at the top's own
# registers, where its sign-off sees each partition as a macro. Here the
# partitions' registers would join that mean and move the reference of
# every port, so their clock inputs are cut while the constraints are read.
set partition_clock_pins {}
foreach group {0 1 2 3} {
  foreach port {core_clk dfe_clk scan_clk} {
    foreach pin [get_pins -of_objects [get_nets u_part$group/$port]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend partition_clock_pins $pin
      }
    }
  }
}
set_disable_timing $partition_clock_pins

# Each partition's scan_clk pin is driven by a gate that scan_mode holds
# low in functional mode. The timer's clock network, which is built while
# the constraints take the mean clock arrival, does not follow that
# constant, and listed core_clk beside dfe_clk<g> on all 416 front-end
# registers (run r29). The gates are disabled in functional mode before
# the constraints are read.
if {$mode eq "func"} {
  set scan_pin_gates {}
  foreach group {0 1 2 3} {
    foreach pin [get_pins -of_objects [get_nets u_scan_clk_mux_part$group.clk_out]] {
      if {[get_property $pin direction] eq "output"} {
        lappend scan_pin_gates [get_cells -of_objects $pin]
      }
    }
  }
  if {[llength $scan_pin_gates] != 4} {
    verdict scan_pin_gates_$tag 0 "found [llength $scan_pin_gates] of the four scan_clk pin gates"
    finish
  }
  set_disable_timing $scan_pin_gates
}

# The partitions' crossings are bounded inside the partition's own
# constraints, which the top's do not hold, so the flat design adds them.
read_sdc $root_dir/constraints/bf_top_$mode.sdc
if {$mode eq "func"} {
  read_sdc $root_dir/constraints/bf_flat_crossings.sdc
}
unset_disable_timing $partition_clock_pins

# Every port budget counts from a register of the top
set references {}
set inside     {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  lappend references "$clock at $pin"
  if {[string match "u_part*/*" $pin]} {
    lappend inside "$clock at $pin"
  }
}
if {![llength $references]} {
  verdict references_$tag 0 "no port budget counts from a register"
} elseif {[llength $inside]} {
  verdict references_$tag 0 "port budgets count from partition registers: [join $inside {, }]"
} else {
  verdict references_$tag 1 "port budgets count from [join $references {, }]"
}

# OpenSTA passes no clock edge through a gate whose SE is held at 1, which
# leaves every register behind a gate untimed in shift mode. SE is held at 0
# on the gates instead, with ENA free, so that the clock passes as through
# the open gate. ENA is a don't-care while SE is high, so its checks against
# CLK are dropped. The warning that SE differs from scan_en is expected.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
  set_disable_timing -from CLK -to ENA $gates
}
set_propagated_clock [all_clocks]

# ============================================================================
# Slack
# ============================================================================

proc worst_path {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    return "no constrained path"
  }
  set start [get_full_name [get_property $path startpoint]]
  set end   [get_full_name [get_property $path endpoint]]
  return "worst $end from $start"
}

# Worst and total slack
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack_cmd $delay]
  set total [sta::total_negative_slack_cmd $delay]
  set count [sta::endpoint_violation_count $delay]
  verdict ${check}_$tag [expr {$worst >= 0.0}] \
    "WNS [ps $worst] ps, TNS [ps $total] ps, $count violating endpoints, [worst_path $delay]"
}

# The ten worst paths of each group in full, and every violating endpoint
# with its slack, setup and hold apart.
set paths_file $::env(PATHS)
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $paths_file
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $paths_file

set stem [file rootname $paths_file]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format end -digits 1 > $stem.setup_ends
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 \
  -format end -digits 1 > $stem.hold_ends

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# check_setup lists each finding under a warning line that gives its count.
check_setup -verbose > $stem.check_setup
set handle [open $stem.check_setup]
set text [read $handle]
close $handle

set findings {}
set unconstrained {}
set no_input_delay {}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    set section $what
    lappend findings [list $count $what]
  } elseif {[regexp {^  (\S+)$} $line -> name] && $section ne ""} {
    if {[string match "unconstrained endpoint*" $section]} {
      lappend unconstrained $name
    } elseif {[string match "input port* missing set_input_delay" $section]} {
      lappend no_input_delay $name
    }
  } elseif {[string trim $line] ne ""} {
    verdict constrained_$tag 0 "unparsed check_setup line: $line"
    finish
  }
}
# The input ports without an input delay are named. They are the
# asynchronous resets and the clock port of the other mode, and the design
# plan (section 7) gives each one's reason. They do not fail the rule.
set summary {}
foreach finding $findings {
  lassign $finding count what
  if {[string match "input port* missing set_input_delay" $what]} {
    if {[llength $no_input_delay] != $count} {
      verdict constrained_$tag 0 "check_setup named [llength $no_input_delay] of the $count $what"
      finish
    }
    lappend summary "$count $what ([join $no_input_delay { }])"
  } else {
    lappend summary "$count $what"
  }
}
# check_setup also lists endpoints whose hold check is cut by a false path,
# as on the reset and crossing synchronizers. Those with a setup bound are
# counted apart, and only an endpoint without one fails.
set setup_only {}
set untimed    {}
foreach name $unconstrained {
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]] > 0} {
    lappend setup_only $name
  } else {
    lappend untimed $name
  }
}
set detail [expr {[llength $summary] ? [join $summary {, }] : "check_setup clean"}]
if {[llength $setup_only]} {
  append detail "; [llength $setup_only] with a setup bound and no hold check: [join [lrange $setup_only 0 3] {, }]"
}
if {[llength $untimed]} {
  append detail "; [llength $untimed] untimed: [join [lrange $untimed 0 3] {, }]"
}
verdict constrained_$tag [expr {[llength $untimed] == 0}] $detail

# ============================================================================
# Regional gate enables
# ============================================================================

# Each regional gate's enable comes straight from its register in the
# symbol timer and must reach the gate within one core period. A gate
# whose enable path cannot be found fails.
set sections ""
if {$mode eq "func"} {
  append sections "Regional gate enables (setup at ENA)\n"
  set gates {u_gate_part0 u_gate_part1 u_gate_part2 u_gate_part3 u_gate_sram0 u_gate_sram1 u_gate_sram2
             u_gate_sram3 u_gate_cfg}
  set worst_enable 1e9
  set missing {}
  foreach gate $gates {
    set pin [get_pins -quiet $gate.u_icg/ENA]
    if {$pin eq ""} {
      lappend missing $gate
      continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
      lappend missing $gate
      continue
    }
    # The path's slack is in the session's unit, ps
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set worst_enable [expr {min($worst_enable, $slack)}]
    append sections [format "  %-14s %8.1f ps  from %s\n" $gate $slack $start]
  }
  verdict gate_enables_$tag [expr {![llength $missing] && $worst_enable >= 0.0}] \
    [expr {[llength $missing] ? "no enable path to [join $missing {, }]" \
                              : [format "nine regional gates, worst enable slack %.1f ps" $worst_enable]}]
}

finish $sections
