# ============================================================================
# clock_top.tcl : core clock trunk and trees of the top
# ============================================================================

# The tree builder reads the partitions' internal latency wrongly and pads
# the top's leaves by several nanoseconds, so the tree is built without
# insertion delay. The partition gates then take the root directly, the
# top's side is delayed to the partitions' leaf arrival, the partition
# trunks are matched, and each SRAM is clocked one level ahead of its input
# registers.
set block [ord::get_db_block]

# ============================================================================
# Fences
# ============================================================================

# Clock cells join no fence, so legalizing moved the tree builder's leaf
# buffers of the fenced decoder and stores out of their fences, up to 40 um
# from their registers: one decoder leaf read 132 ps of slew at TT after
# routing (run r13). Every cell that the clock steps put inside a fence's
# box joins that fence before each legalization.
foreach inst [$block getInsts] {
  set placed_cells([$inst getName]) 1
}

proc fence_clock_cells {} {
  global placed_cells
  set block [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[info exists placed_cells([$inst getName])] || [$inst getGroup] ne "NULL" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence group x_min y_min x_max y_max
      if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 50 "$joined clock cells joined their fences."

  # The tree builder can move a fenced gate to its sinks' centre, such as
  # the SRAM pairs' regional gates out of the clock_root column. The
  # legalizer must then bring it back across the die, and in run r20 it
  # found no room for a member at the column's top row (DPL-0017). Each
  # member outside its fence starts at the fence's nearest point instead.
  set pulled 0
  foreach fence $fences {
    lassign $fence group x_min y_min x_max y_max
    foreach inst [$group getInsts] {
      lassign [$inst getLocation] x y
      set master [$inst getMaster]
      set new_x [expr {min(max($x, $x_min), $x_max - [$master getWidth])}]
      set new_y [expr {min(max($y, $y_min), $y_max - [$master getHeight])}]
      if {$new_x != $x || $new_y != $y} {
        $inst setLocation $new_x $new_y
        incr pulled
      }
    }
  }
  utl::info FLW 69 "$pulled fence members moved back inside their fences."
}

# ============================================================================
# SRAM clock pins
# ============================================================================

# The SRAMs are taken off the tree while it is built and hung on it after.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    [$inst findITerm clk] disconnect
    lappend srams $inst
  }
}

# ============================================================================
# Partition scan_clk pins
# ============================================================================

# Each partition's scan_clk pin is driven by a gate that passes the
# partition's gated clock in scan mode. The gate is taken off that clock
# while the trees and trunks are built, and joins its trunk again at the
# end, so that both pins arrive together.
set scan_pin_gates {}
foreach part {0 1 2 3} {
  set gate_net  [[[$block findInst u_gate_part$part.u_icg] findITerm GCLK] getNet]
  set scan_gate ""
  foreach iterm [[[[$block findInst u_part$part] findITerm scan_clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set scan_gate [$iterm getInst]
    }
  }
  if {$scan_gate eq ""} {
    utl::error FLW 63 "No driver on u_part$part/scan_clk."
  }
  foreach iterm [$scan_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $gate_net} {
      $iterm disconnect
      lappend scan_pin_gates [list $part $scan_gate [[$iterm getMTerm] getName]]
    }
  }
}
if {[llength $scan_pin_gates] != 4} {
  utl::error FLW 62 "Found [llength $scan_pin_gates] partition scan_clk gates on the partition clocks, 4 expected."
}

# ============================================================================
# Clock mux
# ============================================================================

# The mux's output gate drives the root of every tree; the smallest AO21
# took 78 ps at SS with a 113 ps slew (run r11), so it gets a stronger,
# faster one.
set root_driver ""
foreach iterm [[$block findNet root_clk] getITerms] {
  if {[$iterm isOutputSignal]} {
    set root_driver [$iterm getInst]
  }
}
if {$root_driver ne "" && [string match AO21x1_* [[$root_driver getMaster] getName]]} {
  $root_driver swapMaster [[ord::get_db] findMaster $clock_mux_cell]
  utl::info FLW 27 "Clock mux gate [$root_driver getName] is now $clock_mux_cell."
}

