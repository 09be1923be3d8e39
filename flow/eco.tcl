# ============================================================================
# eco.tcl : threshold swaps found on the routed database
# ============================================================================

source [file dirname [info script]]/config.tcl

# The ECO runs in two rounds on the routed database. The first reads the
# database with its port buffers, trims clock pins and repairs; the second
# reads the first one's routed result, extracted again, and repairs only.
# Routing the first round's clock trims moved other branches of the same
# nets: the top's hold at FF read +4.0 ps on the first round's timing and
# -1.7 ps once its cells were routed (probe on r25's database).
set eco_in    [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_3_ports"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
# Names of the round's new cells and nets: eco_ in the first, eco2_ in the second.
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]
set eco_trims [expr {[info exists ::env(ECO_TRIMS)] ? $::env(ECO_TRIMS) : 1}]

set ::clock_tree_built 1
open_stage $eco_in.odb
set_propagated_clock [all_clocks]

# ============================================================================
# Parasitics of the routed design
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${eco_stage}_before.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/${eco_stage}_before.spef
}
source $flow_dir/report.tcl
report_stage ${eco_stage}_before

# ============================================================================
# Clock pin trims
# ============================================================================

set hold_fixes {}

# Buffers ahead of a clock pin, one at a time and up to three, each the
# size and flavour whose extracted arrival at SS brings the pin nearest its
# target. A buffer that brings the pin no nearer is taken out again. The
# cells go to the ECO's list with the hold cells.
set trim_cells {
  BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_SL BUFx4_ASAP7_75t_L
  BUFx4_ASAP7_75t_R HB1xp67_ASAP7_75t_R
}
proc trim_clock_pin {pin_name gap_command tolerance} {
  global trim_cells hold_fixes
  set block [ord::get_db_block]
  set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
  set term_name [lindex [split $pin_name /] end]
  set gap   [{*}$gap_command]
  set cells {}
  while {$gap < -$tolerance && [llength $cells] < 3} {
    set index [llength $cells]
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin_name] \
      -buffer_name ${::eco_prefix}_hold_[llength $hold_fixes]_$index -net_name ${::eco_prefix}_hold_net_[llength $hold_fixes]_$index
    set pin  [[$block findInst $inst_name] findITerm $term_name]
    set buffer ""
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
      }
    }
    set best_cell ""
    set best_gap  ""
    foreach cell $trim_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set trial [{*}$gap_command]
      if {$best_gap eq "" || abs($trial) < abs($best_gap)} {
        set best_cell $cell
        set best_gap  $trial
      }
    }
    # Taken out through the timer's own netlist edits, since odb's
    # destroy calls left the timer with freed objects (a crash later on).
    if {abs($best_gap) >= abs($gap)} {
      set in_net  [get_nets -of_objects [get_pins [$buffer getName]/A]]
      set out_net [get_nets -of_objects [get_pins $pin_name]]
      disconnect_pin $out_net [get_pins $pin_name]
      delete_instance [get_cells [$buffer getName]]
      delete_net $out_net
      connect_pin $in_net [get_pins $pin_name]
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $best_cell]
    lappend cells $best_cell
    set gap $best_gap
  }
  if {[llength $cells] > 0} {
    lappend hold_fixes [list $pin_name $cells]
  }
  return [list $gap $cells]
}

# Partition scan_clk pins
# In shift mode each partition's scan_clk pin must arrive within 25 ps of
# its core_clk pin, or the partition's own hold window no longer covers the
# paths between its two sides. The tree step matches the pins at placement,
# and routing moved a pin by up to 20 ps from there (run r19). A pin that
# leads by more than 8 ps here is trimmed. In functional mode the pin is
# held low, so its buffers change shift timing only. A hold cell there
# added over 80 ps.
proc scan_pin_gap {part} {
  set scan [get_property [get_pins u_part$part/scan_clk] arrival_max_rise]
  set core [get_property [get_pins u_part$part/core_clk] arrival_max_rise]
  return [expr {$scan - $core}]
}

