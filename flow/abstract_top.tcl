# ============================================================================
# abstract_top.tcl : top LEF with its supply pins on M9
# ============================================================================

source [file dirname [info script]]/config.tcl

set view_dir $build_dir/views
set supply_layer M9

# ============================================================================
# LEF
# ============================================================================

# The abstract gives the supply pins every layer of the grid, with its
# vias, from M1 to M9. The SoC joins the block only at its M9 straps,
# where the bumps land, so each supply pin keeps its M9 shapes alone and
# the via definitions that only those pins used are dropped. The
# obstructions still cover M1 to M9.
proc supply_pins_on_layer {text layer} {
  set lines  {}
  set used   {}
  set in_pin ""
  set keep   0
  foreach line [split $text "\n"] {
    if {$in_pin eq "" && [regexp {^  PIN (VDD|VSS)$} $line -> in_pin]} {
      set use [expr {$in_pin eq "VDD" ? "POWER" : "GROUND"}]
      lappend lines $line "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER $layer ;"
      set rects 0
      continue
    }
    if {$in_pin ne ""} {
      if {$line eq "  END $in_pin"} {
        if {$rects == 0} {
          utl::error FLW 70 "supply pin $in_pin has no shape on $layer"
        }
        lappend lines "    END" $line
        set in_pin ""
      } elseif {[regexp {^\s+LAYER (\S+) ;$} $line -> shape_layer]} {
        set keep [expr {$shape_layer eq $layer}]
      } elseif {[regexp {^\s+VIA } $line]} {
        set keep 0
      } elseif {$keep && [regexp {^\s+RECT } $line]} {
        lappend lines "        [string trim $line]"
        incr rects
      }
      continue
    }
    lappend lines $line
  }

  # Via definitions that no line refers to any more
  set body [join $lines "\n"]
  set kept {}
  set skip ""
  foreach line [split $body "\n"] {
    if {$skip eq "" && [regexp {^VIA (\S+)} $line -> name]} {
      if {![regexp "\\s[string map {. \\.} $name] ;" $body]} {
        set skip $name
        continue
      }
    }
    if {$skip ne ""} {
      if {$line eq "END $skip"} {
        set skip ""
      }
      continue
    }
    lappend kept $line
  }
  return [join $kept "\n"]
}

read_db $build_dir/6_final.odb
set raw_lef $view_dir/$level.abstract.lef
write_abstract_lef -bloat_occupied_layers $raw_lef
set handle [open $raw_lef]
set text [read $handle]
close $handle
set handle [open $view_dir/$level.lef w]
puts -nonewline $handle [supply_pins_on_layer $text $supply_layer]
close $handle
file delete $raw_lef
