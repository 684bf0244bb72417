set mode $::env(FLAT_MODE)
set clocks $::env(FLAT_CLOCKS)
set corners {slow typ fast}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set shift_phases {scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3 scan_clk_top}
set phase_window 0.8
set slice_offset_limit 0.25

set results {}
set faults 0

proc result {ok text} {
  global results faults
  set line "[expr {$ok ? "PASS" : "FAIL"}] $text"
  lappend results $line
  puts $line
  if {!$ok} {
    incr faults
  }
}

proc finish {} {
  global results faults mode clocks
  set channel [open $::env(FLAT_REPORT) w]
  puts $channel "# flat timing of tfa_top in $mode with $clocks clocks, written by scripts/flat_timing.tcl"
  puts $channel "# netlists $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)"
  puts $channel "# parasitics [lsort -unique [lmap name [array names ::env FLAT_SPEF_*] {set ::env($name)}]]"
  puts $channel "# constraints $::env(FLAT_SDC)"
  foreach line $results {
    puts $channel $line
  }
  close $channel
  exit [expr {$faults > 0 || [llength $results] == 0}]
}

if {$clocks ni {ideal propagated}} {
  result 0 "clocks must be ideal or propagated, not $clocks"
  finish
}

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(FLAT_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design -hier tfa_top
# one parasitics file for all corners, or one for each
foreach level {top slice} {
  set files {}
  foreach corner $corners {
    lappend files $::env(FLAT_SPEF_${level}_$corner)
  }
  if {[llength [lsort -unique $files]] == 1} {
    set spef_corners(${level}) [list [list {} [lindex $files 0]]]
  } else {
    set spef_corners(${level}) [lmap corner $corners file $files {list [list -corner $corner] $file}]
  }
}
foreach entry $spef_corners(top) {
  lassign $entry options file
  read_spef {*}$options $file
}
foreach entry $spef_corners(slice) {
  lassign $entry options file
  foreach slice $slices {
    read_spef {*}$options -path $slice $file
  }
}

# with a clock tree the project's constraints count the port budgets from the mean
# register clock arrival, and the hand-off constraints name that register themselves
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# only the top's input ports, tie cells and buffers of a tie may be left without parasitics
proc tie_output {pin} {
  return [regexp {/L_(HI|LO)$} [get_full_name $pin]]
}

proc constant_buffer {pin} {
  set inputs [get_pins -of_objects [$pin instance] -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    set tied 0
    foreach other [get_pins -of_objects [get_nets -of_objects $input]] {
      if {[get_property $other direction] eq "output" && [tie_output $other]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set allowed 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength [get_ports -quiet $name]] > 0 || ($pin ne "" && ([tie_output $pin] || [constant_buffer $pin]))} {
    incr allowed
    continue
  }
  lappend unannotated $name
}
result [expr {[llength $unannotated] == 0}] [format \
  "parasitics: %d drivers without parasitics, besides %d input ports, tie cells and their buffers %s" \
  [llength $unannotated] $allowed [lrange $unannotated 0 4]]

foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach {check side} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    result [expr {$slack >= 0.0}] [format "%s %s %s: worst slack %.3f ns, total negative %.3f ns" \
      $check $mode $corner $slack $total]
  }
}
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLAT_REPORT).setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $::env(FLAT_REPORT).hold.rpt

# insertion of every rising-edge flop, midway between early and late so that
# the derates do not count, without srams and clock gates
if {$clocks eq "ideal"} {
  set_propagated_clock [all_clocks]
  puts "clocks ideal for the slacks above; insertion below is taken from the clock network as it stands"
}

proc insertion {clock corner} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set head "([get_name [get_clocks $clock]] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      error "no arrival of $clock at [get_full_name $pin] in: $text"
    }
    lappend found [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

switch $mode {
  func {
    foreach corner $corners {
      set groups [dict create]
      foreach {pin latency} [insertion clk $corner] {
        set group top
        foreach slice $slices {
          if {[string match $slice/* $pin]} {
            set group $slice
          }
        }
        dict lappend groups $group $latency
      }
      if {![dict exists $groups top]} {
        result 0 "insertion func $corner: no top core register on clk"
        continue
      }
      set top_mean [mean [dict get $groups top]]
      lappend results [format "info insertion func %s: top core mean %.3f ns over %d registers" $corner $top_mean \
        [llength [dict get $groups top]]]
      puts [lindex $results end]
      foreach slice $slices {
        if {![dict exists $groups $slice]} {
          result 0 "insertion func $corner: no register of $slice on clk"
          continue
        }
        set slice_mean [mean [dict get $groups $slice]]
        set offset [expr {$slice_mean - $top_mean}]
        result [expr {abs($offset) <= $slice_offset_limit}] [format \
          "insertion func %s: %s mean %.3f ns, %+.3f ns from the top core (limit %.2f)" \
          $corner $slice $slice_mean $offset $slice_offset_limit]
      }
    }
  }
  shift {
    foreach corner $corners {
      set earliest_all Inf
      set latest_all -Inf
      foreach clock $shift_phases {
        set latencies [dict values [insertion $clock $corner]]
        if {[llength $latencies] == 0} {
          result 0 "insertion shift $corner: no register on $clock"
          continue
        }
        set earliest [tcl::mathfunc::min {*}$latencies]
        set latest [tcl::mathfunc::max {*}$latencies]
        set earliest_all [expr {min($earliest_all, $earliest)}]
        set latest_all [expr {max($latest_all, $latest)}]
        lappend results [format "info insertion shift %s %s: earliest %.3f ns, latest %.3f ns, %d registers" \
          $corner $clock $earliest $latest [llength $latencies]]
        puts [lindex $results end]
      }
      set spread [expr {$latest_all - $earliest_all}]
      result [expr {$spread <= $phase_window}] [format \
        "insertion shift %s: the five phases span %.3f to %.3f ns, %.3f ns (limit %.1f)" \
        $corner $earliest_all $latest_all $spread $phase_window]
    }
  }
}
finish
