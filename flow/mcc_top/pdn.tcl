# Power grid: cell rails up to an M8/M9 mesh under the bumps, slices joined from M7
source $::env(TOP_OUTLINE_SCRIPT)
set plan [outline::from_db]
lassign [dict get $plan core] core_x0 core_y0

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The M9 and M8 straps of each rail run under its bumps (outline.tcl).
set bump_pitch $outline::bump_pitch
set first_bump $outline::first_bump
set mesh_width 1.6

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins {M9}

# cell rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# local straps over the cell areas
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.54
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 0.54

# M7 over the whole die, also over the slices, whose M6 pins it joins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.08 -extend_to_boundary

# mesh
set mesh_offset_x [expr {$first_bump - $core_x0}]
set mesh_offset_y [expr {$first_bump - $core_y0}]
set mesh_spacing [expr {$bump_pitch / 2 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
  -offset $mesh_offset_y -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
  -offset $mesh_offset_x -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# The deck's V6 spacing needs a wider cut pitch than the default via arrays give.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# At the default cut pitch the M8-M9 arrays fail the GDS wire check.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 supply pins to the M7 straps above
define_pdn_grid -name slices -macro -cells mcc_slice -voltage_domains CORE -halo {0.54 0.54}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
