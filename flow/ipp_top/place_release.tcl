# Release the placement regions before legalisation

# The legaliser keeps every other cell out of a region, which the global placer does not, so the
# regions are dropped once they have steered the global placement. Members are remembered for the
# check after legalisation.
set block [ord::get_db_block]
set ::top_region_members {}
foreach group [$block getGroups] {
  set name [$group getName]
  set region [$group getRegion]
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set names [lmap inst [$group getInsts] { $inst getName }]
  dict set ::top_region_members $name [list $boxes $names]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
  puts "regions: released $name with [llength $names] cells"
}
