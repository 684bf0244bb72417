source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

set corner $::env(CORNER)
read_libraries $corner
read_db $::env(PNR_DIR)/12_final.odb

# the parent times the block through these views, so they carry no driving
# cell (it would be counted into every arc) and no derate (the parent applies
# its own); files that the constraints source from their own folder are
# written in, since those hold both
# one view serves every mode of the parent, so scan_en is left free and the
# view keeps its arcs for capture, where the parent times it; the parent's
# func and shift hold it constant
proc constraint_lines {file} {
  global scan_enable_port
  set channel [open $file]
  set text [regsub -all {\\\n} [read $channel] " "]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]\s*$} $line -> name]} {
      lappend lines {*}[constraint_lines [file join [file dirname $file] $name]]
    } elseif {![regexp {^\s*(set_driving_cell|set_timing_derate)\M} $line]
        && ![regexp [format {^\s*set_case_analysis\s+\S+\s+\[get_ports %s\]} $scan_enable_port] $line]} {
      lappend lines $line
    }
  }
  return $lines
}

set sdc [file normalize $::env(SDC)]
set view_sdc $::env(PNR_DIR)/abstract_$corner.sdc
set channel [open $view_sdc w]
puts $channel "# written by flow/abstract.tcl from $::env(SDC), without set_driving_cell, set_timing_derate and the\
  case analysis of $scan_enable_port"
puts $channel [join [constraint_lines $sdc] \n]
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $::env(PNR_DIR)/spef/$corner.spef

set views $::env(PNR_DIR)/views
file mkdir $views
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
