# ============================================================================
# check_floorplan.tcl : floorplan and scan rules on a placed database
# ============================================================================

source [file dirname [file normalize [info script]]]/../flow/config.tcl

set results {}
set failed  0

proc verdict {rule ok detail} {
  global results failed
  lappend results [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $rule $detail]
  if {!$ok} {
    set failed 1
  }
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Overlap of an odb box with a box given as {xmin ymin xmax ymax}.
proc overlaps {box limits} {
  lassign $limits x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]}]
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

# The floorplan database is opened beside the placed one, for area alone.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/$::env(FLOORPLAN_DB)
set floorplan [[$floorplan_db getChip] getBlock]
set units     [$floorplan getDefUnits]

set cell_area  0.0
set macro_area 0.0
foreach inst [$floorplan getInsts] {
  set box  [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core        [$floorplan getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / $units / $units}]
set utilization [expr {$cell_area / ($core_area - $macro_area)}]

if {$level eq "bf_partition"} {
  verdict utilization [expr {abs($utilization - $target_utilization) <= 0.01}] \
    [format "%.1f%% at the floorplan, target %.0f%% within one point" \
       [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  verdict utilization 1 [format "%.1f%% at the floorplan, no target at this level" [expr {100 * $utilization}]]
}

# ============================================================================
# Placed design
# ============================================================================

read_corner_libs $flow_corners
read_db $build_dir/$::env(PLACED_DB)
read_constraints

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# ============================================================================
# Routing layers
# ============================================================================

set top_routing [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layer [expr {$top_routing eq $max_layer}] "signals route up to $top_routing, limit $max_layer"

set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} && $level eq "bf_partition" ? "M6" : $max_layer}]
      if {[$layer getRoutingLevel] > [[$tech findLayer $limit] getRoutingLevel]} {
        lappend high_pins "[$bterm getName] on [$layer getName]"
      }
    }
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] \
  [expr {[llength $high_pins] ? "above the limit: [lrange $high_pins 0 4]" : "every pin at or below its limit"}]

if {$level eq "bf_partition"} {
  set supply_layers {}
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  verdict power_pins [expr {$supply_layers eq "M6"}] "supply pins on $supply_layers"
}

# ============================================================================
# Pin sides
# ============================================================================

proc pin_side {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return none
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc pin_x {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc check_side {rule patterns side {low ""} {high ""}} {
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_name $port]
      incr count
      set here [pin_side $name]
      if {$here ne $side} {
        lappend wrong "$name ($here)"
      } elseif {$low ne "" && ([pin_x $name] < $low || [pin_x $name] > $high)} {
        lappend wrong "$name (x [format %.1f [pin_x $name]])"
      }
    }
  }
  verdict $rule [expr {$count > 0 && [llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] of $count misplaced: [lrange $wrong 0 4]" : "$count pins on the $side edge"}]
}

proc check_centre {rule name centre} {
  set offset [expr {abs([pin_x $name] - $centre)}]
  verdict $rule [expr {$offset <= 1.0}] [format "%s %.2f um from its centre at %.2f" $name $offset $centre]
}

proc pins_middle {patterns} {
  set xs {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend xs [pin_x [get_name $port]]
    }
  }
  return [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
}

set die_centre [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

if {$level eq "bf_partition"} {
  check_side north_pins {bc_* wl_* ctl_* st_* core_clk core_rst_n scan_clk scan_en scan_mode
                         scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]} north
  check_side south_pins {fe_data[*] fe_valid dfe_clk dfe_rst_n scan_in[3] scan_out[3]} south
  check_centre core_clk_pin core_clk $die_centre
  check_centre dfe_clk_pin dfe_clk [pins_middle {fe_data[*] fe_valid}]
} else {
  check_side north_pins {s_axis_* stat_* core_clk core_rst_n scan_*} north
  check_centre core_clk_pin core_clk $die_centre
  foreach group {0 1 2 3} {
    set box [[$block findInst u_part$group] getBBox]
    check_side fe${group}_pins [list fe${group}_* dfe_clk$group dfe_rst_n$group] south \
      [microns [$box xMin]] [microns [$box xMax]]
    check_centre dfe_clk${group}_pin dfe_clk$group [pins_middle [list fe${group}_*]]
  }
}

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

if {[llength $macros] == 0} {
  verdict keep_outs 1 "no macros at this level"
} else {
  # No row and no placed cell may come within the 2 um halo of a macro.
  set halo    [ord::microns_to_dbu 2.0]
  set inside  {}
  foreach macro $macros {
    set box   [$macro getBBox]
    set grown [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
                    [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    foreach row [$block getRows] {
      if {[overlaps [$row getBBox] $grown]} {
        lappend inside "row [$row getName] at [$macro getName]"
      }
    }
  }
  verdict keep_outs [expr {[llength $inside] == 0}] \
    [expr {[llength $inside] ? "[llength $inside] rows inside a halo: [lrange $inside 0 2]" : "no row within 2 um of [llength $macros] macros"}]

  set wrong {}
  foreach group {0 1 2 3} {
    set partition [$block findInst u_part$group]
    if {[$partition getOrient] ne "R0"} {
      lappend wrong "u_part$group [$partition getOrient]"
    }
    set pair {}
    foreach macro $macros {
      if {[string match "u_store${group}.u_sram_*" [$macro getName]]} {
        dict set pair [string index [lindex [split [$macro getName] .] 1] end] $macro
      }
    }
    if {[dict size $pair] != 2} {
      lappend wrong "group $group has [dict size $pair] SRAMs"
      continue
    }
    set sram_a [dict get $pair a]
    set sram_b [dict get $pair b]
    # fakeram pins lie on its west edge, so MY turns them east.
    if {[$sram_a getOrient] ne "MY" || [$sram_b getOrient] ne "R0" ||
        [[$sram_a getBBox] xMax] >= [[$sram_b getBBox] xMin]} {
      lappend wrong "group $group SRAMs [$sram_a getOrient] and [$sram_b getOrient] do not face each other"
    }
  }
  verdict macro_orient [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? [join $wrong {; }] : "partitions R0, each SRAM pair facing across its store"}]
}

# ============================================================================
# Channels
# ============================================================================

# The partitions form one row from west to east, with every channel between
# neighbours under 10 um.
if {$level eq "bf_top"} {
  set channel_limit 10
  set boxes {}
  set wrong {}
  foreach group {0 1 2 3} {
    set partition [$block findInst u_part$group]
    if {$partition eq "NULL"} {
      lappend wrong "u_part$group missing"
    } else {
      lappend boxes [$partition getBBox]
    }
  }
  set gaps {}
  if {[llength $boxes] == 4} {
    set first [lindex $boxes 0]
    foreach box [lrange $boxes 1 end] group {1 2 3} {
      if {[$box yMin] != [$first yMin] || [$box yMax] != [$first yMax]} {
        lappend wrong "u_part$group out of the row of u_part0"
      }
    }
    foreach west [lrange $boxes 0 2] east [lrange $boxes 1 3] group {0 1 2} {
      set gap [microns [expr {[$east xMin] - [$west xMax]}]]
      lappend gaps [format "u_part%d-%d %.3f um" $group [expr {$group + 1}] $gap]
      if {$gap < 0 || $gap >= $channel_limit} {
        lappend wrong [format "channel u_part%d-%d %.3f um" $group [expr {$group + 1}] $gap]
      }
    }
  }
  verdict channels [expr {[llength $wrong] == 0}] \
    [expr {[llength $wrong] ? "[join $wrong {, }]; gaps [join $gaps {, }]" : "one row, gaps [join $gaps {, }], limit $channel_limit um"}]
}

# ============================================================================
# Scan chains
# ============================================================================

# A net's source past buffers and inverters, with the number of inversions.
proc source_of {net} {
  set inversions 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $inversions]
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
      incr inversions
    } else {
      return [list $driver $inversions]
    }
  }
}

