# the regions in CASE_REGIONS taken out of the top, as a floorplan without those bands would leave it
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set dropped 0
foreach name $::env(CASE_REGIONS) {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    continue
  }
  set group [$block findGroup $name]
  if {$group ne "NULL"} {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  puts "region $name taken out"
  incr dropped
}
if {$dropped == 0} {
  error "none of $::env(CASE_REGIONS) in $::env(CASE_DB)"
}
write_db $::env(CASE_OUT)
