source [file join [file dirname [info script]] .. common.tcl]

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(PNR_DIR)/7_place_detail.odb

# the top times the block through these views, so they carry no driving cell
# (it would be counted into every arc) and no derate (the top applies its own);
# files that the constraints source stay beside the original
set sdc [file normalize $::env(SDC)]
set source [open $sdc]
set text [read $source]
close $source
set text [string map [list {[info script]} "{$sdc}"] [regsub -all {\\\n} $text " "]]
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $::env(PNR_DIR)/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel "# written by flow/slice/abstract.tcl from $::env(SDC), without set_driving_cell and set_timing_derate"
puts $channel [join $kept "\n"]
close $channel

read_sdc $view_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set views $::env(PNR_DIR)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
