# ============================================================================
# eco_apply.tcl : threshold swaps applied to the routed database
# ============================================================================

source [file dirname [info script]]/config.tcl

# The round's input and output, as in eco.tcl.
set eco_in    [expr {[info exists ::env(ECO_IN)] ? $::env(ECO_IN) : "5_3_ports"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
# Names of the round's new cells and nets: eco_ in the first, eco2_ in the second.
set eco_prefix [expr {[info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco"}]

read_db $build_dir/$eco_in.odb
set db     [ord::get_db]
set block  [ord::get_db_block]
set handle [open $build_dir/$eco_stage.swaps]
set count  0
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  [$block findInst $name] swapMaster [$db findMaster $master]
  incr count
}
close $handle
utl::info FLW 22 "ECO: $count threshold swaps applied."

# The router can stop on a pin that it finds without an access point
# (DRT-1231), on a net that the ECO did not touch (partition, run r25).
# That net loses its wires as well and the routing starts again, at most
# three times.
proc eco_route_retry {new_cells nets drc_report} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {eco_route_finish $new_cells $nets $drc_report} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {$attempt == 3 || [llength $pins] == 0} {
      error $message
    }
    foreach {line pin_name} $pins {
      set pin_name  [string map {\\ ""} $pin_name]
      set inst_name [join [lrange [split $pin_name /] 0 end-1] /]
      set inst      [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [regsub -all {([][])} $inst_name {\\\1}]]
      }
      if {$inst eq "NULL"} {
        error "$message: no instance $inst_name"
      }
      set net [[$inst findITerm [lindex [split $pin_name /] end]] getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend nets $net
      utl::warn FLW 73 "ECO route: $pin_name had no access point, its net [$net getName] is routed again."
    }
    eco_route_start
  }
}

# Slew buffers and hold cells
set handle    [open $build_dir/$eco_stage.split]
set slew_splits [split [string trim [read $handle]] "\n"]
close $handle
set handle    [open $build_dir/$eco_stage.hold]
set hold_fixes [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $hold_fixes] + [llength $slew_splits] > 0} {
  read_corner_libs $flow_corners
  eco_route_start
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set touched {}
  set index 0
  foreach split $slew_splits {
    lassign $split pins cell x y
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
      -buffer_name ${::eco_prefix}_slew_$index -net_name ${::eco_prefix}_slew_net_$index
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $pins 0]]]]
    incr index
  }
  set fix_index 0
  foreach fix $hold_fixes {
    lassign $fix pin_name cells
    set pin [get_pins $pin_name]
    set count 0
    foreach cell $cells {
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${::eco_prefix}_hold_${fix_index}_$count \
        -net_name ${::eco_prefix}_hold_net_${fix_index}_$count
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
      incr count
    }
    incr fix_index
  }
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend new_cells $inst
    }
  }
  # Nets in name order: a handle's text holds a memory address
  set touched [lmap name [lsort -unique [lmap net $touched {$net getName}]] {$block findNet $name}]
  eco_route_retry $new_cells $touched $build_dir/${eco_stage}_route_drc.rpt
  utl::info FLW 28 "ECO: [llength $new_cells] new cells, [llength $slew_splits] slew buffers and hold cells at [llength $hold_fixes] endpoints."
}

# Fill placed here needs its supply pins joined as well.
save_stage $eco_stage.odb
