foreach lef $::env(BAD_LEFS) {
  read_lef $lef
}
read_def $::env(BAD_DEF)
set block [ord::get_db_block]
set db [ord::get_db]

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s(df\w+)$} $name -> plain]} {
    break
  }
}
if {![info exists plain]} {
  error "no scan flop in $::env(BAD_DEF)"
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
write_def $::env(BAD_OUT)
