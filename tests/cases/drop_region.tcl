# the region CASE_REGION taken out of the top, as a floorplan without that band would leave it
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set region [$block findRegion $::env(CASE_REGION)]
if {$region eq "NULL"} {
  error "no region $::env(CASE_REGION) in $::env(CASE_DB)"
}
set group [$block findGroup $::env(CASE_REGION)]
if {$group ne "NULL"} {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region
puts "region $::env(CASE_REGION) taken out"
write_db $::env(CASE_OUT)
