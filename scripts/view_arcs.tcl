# ============================================================================
# view_arcs.tcl : the top's timing view against flat timing
# ============================================================================

source [file dirname [file normalize [info script]]]/timing_design.tcl

set corner    $::env(CORNER)
set arcs_file $::env(ARCS)
set side      [expr {[info exists ::env(SIDE)] ? $::env(SIDE) : "model"}]
set tolerance 10.0

# Ports timed on both sides, with the clock of each in functional mode.
# Chains 2 and 5 are partition 0's first core chain and its front-end
# chain, so those arcs pass through the partition's own view.
set arc_ports {
  s_axis_tdata[0]   core_clk
  s_axis_tvalid     core_clk
  scan_in[0]        core_clk
  scan_in[2]        core_clk
  scan_in[5]        dfe_clk0
  s_axis_tready     core_clk
  stat_overflow[0]  core_clk
  scan_out[2]       core_clk
  fe0_data[0]       dfe_clk0
  fe3_valid         dfe_clk3
}

# Setup and hold slack of the paths from an input or to an output, timed
# at zero delay outside, in ps. Empty where no path is constrained.
proc port_slacks {port_name clock} {
  set port [get_ports $port_name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock $clock $port
    set through [list -from $port]
  } else {
    set_output_delay 0 -clock $clock $port
    set through [list -to $port]
  }
  set slacks {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
      return {}
    }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

# The terms outside the block, the same on both sides: the port loads and
# resets of the top's base constraints, without its driving cells and
# without derates.
proc read_outside_terms {} {
  global root_dir
  foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command ${command}_kept
    proc $command {args} {}
  }
  read_sdc $root_dir/constraints/bf_top_base.sdc
  foreach command {::set_driving_cell ::sta::set_driving_cell} {
    rename $command {}
    rename ${command}_kept $command
  }
  unset_timing_derate
}

# ============================================================================
# Model: two copies of the view, placed side by side
# ============================================================================

if {$side eq "model"} {
  set lef_file  $::env(LEF)
  set model_lib $::env(MODEL_LIB)
  set min_lib   $::env(MODEL_MIN_LIB)
  require_files [list $lef_file $model_lib $min_lib]
  file delete $arcs_file

  # The setup view times the late paths and the hold view the early ones,
  # as the SoC reads them.
  read_lef $tech_lef
  read_lef $lef_file
  read_liberty -max $model_lib
  read_liberty -min $min_lib

  # The wrapper's ports for the first copy carry the view's own names, so
  # that the top's clock constraints apply unchanged, and those for the
  # second copy a prefix.
  set master "NULL"
  foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster bf_top] ne "NULL"} {
      set master [$lib findMaster bf_top]
    }
  }
  set widths [dict create]
  set directions [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set index -1
    regexp {^(.+)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$mterm getIoType]]
    if {![dict exists $widths $name] || $index + 1 > [dict get $widths $name]} {
      dict set widths $name [expr {$index + 1}]
    }
  }
  set declarations {}
  set ports {}
  foreach copy {0 1} {
    set prefix [expr {$copy ? "b1_" : ""}]
    set connections {}
    dict for {name width} $widths {
      set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
      lappend declarations "  [dict get $directions $name] $range$prefix$name;"
      lappend ports $prefix$name
      lappend connections ".$name\($prefix$name\)"
    }
    lappend instances "  bf_top u_block$copy ([join $connections {, }]);"
  }
  set wrapper [file rootname $arcs_file].wrapper.v
  set handle [open $wrapper w]
  puts $handle "module soc_pair ([join $ports {, }]);"
  puts $handle [join $declarations "\n"]
  puts $handle [join $instances "\n"]
  puts $handle "endmodule"
  close $handle

  read_verilog $wrapper
  link_design soc_pair
  set block [ord::get_db_block]
  set width  [$master getWidth]
  set height [$master getHeight]
  set gap    [ord::microns_to_dbu 20]
  set die [odb::Rect]
  $die init 0 0 [expr {2 * $width + 3 * $gap}] [expr {$height + 2 * $gap}]
  $block setDieArea $die
  foreach copy {0 1} {
    set inst [$block findInst u_block$copy]
    $inst setLocation [expr {$gap + $copy * ($width + $gap)}] $gap
    $inst setPlacementStatus FIRM
  }
  set unlinked {}
  foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
      lappend unlinked [get_full_name $inst]
    }
  }

  # Every signal pin of the LEF has a pin of the same name in the view.
  set lib_cell [[get_cells u_block0] liberty_cell]
  set untimed {}
  set pin_count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr pin_count
      if {$lib_cell eq "NULL" || [$lib_cell find_liberty_port [$mterm getName]] eq "NULL"} {
        lappend untimed [$mterm getName]
      }
    }
  }
  verdict wrapper [expr {[llength $unlinked] == 0 && [llength [get_cells *]] == 2 && [llength $untimed] == 0}] \
    "two copies of bf_top linked to [file tail $model_lib] and [file tail $min_lib] and placed from [file tail $lef_file], $pin_count pins each[expr {[llength $unlinked] ? "; without a model: [join $unlinked {, }]" : ""}][expr {[llength $untimed] ? "; LEF pins not in the view: [join [lrange $untimed 0 4] {, }]" : ""}]"

  # The view holds the block's clock insertion as clock tree paths on its
  # clock pins, which the timer counts only for a propagated clock. With
  # an ideal one it takes them out, and every arc loses the block's tree.
  # The view's output arcs run along the load, so the wrapper's ports
  # carry the flat design's port loads. The wrapper holds no SRAM, so the
  # SRAM derate of the base constraints names nothing.
  source $root_dir/constraints/bf_top_clocks.sdc
  suppress_message STA 354
  read_outside_terms
  set_propagated_clock [all_clocks]
  set lines {}
  foreach {port clock} $arc_ports {
    set slacks [port_slacks $port $clock]
    if {$slacks eq ""} {
      verdict arcs_model 0 "no constrained path at $port in [file tail $model_lib]"
      finish
    }
    lappend lines [format "%s\t%s\t%.2f\t%.2f" $port $clock {*}$slacks]
  }
  set handle [open $arcs_file w]
  puts $handle [join $lines "\n"]
  close $handle
  verdict arcs_model 1 "[llength $lines] ports timed on the view, written to [file tail $arcs_file]"
  finish
}

