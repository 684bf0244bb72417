source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

open_stage 2_pins
set block [ord::get_db_block]
set db [ord::get_db]

set scan_port [$block findBTerm $scan_enable_port]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "no net on the port $scan_enable_port"
}
set scan_net [$scan_port getNet]

# the twin has two more pins, so each flop is made anew under its own name
# and its scan data input shares the functional data net until the chains are
# stitched, which needs no tie cell and puts no load on a Q pin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master] || [is_scan_flop $master]} {
    continue
  }
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  if {$twin eq "NULL" || ![is_scan_flop $twin]} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_net
  [$inst findITerm SCD] connect [[$inst findITerm D] getNet]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && ![is_scan_flop [$inst getMaster]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain left"
set channel [open $reports/scan_swap.txt w]
puts $channel "swapped $swapped"
puts $channel "left $plain"
close $channel

save_stage 3_scan_swap
