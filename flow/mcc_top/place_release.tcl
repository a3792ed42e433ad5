# Global placement has put the units and port buffers where their regions asked. The
# regions go now, because repair and hold buffers join no group and the legalizer
# would push them out of every region, up to hundreds of microns from their nets.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
