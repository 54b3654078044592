# Guide release before legalization

# Remove the guide boxes once global placement has used them
# Detailed placement keeps every cell that is not in a box out of it. The landing and arbiter logic that synthesis
# moved to the top level and every repair buffer are not in the hub box, and legalized against it they were pushed
# to its edges, up to 56 um from their places, which cost the landing to arbiter paths about 90 ps.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  set name [$region getName]
  set members [$region getRegionInsts]
  foreach inst $members {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
  puts "place: released the $name box and its [llength $members] cells before legalization"
}
