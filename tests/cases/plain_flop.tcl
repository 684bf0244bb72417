# one scan flop turned back into its plain flop, as a scan swap that missed it
# would leave it; spares are passed over
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set inst ""
foreach candidate [$block getInsts] {
  if {![string match spare_* [$candidate getName]]
      && [regexp {^sg13g2_s(df\w+)$} [[$candidate getMaster] getName] -> plain]} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} {
  error "no scan flop in $::env(CASE_DB)"
}

set master [$db findMaster sg13g2_$plain]
set name [$inst getName]
set location [$inst getLocation]
set connections {}
foreach iterm [$inst getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] ne "NULL" && [$master findMTerm $pin] ne "NULL"} {
    lappend connections $pin [$iterm getNet]
  }
}
odb::dbInst_destroy $inst
set inst [odb::dbInst_create $block $master $name]
foreach {pin net} $connections {
  [$inst findITerm $pin] connect $net
}
$inst setLocation {*}$location
$inst setPlacementStatus PLACED
puts "turned $name back into [$master getName]"
write_db $::env(CASE_OUT)
