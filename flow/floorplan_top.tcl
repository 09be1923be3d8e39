# ============================================================================
# floorplan_top.tcl : top outline, macros, pins, regions and taps
# ============================================================================

source [file dirname [info script]]/config.tcl

# ============================================================================
# Netlist
# ============================================================================

read_corner_libs $flow_corners
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
read_lef $partition_dir/views/bf_partition.lef
read_verilog $build_dir/1_synth.v
link_design $level
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]

# ============================================================================
# Outline
# ============================================================================

# The partitions stand in a row along the south edge with 8 um channels,
# above a strip for the front-end port buffers.
# The north band holds the SRAM pairs and the shared logic, and its lower
# part carries the broadcast east and west into the partitions' north
# edges. At 8.1 um that band overflowed on M2, M4 and M6 at global route
# (run r09), so it is 16.2 um.
set partition_master [$db findMaster bf_partition]
set sram_master      [$db findMaster fakeram_256x64]
set partition_w      [ord::dbu_to_microns [$partition_master getWidth]]
set partition_h      [ord::dbu_to_microns [$partition_master getHeight]]
set sram_w           [ord::dbu_to_microns [$sram_master getWidth]]
set sram_h           [ord::dbu_to_microns [$sram_master getHeight]]

set core_margin      2.16
set channel          8.0
set broadcast_band   16.2
set site_width       0.054
set row_height       0.270

proc snap {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

set core_w [snap [expr {4 * $partition_w + 3 * $channel}] [expr {4 * $site_width}]]
# Below the partitions lie four rows for the front-end port buffers, with
# the 2 um macro halo above them. On the bare 2 um strip the buffers went
# to the channels, and their wires ran under partitions 0 and 3 to reach
# them, overflowing global routing there (M2 and M3, about 3,800).
set front_end_rows  4
set front_end_strip [expr {($front_end_rows + 8) * $row_height}]
set core_h [snap [expr {$front_end_strip + $partition_h + $broadcast_band + $sram_h}] [expr {2 * $row_height}]]
# Frozen outline, which the stack above must fit
lassign $top_outline die_w die_h
if {$core_w + 2 * $core_margin > $die_w + 1e-6 || $core_h + 2 * $core_margin > $die_h + 1e-6} {
  utl::error FLW 67 [format "The floorplan needs %.3f x %.3f um, over the frozen outline %.3f x %.3f um." \
    [expr {$core_w + 2 * $core_margin}] [expr {$core_h + 2 * $core_margin}] $die_w $die_h]
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_margin $core_margin [expr {$die_w - $core_margin}] [expr {$die_h - $core_margin}]] \
  -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ============================================================================
# Partitions
# ============================================================================

# West to east in group order, flush with the south edge of the core, on
# the site and row grid.
set partition_x {}
foreach group {0 1 2 3} {
  set x [snap [expr {$core_margin + $group * ($partition_w + $channel)}] $site_width]
  lappend partition_x $x
  place_macro -macro_name u_part$group -location [list $x [expr {$core_margin + $front_end_strip}]] -orientation R0
}

# ============================================================================
# SRAM pairs
# ============================================================================

# Each pair stands above its partition against the north edge of the core.
# SRAM A is mirrored so that its pins face east and those of SRAM B west,
# both toward the weight store between them.
set store_gap 16.0
set sram_y    [expr {$die_h - $core_margin - $sram_h}]
set sram_y    [expr {floor($sram_y / $row_height) * $row_height}]

proc sram_of {group side} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64" &&
        [string match "u_store${group}.u_sram_${side}.*" [$inst getName]]} {
      return [$inst getName]
    }
  }
  utl::error FLW 20 "No SRAM $side in group $group."
}

foreach group {0 1 2 3} x [lrange $partition_x 0 end] {
  set centre [expr {$x + $partition_w / 2}]
  set a_x    [snap [expr {$centre - $store_gap / 2 - $sram_w}] $site_width]
  set b_x    [snap [expr {$centre + $store_gap / 2}] $site_width]
  place_macro -macro_name [sram_of $group a] -location [list $a_x $sram_y] -orientation MY
  place_macro -macro_name [sram_of $group b] -location [list $b_x $sram_y] -orientation R0
}

# ============================================================================
# Ties and pins
# ============================================================================