if {$level eq "bf_top" && $eco_trims} {
  foreach part {0 1 2 3} {
    set first [scan_pin_gap $part]
    lassign [trim_clock_pin u_part$part/scan_clk [list scan_pin_gap $part] 8.0] gap cells
    utl::info FLW 71 [format "ECO: partition %d scan_clk pin %.1f ps from its core_clk pin, %.1f ps with %d buffers ahead of it." \
      $part $first $gap [llength $cells]]
  }
}

# Regional gates of the SRAM pairs and configuration
# Routing moved whole branches: the registers of the stores 0 and 3, their
# SRAM clock pins with them, came out 30 ps before the top's others, and
# the domain's skew read 112.7 ps at SS with those SRAM pins earliest (run
# r22). A regional gate whose registers lie more than 8 ps before the top's
# mean is trimmed at its clock pin, which moves its SRAMs' pins with them
# and keeps their lead. The setup and hold repairs below follow.
proc branch_clock_pins {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach branch $nets {
      foreach iterm [$branch getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set term   [[$iterm getMTerm] getName]
        if {[string match ICG* $master] && $term eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
          lappend next [[$inst findITerm Y] getNet]
        } elseif {$term eq "CLK"} {
          lappend pins [$inst getName]/CLK
        }
      }
    }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / max(1, [llength $pins])}]
}
proc branch_gap {pins target} {
  return [expr {[mean_arrival $pins] - $target}]
}

if {$level eq "bf_top" && $eco_trims} {
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
  set top_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_part* $name] && ![string match *u_macro* $name]} {
      lappend top_pins $name
    }
  }
  set top_mean [mean_arrival $top_pins]
  foreach gate {u_gate_sram0 u_gate_sram1 u_gate_sram2 u_gate_sram3 u_gate_cfg} {
    set gate_inst [[ord::get_db_block] findInst $gate.u_icg]
    set pins  [branch_clock_pins [[$gate_inst findITerm GCLK] getNet]]
    set first [branch_gap $pins $top_mean]
    lassign [trim_clock_pin $gate.u_icg/CLK [list branch_gap $pins $top_mean] 8.0] gap cells
    utl::info FLW 72 [format "ECO: %s, %d registers %.1f ps from the top's mean, %.1f ps with %d buffers ahead of its gate." \
      $gate [llength $pins] $first $gap [llength $cells]]
  }
  unset_case_analysis [get_ports {scan_mode scan_en}]
}
set trimmed_pins [llength $hold_fixes]

# ============================================================================
# Setup repair by threshold flavour only
# ============================================================================

# The flavours of a cell share its footprint and pins, so a swap keeps
# every wire. Rerouting touched nets instead made the router start over
# without its guides, with hundreds of thousands of markers, and the
# resizer's own footprint-matched repair crashes here. So each round moves
# the data cells of the failing setup paths one flavour faster, RVT to LVT
# to SLVT, and those of failing hold paths one flavour slower.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
set db [ord::get_db]
set swap_list {}

# One flavour step for every cell on the given paths, flops included only
# when asked: for hold a slower launch is what helps.
proc swap_paths {paths table with_flops} {
  global db swap_list
  # The cells are named first: a swap rebuilds the cell's pins, and the
  # paths' later points then crash the timer.
  set candidates {}
  set seen [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      # A port has no cell, and the timer's clock mark of a port crashes.
      if {[string first / [get_full_name $pin]] < 0} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend candidates [list $inst [get_property $pin is_clock]]
    }
  }

  set swapped 0
  foreach candidate $candidates {
    lassign $candidate inst is_clock
    set master [[$inst getMaster] getName]
    if {$table eq $::slower && [dict exists $::held_fast [$inst getName]]} {
      continue
    }
    if {[regexp {^(ICG|BUF.*_clk)} $master] || [string match clk* [$inst getName]]} {
      continue
    }
    if {!$with_flops && [regexp {^(SDF|DFF)} $master]} {
      continue
    }
    if {$is_clock && ![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    foreach {from to} $table {
      if {[string match *$from $master]} {
        set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$target ne "NULL"} {
          $inst swapMaster $target
          lappend swap_list [list [$inst getName] [$target getName]]
          incr swapped
        }
        break
      }
    }
  }
  return $swapped
}

