# ============================================================================
# repair.tcl : electrical and setup repair after global placement
# ============================================================================

source [file dirname [info script]]/config.tcl

open_stage 3_1_place_gp.odb

# ============================================================================
# Reset to the partitions
# ============================================================================

# In shift mode core_rst_n passes both levels' reset synchronizers, and its
# path to the partitions' registers has one core period in all. Each
# partition's reset pin gets a repeated branch of its own from the reset's
# driver, so that the top's part stays short: on the shared reset tree it
# took 405 ps of the 1032 ps path at SS (run r17, flat timing).
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

if {$level eq "bf_top"} {
  # The reset's own net, behind the buffers that placement added
  set block     [ord::get_db_block]
  set reset_net [[[$block findInst u_part0] findITerm core_rst_n] getNet]
  set reset_driver [net_driver_iterm $reset_net]
  while {$reset_driver ne "" && [string match BUF* [[[$reset_driver getInst] getMaster] getName]]} {
    set reset_net    [[[$reset_driver getInst] findITerm A] getNet]
    set reset_driver [net_driver_iterm $reset_net]
  }
  if {$reset_driver eq ""} {
    utl::error FLW 60 "No driver on [$reset_net getName], the partitions' reset."
  }
  set left_nets {}
  foreach part {0 1 2 3} {
    set iterm [[$block findInst u_part$part] findITerm core_rst_n]
    lappend left_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $reset_net
  }

  # Placement buffers left without loads go
  set removed 0
  # Nets in name order: a handle's text holds a memory address
  foreach name [lsort -unique [lmap net $left_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    while {$net ne $reset_net && [llength [$net getITerms]] == 1} {
      set inst [[net_driver_iterm $net] getInst]
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input_net
    }
  }
  utl::info FLW 61 "Partition reset pins moved to [$reset_net getName], $removed placement buffers removed."

  lassign [$reset_driver getAvgXY] ok x y
  set reset_x [ord::dbu_to_microns $x]
  set reset_y [ord::dbu_to_microns $y]
  set reset_pins [get_pins {u_part0/core_rst_n u_part1/core_rst_n u_part2/core_rst_n u_part3/core_rst_n}]
  insert_buffer -load_pins $reset_pins -buffer_cell $clock_root_buffer -location [list $reset_x $reset_y] \
    -buffer_name reset_part_root -net_name reset_part_root
  foreach part {0 1 2 3} {
    set count [repeater_branch u_part$part/core_rst_n $reset_x $reset_y $clock_root_buffer $branch_offset \
      reset_part$part]
    utl::info FLW 59 "Reset branch to u_part$part/core_rst_n: $count repeaters."
  }
}

# ============================================================================
# Slew, capacitance and fanout
# ============================================================================

estimate_parasitics -placement
set slew_margin 10
if {$level eq "bf_top"} {
  set slew_margin $top_slew_margin
}
repair_design -slew_margin $slew_margin -cap_margin 10

# ============================================================================
# Setup at SS
# ============================================================================

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

save_stage 3_2_place_repair.odb
