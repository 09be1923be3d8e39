# ============================================================================
# pdn_top.tcl : top power grid, mesh on M8 and M9
# ============================================================================

source [file dirname [info script]]/config.tcl

open_stage 2_1_floorplan.odb

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid and mesh
# ============================================================================

# Rails and M5/M6 straps feed the top's own rows. M7 straps cross the whole
# core, partitions included, and carry the M8 and M9 mesh down. The via
# pitches keep the V6 and V8 arrays at the deck's cut spacing.
# M8 and M9 run just under their 2 um width limit every 10 um, since the
# thin M9 held most of the drop at the partitions when it was 1.6 um wide
# every 20 um. Each bump point then lies on an M9 strap of its net, and
# the M8 offset puts a V8 array of that net under it: a bump 4 um from its
# nearest V8 read 0.6% more drop.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.9   -spacing 1.0   -pitch 10.0 -offset 6.39
add_pdn_stripe -grid core -layer M9 -width 1.9   -spacing 1.3   -pitch 10.0 -offset 3.6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Macros
# ============================================================================

# The partitions' M6 pins join the M7 straps that cross them.
define_pdn_grid -name partitions -macro -cells bf_partition -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# The SRAMs' M4 rails join the M5 straps that cross them.
define_pdn_grid -name srams -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

save_stage 2_floorplan.odb
