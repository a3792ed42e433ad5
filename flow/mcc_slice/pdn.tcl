# Power grid of the slice: M1/M2 rails, M5 and M6 straps over the whole block,
# the SRAMs' M4 rails joined to the M5 straps above them, and block pins on
# every M6 strap for the top's grid to land on.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name slice -voltage_domains CORE -pins $::env(SLICE_SUPPLY_PIN_LAYER)
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width $::env(SLICE_STRAP_WIDTH) -spacing $::env(SLICE_STRAP_SPACING) \
    -pitch $::env(SLICE_STRAP_PITCH) -offset $::env(SLICE_STRAP_OFFSET)
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# SRAMs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
