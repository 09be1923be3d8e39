# ============================================================================
# clock_pin_arrival.tcl : clock arrival at a macro pin
# ============================================================================

# The earliest (min) or latest (max) arrival at a pin of a clock's rising or
# falling edge, as that same edge, in the session's time unit and over every
# corner. Empty before the tree is built or where the pin has no timing
# node, such as a hierarchical pin of the flat netlist.
proc clock_pin_arrival {clock pin edge side} {
  set clock_name [get_name [get_clocks $clock]]
  if {![get_property [get_clocks $clock] is_propagated]} {
    return {}
  }
  set vertex [lindex [[get_pins $pin] vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    return {}
  }
  sta::worst_slack_cmd max

  set mark   [expr {$edge eq "rise" ? "^" : "v"}]
  set offset [[sta::find_clock $clock_name] time $edge]
  set times  {}
  set paths  [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name clock_mark]
        && $name eq $clock_name && $clock_mark eq $mark} {
      lappend times [expr {[$path arrival] - $offset}]
    }
  }
  $paths finish
  if {![llength $times]} {
    return {}
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}
