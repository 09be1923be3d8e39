# ============================================================================
# eco1_edit.tcl : patch gates into the released partition database
# ============================================================================

source [file dirname [info script]]/../flow/config.tcl

read_db $::env(START_DB)
set db    [ord::get_db]
set block [ord::get_db_block]

# ============================================================================
# Edit list
# ============================================================================

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 201 "ECO: no instance $name in the released database."
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 202 "ECO: $inst_name has no pin $pin."
  }
  return $iterm
}

# A source is a new net by name, the net on a released pin, or a released
# net by name.
proc source_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set net [$block findNet [lindex $args 0]]
    }
    pin {
      set net [[find_iterm {*}$args] getNet]
    }
    net {
      set net [$block findNet [lindex $args 0]]
    }
    default {
      utl::error FLW 203 "ECO: unknown source kind $kind."
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 204 "ECO: no net for $kind $args."
  }
  return $net
}

set handle [open $::env(EDITS)]
set edits {}
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend edits $line
  }
}
close $handle

# Released nets whose pins change, by name
set touched [dict create]
set new_cells {}
set removed 0
set reconnected 0

# Sources are looked up before any removal, since a removed gate's pin
# can name a net that a new gate keeps.
foreach edit $edits {
  set args [lassign $edit command]
  switch $command {
    net {
      odb::dbNet_create $block [lindex $args 0]
      dict set touched [lindex $args 0] new
    }
    add {
      lassign $args name cell
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        utl::error FLW 205 "ECO: no master $cell."
      }
      lappend new_cells [odb::dbInst_create $block $master $name]
    }
    connect {
      set args [lassign $args inst_name pin]
      set net [source_net {*}$args]
      [find_iterm $inst_name $pin] connect $net
      dict set touched [$net getName] 1
    }
    reconnect {
      set args [lassign $args inst_name pin]
      set iterm [find_iterm $inst_name $pin]
      set old_net [$iterm getNet]
      set net [source_net {*}$args]
      $iterm disconnect
      $iterm connect $net
      dict set touched [$old_net getName] 1
      dict set touched [$net getName] 1
      incr reconnected
    }
    remove {
      set inst [find_inst [lindex $args 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      utl::error FLW 206 "ECO: unknown edit $command."
    }
  }
}

# Nets of removed gates that nothing drives or loads any more
set deleted {}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend deleted $name
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
utl::info FLW 207 "ECO: [llength $new_cells] cells added, $removed removed, $reconnected register pins reconnected, [llength $deleted] nets deleted."

# ============================================================================
# Placement of the new cells
# ============================================================================

# Each new cell starts at the mean of the released pins on its nets; a
# cell that only meets other new cells takes its neighbours' mean.
proc pin_point {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set points [dict create]
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_cells {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $new_names [$other_inst getName]]} {
          if {[dict exists $points [$other_inst getName]]} {
            lassign [dict get $points [$other_inst getName]] x y
            lappend xs $x
            lappend ys $y
          }
        } else {
          lassign [pin_point $other] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] > 0} {
      dict set points [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                                              [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $points [$inst getName]]} {
    utl::error FLW 208 "ECO: [$inst getName] meets no placed pin."
  }
  lassign [dict get $points [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Legalization
# ============================================================================

# Every released cell is locked, so that only the new cells move. Fill is
# lifted while they are legalized, and each fill cell that no new cell
# overlaps goes back under its own name and place.
set fill_masters [dict create]
foreach cell $fill_cells {
  dict set fill_masters $cell 1
}
set fill_removed {}
foreach inst [$block getInsts] {
  if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend fill_removed [list [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
  }
}
foreach entry $fill_removed {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Touched nets
# ============================================================================

set handle [open $build_dir/7_1_edit.nets w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
set handle [open $build_dir/7_1_edit.cells w]
foreach inst $new_cells {
  puts $handle [$inst getName]
}
close $handle

# ============================================================================
# Room for the routes
# ============================================================================

# A new cell under a released M2 wire has its pins reached only through
# that wire, so it moves to the nearest empty site that no released M2
# shape crosses (eco/eco_place.py).
write_def $build_dir/7_1_legal.def
set lef_args {}
foreach lef $cell_lefs {
  lappend lef_args --lef $lef
}
exec python3 $root_dir/eco/eco_place.py --def-in $build_dir/7_1_legal.def --wires $::env(START_DEF) \
  --nets $build_dir/7_1_edit.nets --cells $build_dir/7_1_edit.cells {*}$lef_args \
  --moves $build_dir/7_1_edit.moves >@ stdout 2>@ stderr
set handle [open $build_dir/7_1_edit.moves]
foreach line [split [string trim [read $handle]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name x y orient
  set inst [$block findInst $name]
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
}
close $handle

# Fill that a new cell does not overlap goes back under its own name.
set restored 0
foreach entry $fill_removed {
  lassign $entry name cell x y orient
  set master [$db findMaster $cell]
  set overlap 0
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin] &&
        $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
      set overlap 1
      break
    }
  }
  if {!$overlap} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
utl::info FLW 209 "ECO: [llength $fill_removed] fill cells lifted, $restored put back, [expr {[llength $fill_removed] - $restored}] under new cells."
check_placement -verbose

# Displacement of the new cells from their starting points
set total 0.0
set worst 0.0
foreach inst $new_cells {
  lassign [dict get $points [$inst getName]] x y
  lassign [$inst getLocation] px py
  set distance [expr {[ord::dbu_to_microns [expr {abs($px - $x) + abs($py - $y)}]]}]
  set total [expr {$total + $distance}]
  set worst [expr {max($worst, $distance)}]
}
utl::info FLW 210 [format "ECO: new cells moved %.2f um on average and %.2f um at most in legalization." \
  [expr {$total / max(1, [llength $new_cells])}] $worst]

global_connect
write_db $build_dir/7_1_edit.odb
write_def $build_dir/7_1_edit.def
