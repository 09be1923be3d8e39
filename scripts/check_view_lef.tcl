# ============================================================================
# check_view_lef.tcl : a level's LEF read back against its layout
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set level    $::env(LEVEL)
set lef_file $::env(LEF)
require_files [list $::env(BUILD_DIR)/6_final.odb $lef_file]

read_db $::env(BUILD_DIR)/6_final.odb
read_lef $lef_file

set block [ord::get_db_block]
set die   [$block getDieArea]

# ============================================================================
# Sides and supply layer of each level
# ============================================================================

# The pin sides that the floorplan scripts give each level
if {$level eq "bf_top"} {
  set supply_layer M9
  set north {s_axis_* core_clk core_rst_n stat_* scan_*}
  set south {fe* dfe_*}
} else {
  set supply_layer M6
  set north {bc_* wl_* ctl_* st_* core_clk core_rst_n scan_clk scan_en scan_mode
             {scan_in\[[0-2]\]} {scan_out\[[0-2]\]}}
  set south {fe_* dfe_clk dfe_rst_n {scan_in\[3\]} {scan_out\[3\]}}
}

# ============================================================================
# Macro
# ============================================================================

set master "NULL"
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq "NULL"} {
  verdict macro 0 "$lef_file holds no macro $level"
  finish
}
set size_ok [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}]
verdict macro [expr {$size_ok && [$master getType] eq "BLOCK"}] \
  [format "%s, class %s, %.3f x %.3f um against the die's %.3f x %.3f um" $level [$master getType] \
     [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
     [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]

# {layer x0 y0 x1 y1} of every shape of a pin, sorted
proc pin_shapes {pins} {
  set shapes {}
  foreach pin $pins {
    foreach box [$pin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

# ============================================================================
# Signal pins
# ============================================================================

# Each pin of the LEF against the pin of the same name in the database:
# direction and shapes equal, and on the side the floorplan gives it.
set signals {}
foreach term [$block getBTerms] {
  if {[$term getSigType] ni {POWER GROUND}} {
    dict set signals [$term getName] $term
  }
}
set missing    [dict keys $signals]
set unlike     {}
set wrong_side {}
set extra      {}
set sides      [dict create north 0 south 0]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $signals $name]} {
    lappend extra $name
    continue
  }
  set missing [lsearch -all -inline -not -exact $missing $name]
  set term [dict get $signals $name]
  set shapes [pin_shapes [$mterm getMPins]]
  set layout_shapes {}
  foreach bpin [$term getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[$mterm getIoType] ne [$term getIoType] || $shapes ne [lsort $layout_shapes]} {
    lappend unlike $name
  }
  set side ""
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$y1 == [$die yMax]} {
      set side north
    } elseif {$y0 == [$die yMin]} {
      set side south
    }
  }
  set wanted ""
  foreach {edge patterns} [list north $north south $south] {
    foreach pattern $patterns {
      if {$wanted eq "" && [string match $pattern $name]} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq "" || $side ne $wanted} {
    lappend wrong_side "$name ([expr {$side eq "" ? "inside" : $side}], [expr {$wanted eq "" ? "no side given" : "$wanted wanted"}])"
  } else {
    dict incr sides $side
  }
}
verdict signal_pins [expr {[llength $missing] == 0 && [llength $extra] == 0 && [llength $unlike] == 0}] \
  "[dict size $signals] pins in the layout; [llength $missing] missing from the LEF[expr {[llength $missing] ? " ([join [lrange $missing 0 4] {, }])" : ""}], [llength $extra] not in the layout[expr {[llength $extra] ? " ([join [lrange $extra 0 4] {, }])" : ""}], [llength $unlike] with other shapes or direction[expr {[llength $unlike] ? " ([join [lrange $unlike 0 4] {, }])" : ""}]"
verdict pin_sides [expr {[llength $wrong_side] == 0}] \
  "[dict get $sides north] on the north edge, [dict get $sides south] on the south edge[expr {[llength $wrong_side] ? "; off their side: [join [lrange $wrong_side 0 4] {, }]" : ""}]"

# ============================================================================
# Supply pins
# ============================================================================

set supply_detail {}
set supply_ok 1
foreach {net use} {VDD POWER VSS GROUND} {
  set mterm [$master findMTerm $net]
  if {$mterm eq "NULL"} {
    set supply_ok 0
    lappend supply_detail "$net missing"
    continue
  }
  set layers [lsort -unique [lmap shape [pin_shapes [$mterm getMPins]] {lindex $shape 0}]]
  if {[$mterm getSigType] ne $use || $layers ne [list $supply_layer]} {
    set supply_ok 0
  }
  lappend supply_detail "$net [$mterm getSigType] on [join $layers { }], [llength [pin_shapes [$mterm getMPins]]] shapes"
  set supply_shapes($net) [pin_shapes [$mterm getMPins]]
}
verdict supply_pins $supply_ok "[join $supply_detail {; }], $supply_layer wanted"

# Each bump point of the top's supply feed must land on an M9 shape of its
# own net's pin.
if {$level eq "bf_top"} {
  set handle [open $root_dir/signoff/bf_top.toml]
  set text [read $handle]
  close $handle
  set bump_detail {}
  set bump_off    {}
  set bump_ok     1
  foreach net {VDD VSS} {
    if {![regexp "sources\\.$net = \\\[(.*?)\\n\\\]" $text -> body] || ![info exists supply_shapes($net)]} {
      set bump_ok 0
      lappend bump_detail "no $net points or pin"
      continue
    }
    set points [regexp -all -inline {\["(M\d)", ([0-9.]+), ([0-9.]+)\]} $body]
    set count 0
    set off   0
    foreach {all layer x y} $points {
      incr count
      set x_dbu [ord::microns_to_dbu $x]
      set y_dbu [ord::microns_to_dbu $y]
      set landed 0
      foreach shape $supply_shapes($net) {
        lassign $shape shape_layer x0 y0 x1 y1
        if {$shape_layer eq $layer && $x_dbu >= $x0 && $x_dbu <= $x1 && $y_dbu >= $y0 && $y_dbu <= $y1} {
          set landed 1
        }
      }
      if {!$landed} {
        incr off
        lappend bump_off "$net ($x, $y)"
      }
    }
    if {$count == 0 || $off} {
      set bump_ok 0
    }
    lappend bump_detail "$net [expr {$count - $off}] of $count points on its pin"
  }
  verdict bump_points $bump_ok "[join $bump_detail {, }][expr {[llength $bump_off] ? "; off: [join [lrange $bump_off 0 3] {, }]" : ""}]"
}

# ============================================================================
# Obstructions
# ============================================================================

# Every routing layer up to the supply layer is covered over nine tenths
# of the outline at least, so that the SoC routes nothing across the block.
set outline_area [expr {double([$master getWidth]) * [$master getHeight]}]
set covered {}
foreach box [$master getObstructions] {
  if {double([$box getDX]) * [$box getDY] >= 0.9 * $outline_area} {
    lappend covered [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] ni $covered} {
    lappend open_layers [$layer getName]
  }
  if {[$layer getName] eq $supply_layer} {
    break
  }
}
verdict obstructions [expr {[llength $open_layers] == 0}] \
  [expr {[llength $open_layers] ? "not covered: [join $open_layers {, }]" : "M1 to $supply_layer covered over the outline"}]

finish