# ============================================================================
# Trees
# ============================================================================

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_insertion_delay

# ============================================================================
# Trunks
# ============================================================================

# The four partition gates leave the tree and take the root itself, and
# every other load of the root moves behind one buffer, the start of the
# top's own side. The tree builder removes buffers it did not place, so
# this is done after it.
set root_net [$block findNet root_clk]
set top_loads {}
foreach part {0 1 2 3} {
  set clock_pin [[$block findInst u_gate_part$part.u_icg] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $root_net
}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && ![string match "u_gate_part*" [[$iterm getInst] getName]]} {
    lappend top_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -load_pins $top_loads -buffer_cell $clock_root_buffer -buffer_name clk_top_root -net_name clk_top

# The clock mux is built of small gates, so a strong buffer beside it drives
# the root.
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
insert_buffer -load_pins $root_loads -buffer_cell $clock_root_buffer -buffer_name clk_root_drive -net_name clk_root

# Each partition trunk starts with a strong buffer beside its gate, and long
# trunks get repeaters.
foreach part {0 1 2 3} {
  set gate [$block findInst u_gate_part$part.u_icg]
  lassign [$gate getLocation] x y
  insert_buffer -load_pins [get_pins u_part$part/core_clk] -buffer_cell $clock_root_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_part${part}_trunk -net_name clk_part${part}_trunk
}
repair_clock_nets -max_wire_length $trunk_repeater_distance

# The buffer that now drives a pin, whatever name insert_buffer gave it
proc driver_of {pin} {
  set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  utl::error FLW 14 "No driver on the net of $pin."
}
set top_root [driver_of [get_full_name [lindex $top_loads 0]]]

# The top's five regional gates leave the tree builder's root tree, which
# spans the whole die, and hang on the top's root buffer itself. Each then
# drives its own tree through a strong buffer beside it, since the gate
# alone is slow into the tree's first wire.
set top_net [[[$block findInst $top_root] findITerm Y] getNet]
foreach gate {u_gate_sram0 u_gate_sram1 u_gate_sram2 u_gate_sram3 u_gate_cfg} {
  set gate_inst [$block findInst $gate.u_icg]
  set clock_pin [$gate_inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $top_net
  set gate_loads {}
  foreach iterm [[[$gate_inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gate_loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  lassign [$gate_inst getLocation] x y
  insert_buffer -load_pins $gate_loads -buffer_cell $clock_root_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name ${gate}_drive -net_name ${gate}_drive
}
repair_clock_nets
fence_clock_cells
detailed_placement -max_displacement $max_displacement

# Each SRAM's clock joins its pair's regional tree at its root, right after
# the gate's drive buffer, ahead of its input registers by the depth of that
# tree. One leaf buffer of lead left the SRAMs' hold 70 ps short at FF.
proc load_insts {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
  return $insts
}
foreach sram $srams {
  regexp {^u_store([0-3])\.} [$sram getName] -> pair
  set gate_net  [[[$block findInst u_gate_sram$pair.u_icg] findITerm GCLK] getNet]
  set drive     [lindex [load_insts $gate_net] 0]
  set drive_net [[$drive findITerm Y] getNet]
  [$sram findITerm clk] connect $drive_net
  utl::info FLW 11 "[$sram getName] clocked from [$drive_net getName], the root of its pair's tree."
}

# The SRAM's clock pin sits at the north end of its west or east edge, some
# 40 um from its tree's root, and loads it with 25 fF: on the bare wire it
# arrived 74 ps after the root at FF, later than its input registers (run
# r11). A buffer at the pin takes that load off the wire. The pin faces the
# store's fence across the 2 um macro halo, so the buffer joins that fence:
# left outside, it was legalized beyond the SRAM, 20 to 35 um from the pin,
# with 78 ps of slew at the pin (run r13).
proc join_store_fence {sram inst_name} {
  set block [ord::get_db_block]
  regexp {^u_store([0-3])\.} [$sram getName] -> pair
  set group [$block findGroup store$pair]
  if {$group eq "NULL"} {
    utl::error FLW 51 "No fence store$pair for [$sram getName]."
  }
  set inst [$block findInst $inst_name]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}

foreach sram $srams {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] ok x y
  insert_buffer -load_pins [get_pins [$sram getName]/clk] -buffer_cell $clock_sram_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clk_sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _] \
    -net_name clk_sram_[regsub -all {[^A-Za-z0-9]} [$sram getName] _]
  join_store_fence $sram [driver_of [$sram getName]/clk]
}

# ============================================================================
# Arrivals
# ============================================================================

# Arrivals are read in functional mode, where scan_mode reaches no clock
# pin through the clock mux as data.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc partition_arrivals {} {
  set arrivals {}
  foreach part {0 1 2 3} {
    lappend arrivals [pin_arrival u_part$part/core_clk]
  }
  return $arrivals
}

proc top_registers {} {
  set pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_part* $name] && ![string match *u_macro* $name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}

proc top_mean_arrival {} {
  return [mean_arrival [top_registers]]
}

proc pin_spread {} {
  set arrivals [partition_arrivals]
  return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# The partitions' internal latency at SS, mean and range, from their final
# clock report
set latency_file $partition_dir/6_final.latency
set handle [open $latency_file]
set partition_report [read $handle]
close $handle
set partition_latency [dict get $partition_report ss]

# A chain of delay buffers at one load pin, until the arrival that measure
# gives reaches the target. Where a buffer overshoots, the one of the trim
# cells that comes nearest the target takes its place: the partition pins'
# first BUFx2 added 57 ps and left them 47 ps apart (run r12 probe).
proc delay_to {load_pin measure target cell prefix} {
  global clock_trim_buffers delay_tolerance
  set count 0
  while {$target - [eval $measure] > $delay_tolerance} {
    set iterm [sta::sta_to_db_pin [get_pins $load_pin]]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -load_pins [get_pins $load_pin] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_$count -net_name ${prefix}_$count
    estimate_parasitics -placement
    incr count
    if {[eval $measure] > $target + $delay_tolerance} {
      set buffer [[ord::get_db_block] findInst [driver_of $load_pin]]
      set best_error 1e9
      set best_cell  $cell
      foreach trim [concat $cell $clock_trim_buffers] {
        $buffer swapMaster [[ord::get_db] findMaster $trim]
        estimate_parasitics -placement
        set error [expr {abs([eval $measure] - $target)}]
        if {$error < $best_error} {
          set best_error $error
          set best_cell  $trim
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best_cell]
      estimate_parasitics -placement
      break
    }
    if {$count > 30} {
      utl::error FLW 16 "$load_pin is still early after 30 delay buffers."
    }
  }
  return $count
}

# ============================================================================
# Local clock gates lifted in their trees
# ============================================================================

# Synthesis puts a clock gate on each register enable, and the tree builder
# builds each gate's own tree below its place as a leaf of its parent tree,
# so a gated register arrives about the depth of that tree after the
# parent's own registers (r11: the broadcast and hold registers 150 ps after
# the stream registers that feed them, the cause of most hold buffers). Each
# such gate is taken up its parent tree to the buffer whose arrival is
# early by that depth.
proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc is_regional_gate {inst} {
  return [string match u_gate_* [$inst getName]]
}

# The driving instance and its input pin, one step up a clock net
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      return [$candidate getInst]
    }
  }
  return ""
}
proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# The first clock gate above a clock pin, and the tree it belongs to: the
# regional gate's name, or root for the registers that no regional gate
# reaches.
proc gates_above {iterm} {
  set local ""
  set tree  root
  for {set depth 0} {$depth < 60} {incr depth} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      break
    }
    if {[is_clock_gate $driver]} {
      if {[is_regional_gate $driver]} {
        set tree [$driver getName]
        break
      }
      if {$local eq ""} {
        set local [$driver getName]
      }
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      break
    }
  }
  return [list $local $tree]
}