# ============================================================================
# Slew repair by threshold flavour
# ============================================================================

# The extracted load of a long net came out up to a third above the
# global-route estimate, so a few nets pass the slew limit only here. Each
# driver of such a net moves one flavour faster, as far as SLVT, and the
# hold swaps below leave it alone.

# The pins over the slew limit at any corner
proc slew_pins {} {
  global build_dir eco_stage
  set report $build_dir/${eco_stage}_slew.rpt
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  foreach line $lines {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc slew_drivers {} {
  set drivers [dict create]
  foreach pin [slew_pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {$inst ne "NULL"} {
        dict set drivers [$inst getName] $inst
      }
    }
  }
  return [dict values $drivers]
}

set held_fast [dict create]
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  foreach inst [slew_drivers] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|BUF.*_clk)} $master] || [string match clk* $name]} {
      continue
    }
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$target ne "NULL" && $target ne [$inst getMaster]} {
          $inst swapMaster $target
          lappend swap_list [list $name [$target getName]]
          dict set held_fast $name 1
          incr swapped
        }
        break
      }
    }
  }
  if {$swapped == 0} {
    break
  }
}
utl::info FLW 31 "ECO: [dict size $held_fast] slew drivers swapped faster, [sta::max_slew_violation_count] slew misses left."

# A net whose far loads stay over the limit is slow in its wire rather than
# its driver, so those loads get a buffer of their own halfway between the
# driver and their centre, which halves the wire ahead of them. A buffer
# at the loads' centre left a 300 um scan input net of the top over the
# limit (run r34). It is routed in with the hold cells.
set slew_buffer BUFx4_ASAP7_75t_R
set slew_splits {}
set split_loads [dict create]
foreach pin [slew_pins] {
  if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} {
    continue
  }
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  dict lappend split_loads [$net getName] [get_full_name $pin]
}
dict for {net_name pins} $split_loads {
  set pins [lsort -unique $pins]
  set sum_x 0
  set sum_y 0
  foreach name $pins {
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] ok x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  foreach driver [get_pins -quiet -of_objects [get_nets $net_name] -filter "direction==output"] {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok driver_x driver_y
    set x [expr {($x + $driver_x) / 2.0}]
    set y [expr {($y + $driver_y) / 2.0}]
    break
  }
  set x [ord::dbu_to_microns [expr {round($x)}]]
  set y [ord::dbu_to_microns [expr {round($y)}]]
  set index [llength $slew_splits]
  insert_buffer -buffer_cell $slew_buffer -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name ${::eco_prefix}_slew_$index -net_name ${::eco_prefix}_slew_net_$index
  lappend slew_splits [list $pins $slew_buffer $x $y]
}
utl::info FLW 32 "ECO: [llength $slew_splits] nets split for slew."

set swaps 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped [swap_paths $paths $faster 0]
  incr swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# Where data cells alone leave a miss, the flops of those paths move too,
# and the hold swaps below leave them alone.
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set first [llength $swap_list]
  set swapped [swap_paths $paths $faster 1]
  foreach swap [lrange $swap_list $first end] {
    dict set held_fast [lindex $swap 0] 1
  }
  incr swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# A flop that still launches a failing path over a long wire gets a strong
