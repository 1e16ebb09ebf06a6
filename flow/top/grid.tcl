# Top power grid: spine rails, die straps on M7 to M9, slices joined at their M6 straps

source flow/top/load.tcl
open_stage 2_3_taps

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Spine rails and die straps
# M8 and M9 carry only power, so they are filled at their widest legal pattern: 2 um straps with the
# 1 um spacing that long wide straps need. Under each bump five M9 straps of its net, 3 um apart,
# fill the 16 um pad, and the pad then covers no strap of the other net.
source flow/top/bumps.tcl
set wide_width 2.0
set wide_spacing 1.0
set m9_shifts {-6.0 -3.0 0.0 3.0 6.0}
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -offset 2.0 -snap_to_grid -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $wide_width -spacing $wide_spacing \
  -pitch [expr {2 * ($wide_width + $wide_spacing)}] -offset 3.0 -extend_to_boundary
foreach net {VDD VSS} {
  set centre [expr {$bump_x0 + [dict get $bump_offset $net]}]
  foreach shift $m9_shifts {
    add_pdn_stripe -grid top -layer M9 -nets $net -width $wide_width -pitch $bump_pitch \
      -offset [expr {$centre + $shift}] -extend_to_boundary
  }
}

# Default cut arrays break the deck's cut spacing above M6, so every via there gets a cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slices
# Sign-off's drop analysis takes the whole current of a slice at the middle of each of its M6
# supply straps, not along them. A band of eight M7 straps therefore stands over that line, with
# a VSS strap on it and VDD straps 0.64 um either side, and each band strap meets every M8 strap.
# Elsewhere over the slice M7 straps stand 10.88 um apart, the pitch that the spine's 10.8 um takes
# on the tracks, and 2 um clear of the band, so that the slice is also fed along its straps.
set slice_master [[ord::get_db] findMaster voq_slice]
set pin_low inf
set pin_high -inf
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set pin_low [expr {min($pin_low, [ord::dbu_to_microns [$box xMin]])}]
    set pin_high [expr {max($pin_high, [ord::dbu_to_microns [$box xMax]])}]
  }
}
set pin_centre [expr {($pin_low + $pin_high) / 2}]

set m7_width 0.544
set band_step 0.64
set band_pairs 4
set band_start [expr {$pin_centre - $band_pairs * $band_step}]
set band_low [expr {$band_start - $m7_width / 2}]

set strap_pitch 10.88
set strap_start 1.0
set band_clearance 2.0
set strap_pairs [expr {int(($band_low - $band_clearance - $m7_width / 2 - $strap_start - $strap_pitch / 2) / $strap_pitch) + 1}]
set strap_last [expr {$strap_start + $strap_pitch / 2 + ($strap_pairs - 1) * $strap_pitch}]

define_pdn_grid -macro -cells voq_slice -name slices -voltage_domains CORE
add_pdn_stripe -grid slices -layer M7 -width $m7_width -spacing [expr {$band_step - $m7_width}] \
  -pitch [expr {2 * $band_step}] -offset $band_start -number_of_straps $band_pairs -starts_with GROUND -snap_to_grid
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $strap_pitch -offset $strap_start \
  -number_of_straps $strap_pairs -starts_with GROUND -snap_to_grid
add_pdn_stripe -grid slices -layer M7 -width $m7_width -pitch $strap_pitch \
  -offset [expr {2 * $pin_centre - $strap_last}] -number_of_straps $strap_pairs -starts_with POWER -snap_to_grid
# Default V6 arrays put cuts 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8} -cut_pitch 0.078

pdngen
check_supplies -floorplanning

write_bump_sources $::env(TOP_BUMP_SOURCES)

save_stage 2_4_grid