proc lift_local_gates {} {
  global top_root
  set block [ord::get_db_block]
  set gate_sinks   [dict create]
  set direct_sinks [dict create]
  foreach pin [top_registers] {
    set inst [[sta::sta_to_db_pin [get_pins $pin]] getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    lassign [gates_above [sta::sta_to_db_pin [get_pins $pin]]] local tree
    if {$local eq ""} {
      dict lappend direct_sinks $tree $pin
    } else {
      dict lappend gate_sinks $local $pin
    }
  }
  set targets [dict create]
  dict for {tree pins} $direct_sinks {
    dict set targets $tree [mean_arrival $pins]
  }
  set lifted 0
  dict for {gate pins} $gate_sinks {
    set gate_inst [$block findInst $gate]
    set clock_pin [$gate_inst findITerm CLK]
    lassign [gates_above $clock_pin] parent_local tree
    if {$parent_local ne "" || ![dict exists $targets $tree]} {
      continue
    }
    set excess [expr {[mean_arrival $pins] - [dict get $targets $tree]}]
    if {$excess < 15.0} {
      continue
    }
    set at_gate [pin_arrival $gate/CLK]
    set desired [expr {$at_gate - $excess}]
    # Candidate nets: each buffer output up the parent tree, as far as the
    # tree's root, a gate or the top's root buffer. The top's side is
    # delayed later at that buffer's input, which a gate lifted above it
    # misses: the hold_data gate went onto the root net and clocked its
    # registers at 278.2 ps against 430 to 532 ps (run r18).
    set best_net  [$clock_pin getNet]
    set best_err  [expr {abs($at_gate - $desired)}]
    set iterm $clock_pin
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [clock_driver $iterm]
      if {$driver eq ""} {
        break
      }
      set output ""
      foreach candidate [$driver getITerms] {
        if {[$candidate isOutputSignal]} {
          set output $candidate
        }
      }
      set arrival [pin_arrival [$driver getName]/[[$output getMTerm] getName]]
      set error [expr {abs($arrival + 15.0 - $desired)}]
      if {$error < $best_err} {
        set best_err $error
        set best_net [$output getNet]
      }
      if {[is_clock_gate $driver] || [string match u_core_clk_mux* [$driver getName]] ||
          [$driver getName] eq $top_root} {
        break
      }
      set iterm [clock_input $driver]
      if {$iterm eq ""} {
        break
      }
    }
    if {$best_net ne [$clock_pin getNet]} {
      set from [[$clock_pin getNet] getName]
      $clock_pin disconnect
      $clock_pin connect $best_net
      incr lifted
      utl::info FLW 24 [format "Gate %s (%d registers, %.1f ps late in tree %s) moved from %s to %s." \
        $gate [llength $pins] $excess $tree $from [$best_net getName]]
    }
  }
  estimate_parasitics -placement
  dict for {gate pins} $gate_sinks {
    lassign [gates_above [[[ord::get_db_block] findInst $gate] findITerm CLK]] parent_local tree
    if {[dict exists $targets $tree]} {
      utl::info FLW 25 [format "Gate %s: registers now %.1f ps from their tree's own (%s)." \
        $gate [expr {[mean_arrival $pins] - [mean_arrival [dict get $direct_sinks $tree]]}] $tree]
    }
  }
  return $lifted
}