# buffer beside it for all its loads, routed in with the slew buffers.
set launch_buffer BUFx4f_ASAP7_75t_SL
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  if {[string first / [get_full_name $start]] < 0} {
    continue
  }
  set flop [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {![regexp {^(SDF|DFF)} [[$flop getMaster] getName]]} {
    continue
  }
  foreach output [get_pins -of_objects [get_cells -of_objects $start] -filter "direction==output"] {
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"]
    if {[llength $loads] == 0} {
      continue
    }
    set pins [lmap load $loads {get_full_name $load}]
    lassign [[sta::sta_to_db_pin $output] getAvgXY] ok x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    set index [llength $slew_splits]
    insert_buffer -buffer_cell $launch_buffer -load_pins $loads -location [list $x $y] \
      -buffer_name ${::eco_prefix}_slew_$index -net_name ${::eco_prefix}_slew_net_$index
    lappend slew_splits [list $pins $launch_buffer $x $y]
    utl::info FLW 33 "ECO: [$flop getName] drives its [llength $pins] loads through a $launch_buffer."
  }
}

# The worst slack at a pin over every clock that reaches it: the timer
# returns one path per group, the functional one first.
proc worst_slack_at {pin delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_cell_delays {HB1xp67_ASAP7_75t_R 11.6 HB2xp67_ASAP7_75t_R 18.2 HB3xp67_ASAP7_75t_R 25.6 HB4xp67_ASAP7_75t_R 33.8}

# A flop that still captures a failing path, and whose own paths have room,
# takes its clock through a delay buffer of its own at its clock pin.
set skew_buffer BUFx2_ASAP7_75t_R
set skew_delay  25.0
foreach path [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 20 -endpoint_path_count 1] {
  set end [get_property $path endpoint]
  if {[string first / [get_full_name $end]] < 0} {
    continue
  }
  set flop [get_cells -of_objects $end]
  if {![regexp {^(SDF|DFF)} [get_property $flop ref_name]]} {
    continue
  }
  set room ""
  foreach output [get_pins -of_objects $flop -filter "direction==output"] {
    foreach later [find_timing_paths -path_delay max -scenes ss -from $output -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $later slack]
      if {$room eq "" || $slack < $room} {
        set room $slack
      }
    }
  }
  if {$room eq "" || $room < 3.0 * $skew_delay} {
    continue
  }
  # Each data input whose hold slack the delay would use up gets a hold
  # cell first.
  set guards {}
  foreach input [get_pins -of_objects $flop -filter "direction==input"] {
    if {[get_property $input is_clock]} {
      continue
    }
    set hold [worst_slack_at $input min]
    if {$hold eq ""} {
      continue
    }
    set need [expr {$skew_delay + 4.0 - $hold}]
    if {$need <= 0} {
      continue
    }
    set cell HB4xp67_ASAP7_75t_R
    foreach {name delay} $hold_cell_delays {
      if {$delay >= $need} {
        set cell $name
        break
      }
    }
    lappend guards [list [get_full_name $input] $cell]
  }
  set clock_pin [get_pins -of_objects $flop -filter "is_clock"]
  set name [get_full_name $clock_pin]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] ok x y
  set x [ord::dbu_to_microns $x]
  set y [ord::dbu_to_microns $y]
  set index [llength $slew_splits]
  insert_buffer -buffer_cell $skew_buffer -load_pins $clock_pin -location [list $x $y] \
    -buffer_name ${::eco_prefix}_slew_$index -net_name ${::eco_prefix}_slew_net_$index
  lappend slew_splits [list [list $name] $skew_buffer $x $y]
  foreach guard $guards {
    lassign $guard input cell
    insert_buffer -buffer_cell $cell -load_pins [get_pins $input] -buffer_name ${::eco_prefix}_hold_[llength $hold_fixes]_0 \
      -net_name ${::eco_prefix}_hold_net_[llength $hold_fixes]_0
    lappend hold_fixes [list $input [list $cell]]
  }
  utl::info FLW 34 "ECO: $name clocked through a $skew_buffer, its own paths [format %.1f $room] ps from setup."
}