# ============================================================================
# Flat: both levels' netlists and SPEF of the same corner
# ============================================================================

# The views were written with the clocks propagated, the exceptions of the
# functional constraints, scan_en free and neither driving cells nor port
# loads. The flat design is timed under the same terms, with the port
# loads that the wrapper carries too. write_timing_model gives nominal
# arcs, whatever derates the session holds, so that the SoC derates the
# block as a whole. Both sides are therefore compared without derates.
require_files [list $arcs_file]
read_flat [list $corner]
stop_on_unmatched
set ::clock_tree_built 1
source $root_dir/constraints/bf_top_clocks.sdc
set_case_analysis 0 [get_ports scan_mode]
read_outside_terms
set_propagated_clock [all_clocks]

set handle [open $arcs_file]
set model_lines [split [string trim [read $handle]] "\n"]
close $handle
if {[llength $model_lines] != [llength $arc_ports] / 2} {
  verdict arcs_flat 0 "[llength $model_lines] model arcs in [file tail $arcs_file], [expr {[llength $arc_ports] / 2}] expected"
  finish
}

foreach line $model_lines {
  if {![regexp {^(\S+)\t(\S+)\t(-?[0-9.]+)\t(-?[0-9.]+)$} $line -> port clock model_setup model_hold]} {
    verdict arcs_flat 0 "unparsed model arc: $line"
    finish
  }
  set slacks [port_slacks $port $clock]
  if {$slacks eq ""} {
    verdict arc_$port 0 "no constrained path at $port in the flat design"
    continue
  }
  lassign $slacks flat_setup flat_hold
  set setup_gap [expr {$model_setup - $flat_setup}]
  set hold_gap  [expr {$model_hold - $flat_hold}]
  verdict arc_$port [expr {abs($setup_gap) <= $tolerance && abs($hold_gap) <= $tolerance}] \
    [format "%s setup %.1f ps view, %.1f flat (%+.1f); hold %.1f view, %.1f flat (%+.1f); within %.0f ps wanted" \
       $clock $model_setup $flat_setup $setup_gap $model_hold $flat_hold $hold_gap $tolerance]
}

# ============================================================================
# Arcs through the SRAMs
# ============================================================================

# The integration notes take every arc of the view as resting on the
# standard cells and the partition's views alone. That holds only while
# no data input reaches an SRAM pin before a register, and no output is
# driven from an SRAM without one.
set sram_cell [file rootname [file tail $sram_lib]]
set reached {}
foreach cell [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -flat] {
  if {[get_property $cell ref_name] eq $sram_cell} {
    lappend reached "[get_full_name $cell] from an input"
  }
}
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  if {[get_property $cell ref_name] eq $sram_cell} {
    lappend reached "[get_full_name $cell] to an output"
  }
}
verdict sram_boundary [expr {[llength $reached] == 0}] \
  [expr {[llength $reached] ? "SRAMs on boundary paths: [join [lrange $reached 0 4] {, }]" \
                            : "no SRAM between a port and its first or last register"}]
finish
