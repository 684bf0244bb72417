source [file join [file dirname [info script]] common.tcl]

set mode $::env(MODE)
set source_sdc [mode_sdc $mode]
set output $::env(HANDOFF_SDC)
set commit $::env(HANDOFF_COMMIT)
set database $::env(PNR_DIR)/12_final.odb
set corner_names [dict keys $corners]

# every corner's libraries and parasitics in one session
define_corners {*}$corner_names
foreach corner $corner_names {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $database
foreach corner $corner_names {
  read_spef -corner $corner $::env(PNR_DIR)/spef/$corner.spef
}
read_sdc $source_sdc
set_propagated_clock [all_clocks]

# propagated arrival of every rising-edge register clock pin, midway between early
# and late, as {pin {corner ns}}; macros and clock gates are no sinks of the tree
proc register_arrivals {clock} {
  global corner_names
  set clock [get_clocks $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set head "([get_name $clock] ^) r "
  set found [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    foreach corner $corner_names {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no arrival of [get_name $clock] at [get_full_name $pin] in corner $corner: $text"
      }
      dict set found [get_full_name $pin] $corner [expr {($early + $late) / 2 - $rise}]
    }
  }
  if {[dict size $found] == 0} {
    error "[get_name $clock] reaches no rising-edge register in $::database"
  }
  return $found
}

# the register whose arrival lies nearest the mean at every corner at once;
# ties go to the first name in order
proc nearest_register {clock} {
  global corner_names
  set arrivals [register_arrivals $clock]
  foreach corner $corner_names {
    set times [lmap pin [dict keys $arrivals] {dict get $arrivals $pin $corner}]
    set average($corner) [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
  }
  set ranked {}
  dict for {pin times} $arrivals {
    set distance 0.0
    foreach corner $corner_names {
      set distance [expr {max($distance, abs([dict get $times $corner] - $average($corner)))}]
    }
    lappend ranked [list $distance $pin]
  }
  set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set means [lmap corner $corner_names {format %.3f $average($corner)}]
  set offsets [lmap corner $corner_names {format %+.3f [expr {[dict get $arrivals $pin $corner] - $average($corner)}]}]
  return [list $pin [dict size $arrivals] $means $offsets]
}

# the project's constraints as comment, blank and command lines, with the files
# that they source from their own folder written in
proc constraint_lines {file} {
  set channel [open $file]
  set text [regsub -all {\\\n\s*} [read $channel] " "]
  close $channel
  set lines {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]$} $line -> name]} {
      lappend lines {*}[constraint_lines [file join [file dirname $file] $name]]
    } elseif {[string match "source *" $line]} {
      lappend lines [list helper $line]
    } elseif {$line eq ""} {
      lappend lines {blank {}}
    } elseif {[string index $line 0] eq "#"} {
      lappend lines [list comment $line]
    } else {
      lappend lines [list command $line]
    }
  }
  return $lines
}

# constraints are run in an interpreter of their own, where every command writes
# itself out with its values and object queries filled in
set written {}
proc write_line {text} {
  global written
  if {$text eq "" && ([llength $written] == 0 || [lindex $written end] eq "")} {
    return
  }
  lappend written $text
}

proc word {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  if {[string is double -strict $value]} {
    set text [string trimright [format %.6f $value] 0]
    if {[string index $text end] eq "."} {
      append text 0
    }
    return $text
  }
  if {[dict exists $::queries $value]} {
    return $value
  }
  if {[regexp {^[-\w.*/]+$} $value]} {
    return $value
  }
  return "{$value}"
}

set queries [dict create]
proc query {command args} {
  set text "\[[join [concat [list $command] [lmap arg $args {word $arg}]] " "]\]"
  dict set ::queries $text 1
  return $text
}

proc constraint {command args} {
  global notes
  if {[dict exists $notes $command]} {
    foreach line [dict get $notes $command] {
      write_line "# $line"
    }
    dict unset notes $command
  }
  write_line [join [concat [list $command] [lmap arg $args {word $arg}]] " "]
  return ""
}

# what the environment lines assume of the parent, said once before each
set notes [dict create \
  set_driving_cell {
    "the driving cell stands for the parent's drivers when this level is timed on its own"
    "the Liberty views in lib/ are written without it, so a parent times them with its own drivers"
  } \
  set_load {
    "the load stands for the parent's wire and pins when this level is timed on its own"
  } \
  set_timing_derate {
    "the derates stand for on-chip variation as sign-off times this level"
    "the Liberty views in lib/ are written without a derate, so a parent applies its own to them once"
  }]

set references [dict create]
proc reference_words {clock} {
  global references database corner_names commit
  if {![dict exists $references $clock]} {
    lassign [nearest_register $clock] pin count means offsets
    dict set references $clock $pin
    write_line "# $clock delays count from $pin, whose propagated arrival lies nearest the mean"
    write_line "# of the $count rising-edge registers on $clock at every corner, found on $database"
    write_line "# with the [join $corner_names {, }] parasitics loaded together at commit $commit"
    write_line "# (mean [join $means {, }] ns, this pin [join $offsets {, }] ns from it)"
  }
  return [list -clock [query get_clocks $clock] -reference_pin [query get_pins [dict get $references $clock]]]
}

set recorder [interp create]
foreach command {get_ports get_pins get_clocks get_nets get_cells all_inputs all_outputs all_clocks all_registers} {
  $recorder alias $command query $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
    set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_groups set_disable_timing set_driving_cell set_load set_input_transition
    set_timing_derate} {
  $recorder alias $command constraint $command
}
$recorder alias at_mean_arrival reference_words
foreach command {source exec open file glob cd exit} {
  $recorder hide $command
}

set relative [string map [list [pwd]/ {}] [file normalize $source_sdc]]
write_line "# written by flow/handoff_sdc.tcl from $relative for the hand-off, do not edit"
write_line ""
foreach entry [constraint_lines $source_sdc] {
  lassign $entry kind text
  switch $kind {
    blank {
      write_line ""
    }
    comment {
      write_line $text
    }
    helper {
      write_line "# the clock tree is routed, and the reference pins below assume it"
      write_line "set_propagated_clock \[all_clocks\]"
    }
    command {
      if {![info complete $text]} {
        error "$source_sdc: a command spans lines the script cannot join: $text"
      }
      $recorder eval $text
    }
  }
}
interp delete $recorder
while {[lindex $written end] eq ""} {
  set written [lrange $written 0 end-1]
}

# every clock that the constraints measured has its reference written out
set found [dict keys $references]
if {[llength $found] == 0} {
  error "$source_sdc names no clock reference"
}

set channel [open $output.new w]
puts $channel [join $written \n]
close $channel
file rename -force $output.new $output
puts "hand-off constraints of $mode written to $output, references: $references"
