# ============================================================================
# check_clocks.tcl : clock insertion, skew and gate latencies
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set level   $::env(LEVEL)
set corners {ss ff tt}

# ============================================================================
# Design, parasitics and constraints
# ============================================================================

# The partition is read from its database in openroad, so that its wires
# can be estimated when no SPEF is given. The top is judged on the flat
# design, since its limits cover the partitions' flops too.
if {$level eq "bf_partition"} {
  source $root_dir/flow/config.tcl
  set database $::env(PART_DB)
  set spef     $::env(PART_SPEF)
  require_files [concat [list $database] [expr {$spef eq "" ? {} : [list $spef]}]]
  read_corner_libs $corners
  read_db $database
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
    foreach corner $corners {
      check_annotation parasitics_$corner -name $corner
    }
    check_annotation parasitics_timed
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  if {$spef eq ""} {
    estimate_parasitics -placement
    skipped parasitics "no SPEF given, wires estimated from placement"
  }
  set judged_clocks {core_clk dfe_clk}
} else {
  read_flat $corners
  stop_on_unmatched
  set ::clock_tree_built 1
  read_sdc $root_dir/constraints/bf_top.sdc
  # The figures are functional mode's. With scan_mode free, core_clk would
  # also reach the front-end registers through each partition's scan_clk
  # gate, which passes only in scan mode.
  set_case_analysis 0 [get_ports scan_mode]
  set_propagated_clock [all_clocks]
  set judged_clocks {core_clk dfe_clk0 dfe_clk1 dfe_clk2 dfe_clk3}
}

# Tree figures are nominal. The derates belong to the timing of paths and
# would stretch every latency by 5%.
unset_timing_derate
sta::worst_slack_cmd max

# ============================================================================
# Latency at a pin
# ============================================================================

# The edge at which a sink samples, from its setup check against the clock
# pin, kept for each library cell.
proc active_edge {pin} {
  global sampling_edges
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {[info exists sampling_edges($key)]} {
    return $sampling_edges($key)
  }
  set edge ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set timing_edge [$edges next]
    if {[$timing_edge role] eq "setup"} {
      set edge [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  set sampling_edges($key) $edge
  return $edge
}

# Latest arrival of each clock at the pin's given edge, less the time of the
# source edge, as {clock {corner seconds}}.
proc pin_latencies {pin edge} {
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator $edge max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) [\^v]max (\S+) ([\^v]) \(clock prop\)} [$path tag] -> corner clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]
    if {![dict exists $found $clock $corner] || $latency > [dict get $found $clock $corner]} {
      dict set found $clock $corner $latency
    }
  }
  $paths finish
  return $found
}

# ============================================================================
# Sinks
# ============================================================================

# Register clock pins and SRAM clock pins. Clock gates pass the clock on
# and are reported apart.
set sram_cell [file rootname [file tail $sram_lib]]
set sink_pins [all_registers -clock_pins]
set sink_names [lmap pin $sink_pins {get_full_name $pin}]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"] {
  set name [get_full_name $sram]/clk
  if {$name ni $sink_names} {
    lappend sink_pins [get_pins $name]
  }
}

# latency(clock,corner) holds {seconds pin} of every sink of the clock.
set summary   {}
set no_edge   {}
set unclocked {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set edge [active_edge $pin]
  if {$edge eq ""} {
    lappend no_edge $name
    continue
  }
  set found [pin_latencies $pin $edge]
  set functional 0
  dict for {clock by_corner} $found {
    if {$clock ni $judged_clocks} {
      continue
    }
    set functional 1
    dict for {corner seconds} $by_corner {
      lappend latency($clock,$corner) [list $seconds $name]
    }
  }
  if {!$functional} {
    lappend unclocked $name
  }
}

# Entries of one clock and corner whose pin lies under a prefix.
proc entries {clock corner {prefix ""}} {
  global latency
  if {![info exists latency($clock,$corner)]} {
    return {}
  }
  if {$prefix eq ""} {
    return $latency($clock,$corner)
  }
  set kept {}
  foreach entry $latency($clock,$corner) {
    if {[string match $prefix* [lindex $entry 1]]} {
      lappend kept $entry
    }
  }
  return $kept
}