set lifted [lift_local_gates]
utl::info FLW 26 "$lifted local clock gates lifted."

# A leaf driver's input moves up its tree to the net whose arrival comes
# nearest its own less the excess, never past a clock gate or the mux.
proc lift_leaf {leaf excess} {
  set input [clock_input [[ord::get_db_block] findInst $leaf]]
  if {$input eq ""} {
    return 0
  }
  set at_input [pin_arrival $leaf/[[$input getMTerm] getName]]
  set desired  [expr {$at_input - $excess}]
  set best_net [$input getNet]
  set best_err $excess
  set iterm $input
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [clock_driver $iterm]
    if {$driver eq ""} {
      break
    }
    set output ""
    foreach candidate [$driver getITerms] {
      if {[$candidate isOutputSignal]} {
        set output $candidate
      }
    }
    set arrival [pin_arrival [$driver getName]/[[$output getMTerm] getName]]
    set error [expr {abs($arrival - $desired)}]
    if {$error < $best_err} {
      set best_err $error
      set best_net [$output getNet]
    }
    if {[is_clock_gate $driver] || [string match u_core_clk_mux* [$driver getName]]} {
      break
    }
    set iterm [clock_input $driver]
    if {$iterm eq ""} {
      break
    }
  }
  if {$best_net eq [$input getNet]} {
    return 0
  }
  $input disconnect
  $input connect $best_net
  return 1
}

