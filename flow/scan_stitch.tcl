# ============================================================================
# scan_stitch.tcl : stitch scan chains by placed location
# ============================================================================

# Each clock domain gets its own chains. The domain's scan flops are
# ordered along a serpentine of horizontal bands, north to south, inside
# one vertical stripe per chain, so that each link is short. A chain never
# ends on the first stage of a synchronizer.
set block [ord::get_db_block]

# ============================================================================
# Flops by domain
# ============================================================================

proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set register_clocks [register_clock_map]

# ============================================================================
# Ordering
# ============================================================================

set band_height [ord::microns_to_dbu 5.0]

proc serpentine {flops} {
  global band_height
  set keyed {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

proc stripes {flops count} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_centre $inst] 0] [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -index 1 $keyed]]
  set size   [expr {int(ceil([llength $sorted] / double($count)))}]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set members {}
    foreach entry [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] {
      lappend members [lindex $entry 2]
    }
    lappend result $members
  }
  return $result
}

# After the clock tree, each chain is ordered leaf by leaf: the flops on one
# leaf net follow each other, and the leaves follow a serpentine of their
# centres. A link between flops of one leaf sees almost no clock skew, so
# the chains need hold buffers only where they change leaf.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [$net getName]
}

proc leaf_order {flops} {
  global band_height
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [clock_leaf $inst] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
      lassign [inst_centre $inst] inst_x inst_y
      incr x $inst_x
      incr y $inst_y
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set band [expr {-($y / $band_height)}]
    set along [expr {($band % 2) ? -$x : $x}]
    lappend keyed [list $band $along $leaf [serpentine $members]]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered {*}[lindex $entry 3]
  }
  return $ordered
}

# ============================================================================
# Connections
# ============================================================================

# The net that feeds logic from an input port, past its port buffer.
proc port_input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return $net
}

# The load that carries the chain's end to an output port: the input of
# the port's buffer, or the port itself where the port's net has loads of
# its own. Repair can hang logic on the port's net behind a shared buffer:
# in run r27 a slew buffer feeding the configuration decoder sat on the
# top's scan_out[1] net, and moving the buffer's input to the new chain
# end took that logic with it, which broke u_cfg_decoder.pair_q[93].
proc port_output_load {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
  }
  return $bterm
}

proc move_load {load net} {
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  # A port that leaves a net bearing its name leaves that name too, or the
  # written netlist drives the port from both nets (design review C5).
  if {[string match *dbBTerm $load] && [$old_net getName] eq [$load getName]} {
    $old_net rename scan_source_[regsub -all {[^A-Za-z0-9_]} [$load getName] _]
  }
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}

proc stitch {chain flops clock} {
  global chain_report register_clocks
  set block [ord::get_db_block]

  # Move a synchronizer's first stage away from the end of the chain.
  set last [expr {[llength $flops] - 1}]
  set tail $last
  while {$tail > 0 && [captures_crossing [lindex $flops $tail] $clock $register_clocks]} {
    incr tail -1
  }
  if {$tail != $last} {
    set flops [concat [lrange $flops 0 [expr {$tail - 1}]] [lrange $flops [expr {$tail + 1}] end] [list [lindex $flops $tail]]]
  }

  set previous [port_input_net scan_in\[$chain\]]
  set length   0
  set from     {}
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set here     [inst_centre $inst]
    if {$from ne {}} {
      set length [expr {$length + abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
    }
    set from $here
  }
  move_load [port_output_load scan_out\[$chain\]] $previous

  puts $chain_report [format "%-5d %-9s %6d  %8.1f  %s  %s" $chain $clock [llength $flops] \
    [ord::dbu_to_microns $length] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}

# ============================================================================
# Chains
# ============================================================================

if {![info exists scan_stage]} {
  set scan_stage 3
}
set chain_report [open $build_dir/${scan_stage}_scan_chains.rpt w]
puts $chain_report "Chain Domain     Flops  Length_um  First  Last"

set chained 0
foreach {clock chains} $scan_chains {
  set flops [domain_flops $clock]
  incr chained [llength $flops]
  foreach chain $chains members [stripes $flops [llength $chains]] {
    if {$scan_stage == 3} {
      stitch $chain [serpentine $members] $clock
    } else {
      stitch $chain [leaf_order $members] $clock
    }
  }
}

# Buffers that repair put on the old links are left without loads by a
# restitch, and are removed.
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed 1
set unloaded 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    # The tree's dummy loads have no loads by design.
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [$input getSigType] eq "CLOCK"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![has_loads $output]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr unloaded
      set removed 1
    }
  }
}
puts $chain_report "Buffers removed without loads: $unloaded"

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts $chain_report "Scan flops: $scan_flops, in chains: $chained"
close $chain_report

if {$chained != $scan_flops} {
  utl::error FLW 3 "Scan stitch: $chained of $scan_flops scan flops fall in a chain domain."
}
utl::info FLW 4 "Scan stitch: $chained scan flops in [expr {[llength $scan_chains] / 2}] domains."
