# After global placement: stitch the scan chains, then drop the hold-buffer strips.
source $::env(FLOW_COMMON)/scan_stitch.tcl

set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
