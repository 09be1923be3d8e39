# ============================================================================
# timing_view_top.tcl : top setup and hold views of one corner
# ============================================================================

source [file dirname [file normalize [info script]]]/../scripts/timing_design.tcl

set corner     $::env(VIEW)
set view_dir   $::env(BUILD_DIR)/views
set setup_view $view_dir/bf_top_$corner.lib
set hold_view  $view_dir/bf_top_${corner}_min.lib
set script     flow/[file tail [info script]]

# ============================================================================
# Both levels of one corner
# ============================================================================

# The partitions are read as their netlists and SPEF, not as their views.
# A view gives each partition output the edge of its last cell, where the
# flat net continues over the top's wires, and takes each partition input
# check for a sharp edge at the pin, where the top delivers a slow one.
read_flat [list $corner]
if {$failed} {
  finish
}

# ============================================================================
# Constraints
# ============================================================================

# The top's base constraints set a driving cell on every input and a load
# on every output, which write_timing_model would count into every arc.
# Both commands are stubbed while they are read. A load set and later
# moved aside would still stay in the arcs, because the parasitics reduced
# at the first timing keep it.
stop_on_unmatched
set ::clock_tree_built 1
set stubbed {::set_driving_cell ::sta::set_driving_cell ::set_load ::sta::set_load}
foreach command $stubbed {
  rename $command ${command}_kept
  proc $command {args} {}
}
read_sdc $root_dir/constraints/bf_top_func.sdc
read_sdc $root_dir/constraints/bf_flat_crossings.sdc
foreach command $stubbed {
  rename $command {}
  rename ${command}_kept $command
}

# The functional constraints hold scan_en at 0, which would drop the scan
# input checks from the view. It is left free, as in the partition's views.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

# The SoC adds its own source latency, so the view holds none.
set_clock_latency -source 0 [all_clocks]

# ============================================================================
# Setup view
# ============================================================================

# write_timing_model takes the latest arrival at each output and the worst
# margin at each input, with the derates and port budgets moved aside.
write_timing_model -library_name bf_top_$corner -cell_name bf_top $setup_view

# ============================================================================
# Hold view
# ============================================================================

# write_timing_model puts the derates back once the setup view is written,
# so they are taken out again before the earliest arrivals are read.
unset_timing_derate

# Clock of each clock pin
set clock_of_pin [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_of_pin [get_full_name $source] [get_name $clock]
  }
}

# Earliest less latest arrival at an output from the rising edge of the
# clock at a clock pin, for one output edge, in ps.
set budgets {}
proc early_shift {port clock_pin edge} {
  global clock_of_pin budgets
  set clocks [expr {[dict exists $clock_of_pin $clock_pin] ? [dict get $clock_of_pin $clock_pin] : {}}]
  if {[llength $clocks] != 1} {
    error "clock pin $clock_pin carries [llength $clocks] clocks"
  }
  set clock [lindex $clocks 0]
  if {"$port $clock" ni $budgets} {
    set_output_delay 0 -clock $clock -add_delay [get_ports $port]
    lappend budgets "$port $clock"
  }
  set arrivals {}
  foreach delay {min max} {
    set path [lindex [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] \
                        -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path eq ""} {
      error "no $delay path from $clock to a $edge edge at $port"
    }
    lappend arrivals [get_property [lindex [get_property $path points] end] arrival]
  }
  return [expr {[lindex $arrivals 0] - [lindex $arrivals 1]}]
}

# The hold view is the setup view with every clock-to-output table moved
# to the earliest arrival. The load dependence stays that of the output's
# driver, which both paths share.
set handle [open $setup_view]
set lines [split [read $handle] "\n"]
close $handle

# Clock-to-output tables moved
set kept    {}
set port    ""
set related ""
set type    ""
set edge    ""
set shifted 0
set groups  0
foreach line $lines {
  if {[regexp {^(\s*)library \((\S+)\) \{$} $line -> indent name]} {
    set line "${indent}library (${name}_min) \{"
  } elseif {[regexp {^(\s*)comment(\s*): "";$} $line -> indent gap]} {
    set line "${indent}comment${gap}: \"Hold view of bf_top, written by $script\";"
  } elseif {[regexp {^\s*pin\("(.+)"\) \{$} $line -> port]} {
    set related ""
    set type    ""
  } elseif {[regexp {^\s*related_pin : "(.+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    if {$type eq "rising_edge"} {
      incr groups
    }
  } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set edge ""
  } elseif {$type eq "rising_edge" && $edge ne "" && [regexp {^(\s*)values\("(.+)"\);$} $line -> indent numbers]} {
    set shift [early_shift $port $related $edge]
    set values {}
    foreach value [split $numbers ,] {
      lappend values [format %.5f [expr {[string trim $value] + $shift}]]
    }
    set line "${indent}values(\"[join $values ,]\");"
    set edge ""
    incr shifted
  }
  lappend kept $line
}
if {$groups == 0 || $shifted != 2 * $groups} {
  error "$shifted clock-to-output tables moved for $groups rising_edge groups in $setup_view"
}

# Hold view written
set handle [open $hold_view w]
puts -nonewline $handle [join $kept "\n"]
close $handle

# Script named in the setup view
set named {}
foreach line $lines {
  if {[regexp {^(\s*)comment(\s*): "";$} $line -> indent gap]} {
    set line "${indent}comment${gap}: \"Setup view of bf_top, written by $script\";"
  }
  lappend named $line
}
set handle [open $setup_view w]
puts -nonewline $handle [join $named "\n"]
close $handle
verdict hold_view 1 "$shifted clock-to-output tables of $groups arcs moved to the earliest arrival in [file tail $hold_view]"
finish
