# Top power grid: spine rails, die straps on M7 to M9, slices joined at their M6 straps

source flow/top/load.tcl
open_stage 2_3_taps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and die straps
# The M9 straps come in pairs under each bump column, 4 um either side of the bump centre, so a
# 16 um pad covers both straps of its own net and none of the other.
source flow/top/bumps.tcl
set m9_width 1.6
set m9_split 4.0
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 25.0 -offset 5.0 -extend_to_boundary
foreach net {VDD VSS} {
  set centre [expr {$bump_x0 + [dict get $bump_offset $net]}]
  foreach side {-1 1} {
    set offset [expr {$centre + $side * $m9_split}]
    add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset \
      -extend_to_boundary
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# Default cut arrays break the V8 spacing rule on these wide straps, so the cuts are spread out.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Default V6 arrays put cuts 34 nm apart where the rules want 45 nm.
define_pdn_grid -macro -cells voq_slice -name slices -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen
check_supplies -floorplanning

write_bump_sources $::env(TOP_BUMP_SOURCES)

save_stage 2_4_grid