set register_clocks [register_clock_map]

set in_chains 0
foreach {clock chains} $scan_chains {
  foreach chain $chains {
    set flops   {}
    set domains {}
    set target  [[[$block findBTerm scan_in\[$chain\]] getNet] getName]
    lassign [source_of [[$block findBTerm scan_out\[$chain\]] getNet]] from
    set ok 1
    while {1} {
      if {[string match *dbNet* $from] || [catch {$from getInst}]} {
        set ok [expr {[$from getName] eq $target}]
        break
      }
      set inst [$from getInst]
      if {![string match SDF* [[$inst getMaster] getName]] || [[$from getMTerm] getName] ne "QN"} {
        set ok 0
        break
      }
      lappend flops $inst
      foreach domain [dict get $register_clocks [$inst getName]] {
        if {![string match scan_clk* $domain]} {
          lappend domains $domain
        }
      }
      lassign [source_of [[$inst findITerm SI] getNet]] from
    }
    set domains [lsort -unique $domains]
    incr in_chains [llength $flops]
    set ends_on_crossing [expr {[llength $flops] && [captures_crossing [lindex $flops 0] $clock $register_clocks]}]
    verdict chain_$chain [expr {$ok && [llength $flops] > 0 && $domains eq $clock && !$ends_on_crossing}] \
      "[llength $flops] flops from scan_in\[$chain\] to scan_out\[$chain\], domains $domains,\
last [expr {[llength $flops] ? [[lindex $flops 0] getName] : "none"}][expr {$ends_on_crossing ? ", a synchronizer's first stage" : ""}]"
  }
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
verdict chain_cover [expr {$in_chains == $scan_flops}] "$in_chains of $scan_flops scan flops in a chain"

# ============================================================================
# Clock gate test enables
# ============================================================================

set scan_en_net [[$block findBTerm scan_en] getNet]
set gates 0
set loose {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  lassign [source_of [[$inst findITerm SE] getNet]] from inversions
  if {$from ne $scan_en_net || $inversions % 2} {
    lappend loose [$inst getName]
  }
}
verdict gate_enables [expr {$gates > 0 && [llength $loose] == 0}] \
  [expr {[llength $loose] ? "[llength $loose] of $gates gates not on scan_en: [lrange $loose 0 4]" : "$gates gates with SE on scan_en"}]

# ============================================================================
# Verdict
# ============================================================================

set report [open $build_dir/check_floorplan.rpt w]
puts $report "check_floorplan $level: $::env(FLOORPLAN_DB), $::env(PLACED_DB)"
foreach line $results {
  puts $report $line
}
close $report
puts [join $results "\n"]

if {$failed} {
  utl::error FLW 30 "check_floorplan: $level breaks a floorplan or scan rule."
}