# Sink counts
set counts {}
set empty  {}
foreach clock $judged_clocks {
  set count [llength [entries $clock [lindex $corners 0]]]
  lappend counts "$clock $count"
  if {$count == 0} {
    lappend empty $clock
  }
}
verdict sinks [expr {[llength $empty] == 0 && [llength $no_edge] == 0}] \
  "[join $counts {, }][expr {[llength $no_edge] ? "; no sampling edge at [join [lrange $no_edge 0 4] {, }]" : ""}]"

# A register that no functional clock reaches is left out of every figure
# below, so it fails here. Those that scan_clk alone reaches are counted too.
verdict clocked [expr {[llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "[llength $unclocked] sinks without a functional clock: [join [lrange $unclocked 0 4] {, }]" \
                               : "every sink reached by a functional clock"}]

# ============================================================================
# Figures
# ============================================================================

# {earliest latest} of a list of {seconds pin}, each as {seconds pin}.
proc spread {entries} {
  set sorted [lsort -real -index 0 $entries]
  return [list [lindex $sorted 0] [lindex $sorted end]]
}

# One rule over the three corners. kind is insertion or skew. The corner
# with the largest figure names its pins.
proc judge {rule clock limit_ps kind {prefix ""}} {
  global corners summary
  set figures {}
  set worst_figure -1e9
  set worst_detail ""
  set ok 1
  foreach corner $corners {
    set list [entries $clock $corner $prefix]
    if {[llength $list] == 0} {
      verdict $rule 0 "no sinks of $clock[expr {$prefix eq "" ? "" : " under $prefix"}] at $corner"
      return
    }
    lassign [spread $list] earliest latest
    set low  [expr {[lindex $earliest 0] * 1e12}]
    set high [expr {[lindex $latest 0] * 1e12}]
    set figure [expr {$kind eq "insertion" ? $high : $high - $low}]
    lappend figures [format "%s %.1f" $corner $figure]
    dict set summary [string trim "$clock $prefix"] $corner [list $low $high [llength $list] [lindex $earliest 1] [lindex $latest 1]]
    if {$figure > $limit_ps} {
      set ok 0
    }
    if {$figure > $worst_figure} {
      set worst_figure $figure
      if {$kind eq "insertion"} {
        set worst_detail [format "latest at %s %s %.1f" $corner [lindex $latest 1] $high]
      } else {
        set worst_detail [format "at %s earliest %s %.1f, latest %s %.1f" $corner \
                            [lindex $earliest 1] $low [lindex $latest 1] $high]
      }
    }
  }
  verdict $rule $ok "[join $figures {, }] ps, limit $limit_ps ps; $worst_detail"
}

# Limits of each level
if {$level eq "bf_partition"} {
  judge core_clk_skew     core_clk 80  skew
  judge dfe_clk_insertion dfe_clk  350 insertion
  judge dfe_clk_skew      dfe_clk  80  skew
} else {
  judge core_clk_insertion core_clk 600 insertion
  judge core_clk_skew      core_clk 100 skew
  foreach group {0 1 2 3} {
    judge part${group}_core_clk_skew core_clk 80 skew u_part$group/
  }
  foreach group {0 1 2 3} {
    judge dfe_clk${group}_insertion dfe_clk$group 350 insertion
    judge dfe_clk${group}_skew      dfe_clk$group 80  skew
  }
}

# ============================================================================
# Clock gates and partition pins
# ============================================================================

# Latest arrival at the rising edge of any of the pins, in ps by corner,
# for the first of the clocks that reaches them.
proc latency_row {pins clocks} {
  global corners
  set found {}
  foreach pin $pins {
    dict for {clock by_corner} [pin_latencies $pin rise] {
      dict for {corner seconds} $by_corner {
        if {![dict exists $found $clock $corner] || $seconds > [dict get $found $clock $corner]} {
          dict set found $clock $corner $seconds
        }
      }
    }
  }
  foreach clock $clocks {
    if {[dict exists $found $clock]} {
      set row [list $clock]
      foreach corner $corners {
        if {[dict exists $found $clock $corner]} {
          lappend row [format %.1f [expr {[dict get $found $clock $corner] * 1e12}]]
        } else {
          lappend row -
        }
      }
      return $row
    }
  }
  return [concat none [lrepeat [llength $corners] -]]
}

proc table_line {name values} {
  return [format "%-40s %-9s%s" $name [lindex $values 0] [join [lmap value [lrange $values 1 end] {format %8s $value}] ""]]
}

# Gate latencies
set gate_rows {}
set unclocked_gates {}
foreach gate [lsort [lmap cell [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"] {get_full_name $cell}]] {
  set row [latency_row [get_pins $gate/CLK] $judged_clocks]
  lappend gate_rows [list $gate $row]
  if {[lindex $row 0] eq "none"} {
    lappend unclocked_gates $gate
  }
}

# Every gate must be reached by a functional clock, and the top must hold
# its nine regional gates, so that the hand-off report is complete.
set regional [lsearch -all -inline -glob [lmap row $gate_rows {lindex $row 0}] u_gate_*.u_icg]
set gates_ok [expr {[llength $gate_rows] > 0 && [llength $unclocked_gates] == 0}]
set gates_detail "[llength $gate_rows] gates"
if {$level eq "bf_top"} {
  set gates_ok [expr {$gates_ok && [llength $regional] == 9}]
  append gates_detail ", [llength $regional] of them regional, 9 expected"
}
if {[llength $unclocked_gates]} {
  append gates_detail "; without a functional clock: [join [lrange $unclocked_gates 0 4] {, }]"
}
verdict gates $gates_ok $gates_detail

# A partition pin is timed at the first cells behind it inside the
# partition. The four copies are alike, so any offset between them comes
# from the top.
set pin_rows {}
if {$level eq "bf_top"} {
  set spread_figures {}
  set spread_ok 1
  foreach corner $corners {
    set arrivals($corner) {}
  }
  foreach group {0 1 2 3} {
    foreach {port clock} [list core_clk core_clk dfe_clk dfe_clk$group] {
      set loads [get_pins -quiet -of_objects [get_nets u_part$group/$port] -filter "direction == input"]
      set row [latency_row $loads [list $clock]]
      lappend pin_rows [list u_part$group/$port $row]
      if {$port eq "core_clk"} {
        foreach corner $corners value [lrange $row 1 end] {
          lappend arrivals($corner) $value
        }
      }
    }
  }
  set missing 0
  foreach corner $corners {
    if {"-" in $arrivals($corner) || [llength $arrivals($corner)] != 4} {
      set missing 1
      continue
    }
    set offset [expr {[tcl::mathfunc::max {*}$arrivals($corner)] - [tcl::mathfunc::min {*}$arrivals($corner)]}]
    lappend spread_figures [format "%s %.1f" $corner $offset]
    if {$offset > 25} {
      set spread_ok 0
    }
  }
  if {$missing} {
    verdict core_clk_pins 0 "core_clk reaches not every partition pin: [join [lmap row $pin_rows {lindex $row 0}] {, }]"
  } else {
    verdict core_clk_pins $spread_ok "[join $spread_figures {, }] ps between the four partition pins, limit 25 ps"
  }
}

# ============================================================================
# Report
# ============================================================================

# Inputs and sinks
set lines {}
lappend lines "Clock latencies of $level, nominal delays without the OCV derates, in ps."
if {$level eq "bf_partition"} {
  lappend lines "Database $database, parasitics [expr {$spef eq "" ? "estimated from placement" : $spef}]."
} else {
  lappend lines "Netlists $::env(TOP_NETLIST) and $::env(PART_NETLIST), parasitics $::env(TOP_SPEF) and $::env(PART_SPEF)."
}
lappend lines ""
lappend lines "Sinks"
lappend lines [format "%-20s %-6s %6s %8s %8s %8s  %s" Clock Corner Sinks Min Max Skew "Earliest, latest"]
dict for {scope by_corner} $summary {
  dict for {corner values} $by_corner {
    lassign $values low high count earliest latest
    lappend lines [format "%-20s %-6s %6d %8.1f %8.1f %8.1f  %s, %s" $scope $corner $count $low $high \
                     [expr {$high - $low}] $earliest $latest]
  }
}

# Hand-off tables
if {$level eq "bf_top"} {
  lappend lines ""
  lappend lines "Regional gates, at the CLK pin"
  lappend lines [table_line Gate [concat Clock $corners]]
  foreach row $gate_rows {
    if {[lindex $row 0] in $regional} {
      lappend lines [table_line {*}$row]
    }
  }
  lappend lines ""
  lappend lines "Partition pins, at the first cells behind each pin"
  lappend lines [table_line Pin [concat Clock $corners]]
  foreach row $pin_rows {
    lappend lines [table_line {*}$row]
  }
}

lappend lines ""
lappend lines "Clock gates, at the CLK pin"
lappend lines [table_line Gate [concat Clock $corners]]
foreach row $gate_rows {
  lappend lines [table_line {*}$row]
}

finish [join $lines "\n"]
