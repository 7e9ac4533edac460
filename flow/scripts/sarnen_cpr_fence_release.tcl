# Fences released once global placement has used them

# The fences only steer global placement. Buffers that repair and the clock
# tree add later join no group, and the legalizer would keep them out of the
# fences, far from the cells that they drive, so the groups and regions are
# removed before any cell is added.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
