# every cell of spare group CASE_GROUP deleted with its ties; the chain is
# linked past its flops first, so that only the group is missing
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  if {[regexp "^spare_\[a-z\]+_$::env(CASE_GROUP)_" [$inst getName]]} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  error "no spare group $::env(CASE_GROUP) in $::env(CASE_DB)"
}

set emptied {}
foreach inst $cells {
  set tie [$inst findITerm L_LO]
  if {$tie ne "NULL" && [$tie getNet] ne "NULL"} {
    lappend emptied [$tie getNet]
  }
  if {[$inst findITerm SCD] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
    continue
  }
  set scan_data [[$inst findITerm SCD] getNet]
  set output [[$inst findITerm Q] getNet]
  lappend emptied $output
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $scan_data
    }
  }
  foreach bterm [$output getBTerms] {
    $bterm disconnect
    $bterm connect $scan_data
  }
}


# the group's cells and ties are dont_touch, which would stop the deletion
foreach net $emptied {
  $net setDoNotTouch 0
}
foreach inst $cells {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}
foreach net $emptied {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "spare group $::env(CASE_GROUP) deleted: [llength $cells] cells"
write_db $::env(CASE_OUT)
