# ============================================================================
# clock_tree_report.tcl : clock latencies of both levels for the SoC
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set mode         $::env(MODE)
set corner       $::env(CORNER)
set figures_file $::env(FIGURES)
set tag          ${mode}_$corner

# ============================================================================
# Flat design of one corner and one mode
# ============================================================================

read_flat [list $corner]
stop_on_unmatched
set ::clock_tree_built 1
read_sdc $root_dir/constraints/bf_top_$mode.sdc

# OpenSTA passes no rising edge through a clock gate whose SE is held at 1.
# In shift mode SE is held at 0 on every gate instead, with ENA free, so
# that the clock passes as through the open gate. The warning that SE
# differs from scan_en is expected.
if {$mode eq "shift"} {
  suppress_msg 1521
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_case_analysis 0 [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}
set_propagated_clock [all_clocks]

# The figures are nominal, without the OCV derates of path timing.
unset_timing_derate
sta::worst_slack_cmd max

# ============================================================================
# Arrivals
# ============================================================================

# Earliest and latest arrival of a clock at a pin, in ps from the clock's
# source edge, for the given edge at the pin. Empty where the clock does
# not arrive.
proc arrival_window {pin clock edge} {
  global corner
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return {}
  }
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) [\^v](?:min|max) (\S+) ([\^v]) \(clock prop\)} [$path tag] -> path_corner name mark]} {
        continue
      }
      if {$name ne $clock} {
        continue
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend times [expr {([$path arrival] - [[sta::find_clock $clock] time $source_edge]) * 1e12}]
    }
    $paths finish
  }
  if {![llength $times]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# The pin edge at which a sink samples, from its setup check, kept per
# library pin.
proc sampling_edge {pin} {
  global sampling_edges
  set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
  if {![info exists sampling_edges($key)]} {
    set sampling_edges($key) ""
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set timing_edge [$edges next]
      if {[$timing_edge role] eq "setup"} {
        set sampling_edges($key) [[lindex [$timing_edge timing_arcs] 0] from_edge_name]
        break
      }
    }
    $edges finish
  }
  return $sampling_edges($key)
}

set figure_lines {}

# A clock at a named point: a gate's CLK pin, or the first cells behind a
# partition pin, which has no timing node of its own in the flat netlist.
proc point {label pins clock} {
  global figure_lines tag
  set low  {}
  set high {}
  foreach pin $pins {
    set window [arrival_window $pin $clock rise]
    if {$window ne ""} {
      lappend low  [lindex $window 0]
      lappend high [lindex $window 1]
    }
  }
  if {![llength $low]} {
    verdict point_$tag 0 "no rising arrival of $clock at $label"
    finish
  }
  lappend figure_lines [format "point\t%s\t%s\t%.3f\t%.3f" $label $clock \
                          [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc partition_pin_loads {group port} {
  set loads [get_pins -quiet -of_objects [get_nets u_part$group/$port] -filter "direction == input"]
  set leaves {}
  foreach pin $loads {
    if {![get_property $pin is_hierarchical] && [string match "u_part$group/*" [get_full_name $pin]]} {
      lappend leaves $pin
    }
  }
  if {![llength $leaves]} {
    verdict point_$tag 0 "no cell behind u_part$group/$port"
    finish
  }
  return $leaves
}

# ============================================================================
# Regional gates and partition pins
# ============================================================================

set regional_gates {}
foreach region {part0 part1 part2 part3 sram0 sram1 sram2 sram3 cfg} {
  lappend regional_gates u_gate_$region.u_icg
}

if {$mode eq "func"} {
  foreach gate $regional_gates {
    set clock_pin [get_pins -quiet $gate/CLK]
    if {$clock_pin eq ""} {
      verdict point_$tag 0 "regional gate $gate not found in the netlist"
      finish
    }
    point $gate/CLK $clock_pin core_clk
  }
  foreach group {0 1 2 3} {
    point u_part$group/core_clk [partition_pin_loads $group core_clk] core_clk
    point u_part$group/dfe_clk  [partition_pin_loads $group dfe_clk] dfe_clk$group
  }
  set domains {core_clk dfe_clk0 dfe_clk1 dfe_clk2 dfe_clk3}
} else {
  foreach group {0 1 2 3} {
    foreach port {core_clk scan_clk} {
      point u_part$group/$port [partition_pin_loads $group $port] scan_clk
    }
  }
  set domains {scan_clk}
}

# ============================================================================
# Domains
# ============================================================================

# Sinks are register clock pins and SRAM clock pins, each at its sampling
# edge and its latest arrival. A sink that no clock of the mode reaches is
# left out of every figure, so it fails the report.
# all_registers counts the SRAMs among the registers, so each clock pin
# is taken once.
set sram_cell [file rootname [file tail $sram_lib]]
set sink_pins {}
set sink_names [dict create]
foreach pin [concat [all_registers -clock_pins] \
               [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name == $sram_cell"] \
                  -filter "lib_pin_name == clk"]] {
  if {![dict exists $sink_names [get_full_name $pin]]} {
    dict set sink_names [get_full_name $pin] 1
    lappend sink_pins $pin
  }
}

# The SRAMs' clock pins are also kept apart, because their load comes from
# the SRAM's typical view at every corner.
set unclocked {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  set edge [sampling_edge $pin]
  set reached 0
  if {$edge ne ""} {
    foreach clock $domains {
      set window [arrival_window $pin $clock $edge]
      if {$window ne ""} {
        lappend arrivals($clock) [list [lindex $window 1] $name]
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_cell} {
          lappend arrivals($clock@sram) [list [lindex $window 1] $name]
        }
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend unclocked $name
  }
}
if {[llength $unclocked]} {
  verdict sinks_$tag 0 "[llength $unclocked] sinks without a clock of $mode mode: [join [lrange $unclocked 0 4] {, }]"
  finish
}

set counts {}
set sram_domain [lindex $domains 0]@sram
foreach clock [concat $domains [list $sram_domain]] {
  if {![info exists arrivals($clock)]} {
    verdict sinks_$tag 0 "no sink of $clock"
    finish
  }
  set sorted [lsort -real -index 0 $arrivals($clock)]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  lappend figure_lines [format "domain\t%s\t%d\t%.3f\t%.3f\t%s\t%s" $clock [llength $sorted] \
                          $earliest $latest $earliest_pin $latest_pin]
  lappend counts "$clock [llength $sorted]"
}
verdict sinks_$tag 1 "[join $counts {, }] sinks, each reached by a clock of $mode mode"

# ============================================================================
# Figures
# ============================================================================

file mkdir [file dirname $figures_file]
set handle [open $figures_file w]
puts $handle "# $tag: netlists $::env(TOP_NETLIST) and $::env(PART_NETLIST), parasitics $::env(TOP_SPEF) and $::env(PART_SPEF)"
puts $handle [join $figure_lines "\n"]
close $handle
verdict figures_$tag 1 "[llength $figure_lines] rows written to $figures_file"
finish