# The tree builder's wire buffers on long leaves left some leaves 80 to
# 100 ps after the rest of their tree (run r12: the stores' far registers).
# Each leaf buffer whose registers are late by more than the leaf tolerance
# is taken up its tree in the same way, never past a clock gate.
proc lift_late_leaves {} {
  global leaf_tolerance
  set leaf_sinks [dict create]
  set tree_sinks [dict create]
  foreach pin [top_registers] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set inst [$iterm getInst]
    if {[is_clock_gate $inst]} {
      continue
    }
    set driver [clock_driver $iterm]
    if {$driver eq "" || [is_clock_gate $driver]} {
      continue
    }
    lassign [gates_above $iterm] local tree
    set key [expr {$local eq "" ? $tree : $local}]
    dict lappend tree_sinks $key $pin
    dict lappend leaf_sinks [$driver getName] [list $key $pin]
  }
  set means [dict create]
  dict for {key pins} $tree_sinks {
    dict set means $key [mean_arrival $pins]
  }
  set lifted 0
  dict for {leaf entries} $leaf_sinks {
    set key  [lindex $entries 0 0]
    set pins [lmap entry $entries {lindex $entry 1}]
    set excess [expr {[mean_arrival $pins] - [dict get $means $key]}]
    if {$excess < $leaf_tolerance} {
      continue
    }
    if {[lift_leaf $leaf $excess]} {
      incr lifted
      utl::info FLW 28 [format "Leaf %s (%d registers, %.1f ps late in %s) moved." $leaf [llength $pins] $excess $key]
    }
  }
  estimate_parasitics -placement
  return $lifted
}

set lifted [lift_late_leaves]
utl::info FLW 29 "$lifted late leaves lifted."

# ============================================================================
# Branches of the top's side balanced
# ============================================================================