repair_tie_fanout -separation 0 [lindex $tie_lo 0]/[lindex $tie_lo 1]
repair_tie_fanout -separation 0 [lindex $tie_hi 0]/[lindex $tie_hi 1]

source $flow_dir/pins_top.tcl
place_pins -hor_layers M4 -ver_layers $pin_layer {*}$pin_exclusions

# ============================================================================
# Regions
# ============================================================================

# The stream input, decoder, schedule, symbol timer, clock root and regional
# gates are held between SRAM pairs 1 and 2, below the stream pins. Each
# weight store is held between the two SRAMs of its pair.
proc fence {name box patterns} {
  set block  [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  set group  [odb::dbGroup_create $region $name]
  set count  0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  # Synthesis flattens the logic, so only registers keep their module's
  # name. Each fenced register takes the gate that drives its D along:
  # left outside, the schedule table's write gates sat in the broadcast
  # band, 20 to 40 um below their registers, and global routing read the
  # table's write paths 0.8 ns short (run r12 probe).
  set members [$group getInsts]
  foreach inst $members {
    set d_pin [$inst findITerm D]
    if {$d_pin eq "NULL" || [$d_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$d_pin getNet] getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [$driver getGroup] eq "NULL" && ![[$driver getMaster] isBlock] &&
          ![regexp {^(SDF|DFF|ICG)} [[$driver getMaster] getName]]} {
        $group addInst $driver
        incr count
      }
    }
  }

  # Gates fed only from the fence join it, level by level. Left outside,
  # the schedule table's read multiplexer and the decoder's output logic,
  # about 700 gates, packed along the fence's south edge at 70 to 78% and
  # overflowed global routing there (46 of 46, probe of this stage).
  for {set pass 0} {$pass < 12} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$inst getGroup] ne "NULL" || [$master isBlock] || [$master getType] ne "CORE" ||
          [regexp {^(SDF|DFF|ICG)} [$master getName]]} {
        continue
      }
      set inputs 0
      set inside 1
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        incr inputs
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver eq "" || [$driver getGroup] ne $group} {
          set inside 0
          break
        }
      }
      if {$inside && $inputs} {
        $group addInst $inst
        incr count
        incr joined
      }
    }
    if {!$joined} {
      break
    }
  }
  utl::info FLW 21 "Region $name holds $count cells."
}

set macro_halo 2.0
set band_low   [expr {$core_margin + $front_end_strip + $partition_h + $macro_halo}]
set band_high  [expr {$die_h - $core_margin}]

set pair1_east [expr {[lindex $partition_x 1] + $partition_w / 2 + $store_gap / 2 + $sram_w + $macro_halo}]
set pair2_west [expr {[lindex $partition_x 2] + $partition_w / 2 - $store_gap / 2 - $sram_w - $macro_halo}]
# The shared logic stands between the two SRAM pairs, above the broadcast
# band: placed in the band, its schedule table and decoder filled it to 76%
# beside the broadcast registers (run r11). The clock mux and the regional
# gates with their enable registers keep the band's middle, beside the
# partition trunks, in a 6 um column: they fill 7 um2, and a fence across
# the band's middle pushed the broadcast logic into two dense wedges at its
# sides, where global routing overflowed (704 against 145, run r13).
set band_middle [expr {($pair1_east + $pair2_west) / 2}]
fence clock_root [list [expr {$band_middle - 3.0}] $band_low [expr {$band_middle + 3.0}] [expr {$sram_y - $macro_halo}]] \
  {u_core_clk_mux* root_clk* u_gate_*}
fence shared_logic [list $pair1_east [expr {$sram_y - $macro_halo}] $pair2_west $band_high] \
  {u_stream_in.* u_cfg_decoder.* u_schedule.* u_symbol_timer.* u_core_reset_sync.*}

foreach group {0 1 2 3} x $partition_x {
  set centre [expr {$x + $partition_w / 2}]
  fence store$group [list [expr {$centre - $store_gap / 2 + $macro_halo}] $sram_y \
                          [expr {$centre + $store_gap / 2 - $macro_halo}] $band_high] \
    [list u_store${group}.*]
}

# ============================================================================
# Taps
# ============================================================================

# Rows stop 2 um short of every macro, which keeps the macro pins clear and
# leaves room for the SRAM input hold buffers beside them.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ============================================================================
# Scan flops
# ============================================================================

source $flow_dir/scan_swap.tcl

report_design_area
save_stage 2_1_floorplan.odb
