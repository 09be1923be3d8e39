# ============================================================================
# synth.tcl : Yosys synthesis to ASAP7 cells
# ============================================================================

yosys -import

set level     $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file dirname [info script]]/platform.tcl

# ============================================================================
# Libraries
# ============================================================================

# Synthesis maps at the slow corner with LVT, RVT and SLVT offered to ABC.
# The flops, ties and later the clock buffers are LVT. The SLVT share is
# counted below and again after placement against its 35% ceiling.
set cell_libs [corner_libs ss]
set flop_lib  [lindex [corner_libs ss [lindex $vt_flavours 0]] 0]

foreach lib $cell_libs {
  read_liberty -lib -overwrite $lib
}

# The top sees the SRAM, by its only view, and the hardened partition, by
# its slow view, as black boxes.
if {$level eq "bf_top"} {
  read_liberty -lib $sram_lib
  read_liberty -lib [file dirname $build_dir]/bf_partition/views/bf_partition_ss.lib
}

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# ============================================================================
# Read and elaborate
# ============================================================================

set handle [open $::env(RTL_LIST)]
set rtl_files {}
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend rtl_files $line
  }
}
close $handle

read_slang -D SYNTHESIS --top $level {*}$rtl_files
chformal -remove
hierarchy -check -top $level

# ============================================================================
# Generic synthesis
# ============================================================================

# Adders go to gates through the Kogge-Stone carry map. The platform's
# full-adder cells are left out because they are slow at this period.
synth -top $level -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# ============================================================================
# Clock gates and flops
# ============================================================================

# Flops are named after their registers before mapping, because the scan
# flops drive QN through an inverter and would otherwise get private names.
yosys rename -wire -suffix _reg {t:$_*DFF*}

clockgate -pos $clock_gate ENA:CLK:GCLK -tie_lo SE

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# ============================================================================
# Logic mapping
# ============================================================================

setundef -zero

set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -D 941 {*}$liberty_args {*}$dont_use_args -constr $constraints

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo

# ============================================================================
# Test enables
# ============================================================================

# Every clock gate opens on scan_en, the synthesized ones as well as the
# wrapped regional gates, so that no gate drops edges while the chains shift.
yosys cd $level
foreach cell [tee -q -s result.string select -list t:ICG*] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..
opt_clean -purge

# ============================================================================
# Names and netlist
# ============================================================================

yosys rename -wire
check -assert -mapped
tee -q -o $build_dir/1_synth_stat.txt stat {*}$liberty_args

proc cell_count {pattern} {
  return [llength [tee -q -s result.string select -list $::level/t:$pattern]]
}

set total [cell_count *]
set report [open $build_dir/1_synth_cells.rpt w]
puts $report [format "%-12s %8d" total $total]
puts $report [format "%-12s %8d" flops [cell_count DFF*]]
puts $report [format "%-12s %8d" clock_gates [cell_count ICG*]]
foreach flavour $vt_flavours {
  set count [cell_count *_ASAP7_75t_$flavour]
  puts $report [format "%-12s %8d  %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
close $report
# The netlist is replaced only when it differs, so that a change that
# leaves the logic as it was, such as a renamed local name, keeps every
# later stage of the build.
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v.new
set netlist $build_dir/1_synth.v
if {[file exists $netlist] && ![catch {exec cmp -s $netlist $netlist.new}]} {
  file delete $netlist.new
  log "1_synth.v unchanged"
} else {
  file rename -force $netlist.new $netlist
}
