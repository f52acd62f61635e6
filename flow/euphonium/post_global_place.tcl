# the region that held the AXI slave in the margin (pre_place.tcl) serves global placement alone.
# detailed placement keeps every other cell out of a region, and with it in place 393 cells of the
# margin (spares, the AXI reset pipeline) found no site there
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

source flow/common/post_global_place.tcl
