source [file join [file dirname [info script]] .. scan_stitch.tcl]

# FENCES RELEASED
# The fences have put the stations and the shared units in place. The legalizer keeps every cell
# outside a fence unless it belongs to it, and the repair and clock buffers that come later belong to
# none, so the fences go now. Later steps move cells only locally.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  foreach inst [$group getInsts] { $group removeInst $inst }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] { odb::dbRegion_destroy $region }
puts "Placement: fences released"