# Hold misses at either corner, where setup has room to spare. The swaps
# keep a margin of 1 ps: a path at +0.4 ps here read -0.15 ps in sign-off
# after the port buffer's routing (partition, shift mode at SS).
# At the top, sign-off read 14 stream inputs 2.1 ps below this extraction
# (r15), so the margin there is 4 ps.
set eco_hold_margin 1.0
if {$level eq "bf_top"} {
  set eco_hold_margin 4.0
}
set hold_swaps 0
for {set round 0} {$round < 5} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set swapped [swap_paths $paths $slower 1]
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}
set setup_paths [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 10]
utl::info FLW 21 "ECO: $swaps setup and $hold_swaps hold threshold swaps, [llength $setup_paths] setup misses left."

# Hold cells
# A hold miss that the swaps leave gets hold cells at its endpoint, each
# the smallest that covers what is missing (delays at FF, first table
# point), tried here on the extracted timing. A cell is not added where the
# endpoint's setup slack lacks three times its delay at FF (about its
# delay at SS).
# The endpoints are named first: each insertion invalidates the paths.
# An output port's hold cell goes ahead of its port buffer.
proc hold_load_pin {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL"} {
    return $name
  }
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inputs {}
    foreach input [[$iterm getInst] getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] == 1} {
      set input [lindex $inputs 0]
      return [[$input getInst] getName]/[[$input getMTerm] getName]
    }
  }
  utl::warn FLW 30 "ECO: no hold cell at port $name, which has no buffer ahead of it."
  return ""
}
# Every endpoint within the margin is named, not only those that fail: the
# swaps can leave paths between 0 and the margin (r25: the top's core_clk
# hold at FF read +0.4 ps here and +0.05 ps after the ECO's routing).
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 100 -endpoint_path_count 1] {
  set pin_name [get_full_name [get_property $path endpoint]]
  set load     [hold_load_pin $pin_name]
  if {$load ne ""} {
    lappend hold_pins [list $pin_name $load]
  }
}
foreach {pin_name load} [concat {*}$hold_pins] {
  set cells {}
  for {set count 0} {$count < 4} {incr count} {
    set pin [get_ports -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_pins $pin_name]
    }
    set hold [worst_slack_at $pin min]
    set need [expr {$eco_hold_margin - $hold + 2.0}]
    if {$need <= 2.0} {
      break
    }
    set cell HB4xp67_ASAP7_75t_R
    foreach {name delay} $hold_cell_delays {
      if {$delay >= $need} {
        set cell $name
        break
      }
    }
    set setup [worst_slack_at $pin max]
    if {$setup ne "" && $setup < 3.0 * [dict get $hold_cell_delays $cell] + 5.0} {
      utl::warn FLW 26 "ECO: no hold cell at [get_full_name $pin]: setup slack $setup ps."
      break
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load] -buffer_name ${::eco_prefix}_hold_[llength $hold_fixes]_$count \
      -net_name ${::eco_prefix}_hold_net_[llength $hold_fixes]_$count
    lappend cells $cell
  }
  if {[llength $cells] > 0} {
    lappend hold_fixes [list $load $cells]
  }
}
set hold_paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 10]
utl::info FLW 27 "ECO: hold cells at [expr {[llength $hold_fixes] - $trimmed_pins}] endpoints, [llength $hold_paths] hold misses left."

report_stage $eco_stage

# Extraction drops the router's patches from the database in memory, so the
# swaps are applied to the routed database in a session of its own.
set handle [open $build_dir/$eco_stage.swaps w]
foreach swap $swap_list {
  puts $handle $swap
}
close $handle

set handle [open $build_dir/$eco_stage.split w]
foreach split $slew_splits {
  puts $handle $split
}
close $handle

set handle [open $build_dir/$eco_stage.hold w]
foreach fix $hold_fixes {
  puts $handle $fix
}
close $handle
