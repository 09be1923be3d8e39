# ============================================================================
# port_buffers.tcl : buffers for output ports, routed into the database
# ============================================================================

source [file dirname [info script]]/config.tcl

read_db $build_dir/5_2_route.odb
set db    [ord::get_db]
set block [ord::get_db_block]

# Timing repair may take a port's buffer away (UnbufferMove), which leaves
# the port on a register or gate (the partition's scan_out[3] in run r08).
# Each signal output whose net holds anything but one buffer (a BUF or HB
# cell) gets a buffer of its own beside the port, which drives the port
# alone; the net's other loads stay on the old driver. The new nets are
# routed into the routed database ahead of the timing ECO, which then sees
# them. Inputs are left as they are. Where the old net bears the port's
# name, it is renamed and the port's name goes to the new net. Otherwise the
# written netlist joins the old driver to the port as well, through an
# assign from the new net (top scan_out[0], run r22).
# A port whose one buffer stands further than port_buffer_reach from it gets
# a buffer beside it too. A timing view applies the external load at the
# port's driver, and flat timing at the far end of the driver's wire: with
# the top's scan_out[2] driven from 139 um away the two differed by 12.4 ps
# (run r25), and placement had left drivers up to 222 um from their ports.
set port_buffer_reach 20.0
proc bare_output_ports {} {
  set bare {}
  set reach [expr {round($::port_buffer_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 ||
        ![regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
      lappend bare $bterm
      continue
    }
    set port   [$bterm getBBox]
    set driver [[[lindex $iterms 0] getInst] getBBox]
    set distance [expr {abs(([$port xMin] + [$port xMax] - [$driver xMin] - [$driver xMax]) / 2) +
                        abs(([$port yMin] + [$port yMax] - [$driver yMin] - [$driver yMax]) / 2)}]
    if {$distance > $reach} {
      lappend bare $bterm
    }
  }
  return $bare
}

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

set bare [bare_output_ports]
if {[llength $bare] > 0} {
  set buffer_master [$db findMaster $port_buffer]
  eco_route_start
  set new_cells {}
  set touched   {}
  foreach bterm $bare {
    set old_net [$bterm getNet]
    set name    [$bterm getName]
    set clean   [regsub -all {[^A-Za-z0-9_]} $name _]
    set inst    [odb::dbInst_create $block $buffer_master port_buffer_$clean]
    if {[$old_net getName] eq $name} {
      $old_net rename port_source_$clean
      set new_net [odb::dbNet_create $block $name]
    } else {
      set new_net [odb::dbNet_create $block port_net_$clean]
    }
    $bterm disconnect
    $bterm connect $new_net
    [$inst findITerm A] connect $old_net
    [$inst findITerm Y] connect $new_net
    set box [$bterm getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    lappend touched $old_net $new_net
    utl::info FLW 24 "ECO: port buffer [$inst getName] on $name."
  }
  eco_route_retry $new_cells $touched $build_dir/5_3_ports_route_drc.rpt
}
utl::info FLW 25 "ECO: [llength $bare] port buffers added."

# Fill placed here needs its supply pins joined as well.
save_stage 5_3_ports.odb
