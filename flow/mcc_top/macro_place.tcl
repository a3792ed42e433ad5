# Slices in two rows facing their cores: 0-3 north (R0), 4-7 south (MX)
source $::env(TOP_OUTLINE_SCRIPT)
set plan [outline::from_db]
set block [ord::get_db_block]

set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mcc_slice"} continue
  if {![regexp {^u_slice_([0-7])$} [$inst getName] -> index]} {
    error "macro_place: unexpected slice instance [$inst getName]"
  }
  lassign [outline::slice_origin $plan $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "macro_place: found $placed slices, expected 8"
}
