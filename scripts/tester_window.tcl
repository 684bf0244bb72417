#!/usr/bin/env tclsh
# usage: tclsh scripts/tester_window.tcl SHIFT_SDC
# prints the tester's windows on scan_in and scan_out that the constraints time, as plusargs of the shift
# simulation: the clock and rise of each port's reference, and its smallest and largest delay

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/tester_window.tcl SHIFT_SDC"
  exit 2
}
set sdc [lindex $argv 0]

set clocks [dict create]
set delays [dict create]

proc object_words {command args} {
  return [list $command {*}$args]
}

# create_clock -name N -period P -waveform {R F} SOURCE
proc record_clock {args} {
  global clocks
  set name ""
  set period ""
  set waveform ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -name { set name [lindex $args [incr index]] }
      -period { set period [lindex $args [incr index]] }
      -waveform { set waveform [lindex $args [incr index]] }
      -add {}
      default {}
    }
  }
  if {$waveform eq ""} {
    set waveform [list 0.0 [expr {$period / 2.0}]]
  }
  dict set clocks $name [list $period [lindex $waveform 0]]
  return ""
}

# set_input_delay and set_output_delay: -clock C, -max or -min or neither, an optional reference pin, the value,
# then the objects
proc record_delay {direction args} {
  global delays
  set clock ""
  set bounds {max min}
  set words {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -reference_pin { incr index }
      -max { set bounds max }
      -min { set bounds min }
      -add_delay - -network_latency_included - -source_latency_included {}
      default { lappend words $word }
    }
  }
  if {[llength $words] != 2} {
    error "unparsed $direction delay: $args"
  }
  lassign $words value objects
  if {[lindex $clock 0] eq "get_clocks"} {
    set clock [lindex $clock 1]
  }
  foreach bound $bounds {
    dict lappend delays $direction [list $clock $bound $value $objects]
  }
  return ""
}

set reader [interp create -safe]
foreach command {get_ports get_pins get_clocks get_nets get_cells all_inputs all_outputs all_clocks all_registers} {
  $reader alias $command object_words $command
}
$reader alias create_clock record_clock
$reader alias set_input_delay record_delay input
$reader alias set_output_delay record_delay output
$reader alias at_mean_arrival apply {{clock} { list -clock [list get_clocks $clock] }}
foreach command {set_clock_uncertainty set_case_analysis set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_driving_cell set_load set_input_transition
    set_timing_derate set_propagated_clock set_clock_latency create_generated_clock} {
  $reader alias $command apply {{args} { return "" }}
}

# the environment file and the sign-off helper that the project's constraints source hold no port delay
$reader alias source apply {{args} { return "" }}
$reader alias file apply {{args} { return "" }}

set channel [open $sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  puts stderr "FAIL $sdc: $message"
  exit 1
}
interp delete $reader

# the delays that name a port by its pattern, or every output
proc port_delays {direction patterns} {
  global delays
  set found {}
  if {![dict exists $delays $direction]} {
    return {}
  }
  foreach entry [dict get $delays $direction] {
    lassign $entry clock bound value objects
    set query [lindex $objects 0]
    if {($query eq "all_outputs" && $direction eq "output")
        || ($query eq "get_ports" && [lsearch -exact $patterns [lindex $objects 1]] >= 0)} {
      dict set found $bound [list $clock $value]
    }
  }
  return $found
}

set words {}
foreach {port direction patterns} {in input {scan_in* scan_in} out output {scan_out* scan_out}} {
  set found [port_delays $direction $patterns]
  foreach bound {max min} {
    if {![dict exists $found $bound]} {
      puts stderr "FAIL $sdc: no $bound $direction delay on scan_$port"
      exit 1
    }
  }
  lassign [dict get $found max] clock largest
  lassign [dict get $found min] other smallest
  if {$clock ne $other} {
    puts stderr "FAIL $sdc: scan_$port counts from $clock at most and from $other at least"
    exit 1
  }
  if {![dict exists $clocks $clock]} {
    puts stderr "FAIL $sdc: scan_$port counts from $clock, which the constraints do not create"
    exit 1
  }
  lassign [dict get $clocks $clock] period rise
  lappend words +${port}_clock=$clock +${port}_rise=$rise +${port}_period=$period +${port}_min=$smallest \
    +${port}_max=$largest
}
puts [join $words " "]