# Each load of the top's root buffer starts a branch: a regional gate or the
# tree builder's root tree of the ungated registers. The gates hang on the
# root buffer itself, ahead of that root tree, so each branch's registers
# are brought to the latest branch's mean arrival at the branch's entry.
proc branch_of {pin top_net} {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [$iterm getNet]
    if {$net eq $top_net} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    # A regional gate starts its own branch, even where the tree's repair
    # has put a wire buffer between it and the top's root.
    if {[string match u_gate_* [$driver getName]] && [string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]/CLK
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

set top_net  [[[$block findInst $top_root] findITerm Y] getNet]
set branches [dict create]
foreach pin [top_registers] {
  set entry [branch_of $pin $top_net]
  if {$entry ne ""} {
    dict lappend branches $entry $pin
  }
}
set latest 0.0
dict for {entry pins} $branches {
  set latest [expr {max($latest, [mean_arrival $pins])}]
}
dict for {entry pins} $branches {
  set before [mean_arrival $pins]
  set count [delay_to $entry [list mean_arrival $pins] $latest $clock_delay_buffer \
    clk_branch_[regsub -all {[^A-Za-z0-9]} $entry _]]
  utl::info FLW 19 [format "Branch %s: %d registers, %.1f ps, %d delay buffers, now %.1f ps." \
    $entry [llength $pins] $before $count [mean_arrival $pins]]
}

# ============================================================================
# Partition trunks matched
# ============================================================================

set target [tcl::mathfunc::max {*}[partition_arrivals]]
foreach part {0 1 2 3} {
  delay_to u_part$part/core_clk [list pin_arrival u_part$part/core_clk] $target $clock_match_buffer \
    clk_part${part}_match
}

# ============================================================================
# Top leaves and partition leaves to one arrival
# ============================================================================

# The side that arrives early is delayed at its root: the top's leaves after
# its root buffer, the partitions' leaves at their pins.
proc leaf_gap {} {
  global partition_latency
  return [expr {[top_mean_arrival] - [tcl::mathfunc::max {*}[partition_arrivals]] - $partition_latency}]
}
utl::info FLW 18 [format "Before balancing: partition pins at %s ps, top leaves at %.1f ps, partitions add %.1f ps." \
  [join [lmap arrival [partition_arrivals] {format %.1f $arrival}] {, }] [top_mean_arrival] $partition_latency]

# The top's side is delayed at its root buffer's input, each partition at
# its pin, with the trimmed delay chains above.
set partition_leaf [expr {[tcl::mathfunc::max {*}[partition_arrivals]] + $partition_latency}]
set delay_count 0
if {[top_mean_arrival] < $partition_leaf - $delay_tolerance} {
  set delay_count [delay_to $top_root/A top_mean_arrival $partition_leaf $clock_delay_buffer clk_top_delay]
} else {
  set top_leaf [top_mean_arrival]
  foreach part {0 1 2 3} {
    incr delay_count [delay_to u_part$part/core_clk [list pin_arrival u_part$part/core_clk] \
      [expr {$top_leaf - $partition_latency}] $clock_match_buffer clk_part${part}_delay]
  }
}
utl::info FLW 12 [format "Leaves: %d delay buffers, top leaves %.1f ps from the partitions' leaves." \
  $delay_count [leaf_gap]]
utl::info FLW 13 "Partition pins at [join [lmap arrival [partition_arrivals] {format %.1f $arrival}] {, }] ps."

# ============================================================================
# Leaves to the top's mean
# ============================================================================

# The branches are balanced by their means and the lifts by each tree's own
# mean, which left the top's leaves over 95 ps at SS (433 to 528 ps), wider
# than the partitions' flops. Each leaf driver whose registers lie on
# average more than the trim tolerance from the top's mean is now lifted if
# late, or delayed at its input if early and driving registers alone.
proc leaf_groups {} {
  set leaves [dict create]
  foreach pin [top_registers] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {[is_clock_gate [$iterm getInst]]} {
      continue
    }
    set driver [clock_driver $iterm]
    if {$driver ne ""} {
      dict lappend leaves [$driver getName] $pin
    }
  }
  return $leaves
}

proc drives_only {leaf pins} {
  set inst   [[ord::get_db_block] findInst $leaf]
  set output [expr {[is_clock_gate $inst] ? "GCLK" : "Y"}]
  return [expr {[llength [load_insts [[$inst findITerm $output] getNet]]] == [llength $pins]}]
}

proc trim_top_leaves {top_target} {
  global leaf_trim_tolerance clock_match_buffer
  set block   [ord::get_db_block]
  set lifted  0
  set delayed 0
  dict for {leaf pins} [leaf_groups] {
    set offset [expr {[mean_arrival $pins] - $top_target}]
    if {$offset > $leaf_trim_tolerance} {
      if {[lift_leaf $leaf $offset]} {
        incr lifted
        estimate_parasitics -placement
        utl::info FLW 52 [format "Leaf %s: %d registers %.1f ps late, lifted, now %.1f ps." \
          $leaf [llength $pins] $offset [expr {[mean_arrival $pins] - $top_target}]]
      }
    } elseif {$offset < -$leaf_trim_tolerance && [drives_only $leaf $pins]} {
      set input [clock_input [$block findInst $leaf]]
      set count [delay_to $leaf/[[$input getMTerm] getName] [list mean_arrival $pins] $top_target \
        $clock_match_buffer clk_trim_[regsub -all {[^A-Za-z0-9]} $leaf _]]
      incr delayed
      utl::info FLW 53 [format "Leaf %s: %d registers %.1f ps early, %d delay buffers, now %.1f ps." \
        $leaf [llength $pins] [expr {-$offset}] $count [expr {[mean_arrival $pins] - $top_target}]]
    }
  }
  utl::info FLW 58 [format "Top leaves at %.1f ps: %d lifted, %d delayed, mean now %.1f ps." \
    $top_target $lifted $delayed [top_mean_arrival]]
}

set top_target [top_mean_arrival]
trim_top_leaves $top_target

# ============================================================================
# SRAM lead
# ============================================================================

# Each SRAM clock pin is brought to the mean arrival of its input registers
# less the lead, which covers the SRAM's hold need at every corner.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc sram_input_registers {sram} {
  set registers {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        set driver [net_driver $net]
        if {$driver eq ""} {
          continue
        }
        if {[$driver findITerm CLK] ne "NULL"} {
          if {![is_clock_gate $driver]} {
            lappend registers [$driver getName]/CLK
          }
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [$input getNet]
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

foreach sram $srams {
  set name      [$sram getName]
  set registers [sram_input_registers $sram]
  if {[llength $registers] == 0} {
    utl::error FLW 54 "No input registers found for $name."
  }
  set target [expr {[mean_arrival $registers] - $sram_clock_lead}]
  set before [pin_arrival $name/clk]
  set count  [delay_to $name/clk [list pin_arrival $name/clk] $target $clock_match_buffer \
    clk_lead_[regsub -all {[^A-Za-z0-9]} $name _]]
  set pin $name/clk
  for {set index 0} {$index < $count} {incr index} {
    set buffer [driver_of $pin]
    join_store_fence $sram $buffer
    set pin $buffer/A
  }
  utl::info FLW 55 [format "%s: %d input registers at %.1f ps, clock pin %.1f ps, %d delay buffers, now %.1f ps." \
    $name [llength $registers] [mean_arrival $registers] $before $count [pin_arrival $name/clk]]
}
unset_case_analysis [get_ports {scan_mode scan_en}]

# ============================================================================
# scan_clk
# ============================================================================

# The scan_clk port drives only the clock mux, through a buffer at the port
# and a repeated branch.
set scan_net   [[$block findBTerm scan_clk] getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  lappend scan_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
set port_box [[$block findBTerm scan_clk] getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y   [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
insert_buffer -load_pins [get_pins $scan_loads] -buffer_cell $clock_root_buffer \
  -location [list $port_x $port_y] -buffer_name scan_clk_port -net_name scan_clk_port

foreach load $scan_loads {
  set count [repeater_branch $load $port_x $port_y $clock_delay_buffer $branch_offset \
    scan_clk_[regsub -all {[^A-Za-z0-9]} $load _]]
  utl::info FLW 56 "scan_clk branch to $load: $count repeaters."
}

# Each partition's scan_clk gate is placed at the core_clk pin and joins
# the trunk net, of those ahead of that pin, that brings the scan_clk pin
# nearest the core_clk pin's arrival, early rather than late. On the last
# buffer's input net, the gate's pin missed by -8 to +31 ps at placement
# (probe of this stage), since the last buffer can stand well before the
# pin. Arrivals are read with scan_mode free, so that core_clk passes the
# gate.
estimate_parasitics -placement
foreach entry $scan_pin_gates {
  lassign $entry part scan_gate input
  $scan_gate swapMaster [[ord::get_db] findMaster $scan_pin_gate_cell]
  set core_pin [[$block findInst u_part$part] findITerm core_clk]
  lassign [$core_pin getAvgXY] ok x y
  $scan_gate setLocation $x $y
  set gate_input [$scan_gate findITerm $input]

  set net [$core_pin getNet]
  set candidates [list $net]
  for {set step 0} {$step < 4} {incr step} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend candidates $net
  }

  # A net far up the trunk also takes the gate's wire, which held the
  # core_clk pins of partitions 0 and 3 back by 23 ps (probe of this
  # stage), so the score counts any growth of the core_clk pins' spread.
  set spread_before [pin_spread]
  set best_net   ""
  set best_score 1e9
  foreach net $candidates {
    if {[$gate_input getNet] ne "NULL"} {
      $gate_input disconnect
    }
    $gate_input connect $net
    estimate_parasitics -placement
    set gap [expr {[pin_arrival u_part$part/scan_clk] - [pin_arrival u_part$part/core_clk]}]
    set score [expr {($gap > 0 ? 2.0 * $gap : -$gap) + 2.0 * max(0.0, [pin_spread] - $spread_before)}]
    if {$score < $best_score} {
      set best_score $score
      set best_net   $net
      set best_gap   $gap
    }
  }
  $gate_input disconnect
  $gate_input connect $best_net
  estimate_parasitics -placement
  utl::info FLW 57 [format "Partition %d: scan_clk gate on %s, scan_clk pin %.1f ps from the core_clk pin." \
    $part [$best_net getName] $best_gap]
}

# ============================================================================
# Last trim and skew budget
# ============================================================================

# The SRAM leads and the scan_clk gates move the top's mean and some
# leaves, so the leaves are trimmed once more against the first target, in
# functional mode again.
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
trim_top_leaves $top_target

fence_clock_cells
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Legalization brings the tree's cells back into their fences, which
# spread the top's leaves from within the trim tolerance to 495.7 to
# 580.2 ps (run r23). The leaves are trimmed once more on the legal
# placement, and only the new delay buffers then move. On r23's placement
# that lifted 11 leaves and took the domain's estimate from 100.3 to
# 93.6 ps.
trim_top_leaves $top_target
fence_clock_cells
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement

# Each term of the domain's skew budget at SS (plan, section 5.3), as this
# stage estimates it with the late derate
set top_arrivals  [lmap pin [top_registers] {pin_arrival $pin}]
set sram_arrivals [lmap sram $srams {pin_arrival [$sram getName]/clk}]
set pin_arrivals  [partition_arrivals]
set inside_early  [dict get $partition_report ss_min]
set inside_late   [dict get $partition_report ss_max]
set top_early     [tcl::mathfunc::min {*}$top_arrivals]
set top_late      [tcl::mathfunc::max {*}$top_arrivals]
set sram_early    [tcl::mathfunc::min {*}$sram_arrivals]
set earliest [tcl::mathfunc::min $top_early $sram_early [expr {[tcl::mathfunc::min {*}$pin_arrivals] + $inside_early}]]
set latest   [tcl::mathfunc::max $top_late [expr {[tcl::mathfunc::max {*}$pin_arrivals] + $inside_late}]]
utl::info FLW 68 [format "Skew terms: inside a partition %.1f ps (budget 40), partition pins %.1f ps (15),\
 top leaves %.1f to %.1f ps, %.1f ps (25), SRAM clock pins %.1f ps ahead of the top's mean (40), domain %.1f ps (100)." \
  [expr {$inside_late - $inside_early}] [pin_spread] $top_early $top_late [expr {$top_late - $top_early}] \
  [expr {[top_mean_arrival] - [mean_arrival [lmap sram $srams {string cat [$sram getName] /clk}]]}] \
  [expr {$latest - $earliest}]]
