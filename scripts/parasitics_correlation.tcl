set level $::env(CORRELATION_LEVEL)
set corner $::env(CORRELATION_CORNER)
set out $::env(CORRELATION_OUT)
set modes {func shift capture}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set port_limit 0.037

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
  return $file
}

# one corner's libraries, the level's netlists and one scene for each mode
foreach library $::env(CORRELATION_LIBS) {
  read_liberty [need $library]
}
read_verilog [need $::env(CORRELATION_NETLIST)]
if {$level eq "top"} {
  read_verilog [need $::env(CORRELATION_SLICE_NETLIST)]
  link_design -hier tfa_top
} else {
  link_design tfa_slice
}
set ::clock_tree_built 1
foreach mode $modes {
  read_sdc -mode $mode [need [string map [list MODE $mode] $::env(CORRELATION_SDC)]]
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $::env(CORRELATION_LIBS)
}

proc read_parasitics {top slice} {
  global level slices modes
  foreach mode $modes {
    read_spef -corner $mode [need $top]
    if {$level eq "top"} {
      foreach instance $slices {
        read_spef -corner $mode -path $instance [need $slice]
      }
    }
  }
}

# clock arrival at each rising-edge flop, midway between early and late
proc insertion {clock scene} {
  set rise [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set head "([get_name [get_clocks $clock]] ^) r "
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
      puts "FAIL no arrival of $clock at [get_full_name $pin] in $scene"
      exit 1
    }
    lappend found [get_full_name $pin] [expr {($early + $late) / 2 - $rise}]
  }
  if {[llength $found] == 0} {
    puts "FAIL $clock reaches no flop in $scene"
    exit 1
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc port_name {pin} {
  if {$pin eq "" || ![$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name $pin]
}

# figures by name, and the slack of every worst path that starts or ends at a port
proc measure {} {
  global level slices modes
  set figures [dict create]
  set ports [dict create]

  set_mode func
  set groups [dict create]
  foreach {pin latency} [insertion clk func] {
    set group core
    foreach instance $slices {
      if {[string match $instance/* $pin]} {
        set group $instance
      }
    }
    dict lappend groups $group $latency
  }
  set core [mean [dict get $groups core]]
  dict set figures "func clk mean insertion, [expr {$level eq "top" ? "top core" : "slice"}]" $core
  if {$level eq "top"} {
    foreach instance $slices {
      dict set figures "func clk $instance mean insertion from the top core" \
        [expr {[mean [dict get $groups $instance]] - $core}]
    }
  }

  set_mode shift
  set phases [expr {$level eq "top" ? {scan_clk_s0 scan_clk_s1 scan_clk_s2 scan_clk_s3 scan_clk_top} : {clk}}]
  foreach clock $phases {
    set latencies [dict values [insertion $clock shift]]
    dict set figures "shift $clock earliest register" [tcl::mathfunc::min {*}$latencies]
    dict set figures "shift $clock latest register" [tcl::mathfunc::max {*}$latencies]
  }

  set_mode capture
  set paths [find_timing_paths -path_delay max -scenes capture -from [get_ports scan_en] -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "FAIL no capture path from scan_en"
    exit 1
  }
  dict set figures "capture scan_en latest arrival" [get_property [lindex $paths 0] arrival]
  dict set figures "capture scan_en setup slack" [get_property [lindex $paths 0] slack]

  foreach mode $modes {
    set_mode $mode
    dict set figures "$mode worst setup slack" [sta::worst_slack -max -scene $mode]
    dict set figures "$mode worst hold slack" [sta::worst_slack -min -scene $mode]
    foreach {side check} {max setup min hold} {
      foreach end [find_timing_paths -path_delay $side -scenes $mode -group_path_count 1000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set finish [get_property $end endpoint]
        if {[port_name $start] eq "" && [port_name $finish] eq ""} {
          continue
        }
        dict set ports [list $mode $check [get_full_name $start] [get_full_name $finish]] [get_property $end slack]
      }
    }
  }
  return [list $figures $ports]
}

read_parasitics $::env(CORRELATION_FLOW_SPEF) $::env(CORRELATION_FLOW_SLICE_SPEF)
lassign [measure] flow_figures flow_ports
read_parasitics $::env(CORRELATION_SIGNOFF_SPEF) $::env(CORRELATION_SIGNOFF_SLICE_SPEF)
lassign [measure] signoff_figures signoff_ports

set channel [open $out w]
puts $channel "# level\tcorner\titem\tflow_ns\tsignoff_ns\tdifference_ns\tverdict"
dict for {name value} $flow_figures {
  set other [dict get $signoff_figures $name]
  puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f\t%+.3f\t-" $level $corner $name $value $other [expr {$value - $other}]]
}

# port paths by mode, matched by start and end
set faults 0
foreach mode $modes {
  set count 0
  set total 0.0
  set largest 0.0
  set worst_key {}
  set worst_pair {0 0}
  dict for {key slack} $flow_ports {
    if {[lindex $key 0] ne $mode} {
      continue
    }
    if {![dict exists $signoff_ports $key]} {
      puts "FAIL the port path [lrange $key 1 end] in $mode has no match with sign-off's parasitics"
      incr faults
      continue
    }
    set other [dict get $signoff_ports $key]
    set difference [expr {$slack - $other}]
    incr count
    set total [expr {$total + abs($difference)}]
    if {abs($difference) >= abs($largest)} {
      set largest $difference
      set worst_key $key
      set worst_pair [list $slack $other]
    }
  }
  if {$count == 0} {
    puts "FAIL no port path in $mode"
    exit 1
  }
  set verdict [expr {abs($largest) <= $port_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts $channel [format "%s\t%s\t%s port paths, %d compared, mean %.1f ps, largest at %s %s to %s\t%.3f\t%.3f\t%+.3f\t%s" \
    $level $corner $mode $count [expr {1000 * $total / $count}] [lindex $worst_key 1] [lindex $worst_key 2] \
    [lindex $worst_key 3] {*}$worst_pair $largest $verdict]
}
close $channel
puts "correlation $level $corner written to $out"
exit [expr {$faults > 0}]
