# ============================================================================
# platform.tcl : ASAP7 library, LEF and cell lists
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

# ============================================================================
# Threshold flavours
# ============================================================================

# LVT comes first, so flops, tie cells and clock buffers are LVT.
set vt_flavours {L R SL}
set vt_names    {L LVT R RVT SL SLVT}

# ============================================================================
# Corners
# ============================================================================

set corner_codes {ss SS ff FF tt TT}

proc corner_libs {corner {flavours {}}} {
  global lib_dir corner_codes vt_flavours vt_names
  if {$flavours eq {}} {
    set flavours $vt_flavours
  }
  set code [dict get $corner_codes $corner]
  set files {}
  foreach flavour $flavours {
    set vt [dict get $vt_names $flavour]
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_211120.lib.gz
    }
  }
  return $files
}

# ============================================================================
# Physical views
# ============================================================================

set tech_lef     $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs    {}
foreach flavour $vt_flavours {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set sram_lef     $lef_dir/fakeram_256x64.lef
set sram_lib     $lib_dir/fakeram_256x64.lib

# ============================================================================
# Cell choices
# ============================================================================

# The platform bars the weakest drives to ease congestion. DFFHQx4 and
# DFFLQx4 are barred too, because they have no scan twin.
set dont_use_cells {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICG*
  DFFHQx4*
  DFFLQx4*
}

set site_name    asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_L
set tie_hi       {TIEHIx1_ASAP7_75t_L H}
set tie_lo       {TIELOx1_ASAP7_75t_L L}
set clock_gate   ICGx1_ASAP7_75t_R
set hold_buffer  BUFx2_ASAP7_75t_L
set port_buffer  BUFx4_ASAP7_75t_L

# Each plain flop and the scan flop that replaces it, same drive, same QN.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}

# The scan twin of a plain flop master, or an empty string if it has none.
proc scan_twin {master_name} {
  global scan_twins
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> base flavour]} {
    return ""
  }
  if {![dict exists $scan_twins $base]} {
    return ""
  }
  return [dict get $scan_twins $base]$flavour
}
