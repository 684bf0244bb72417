set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corners {slow typ fast}
set report $::env(HANDOFF_REPORT)

define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}
puts "reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "constraints read"

# ports of one interface share a name once bus and link indices are dropped
proc family {port} {
  return [regsub -all {\d+} [regsub {\[\d+\]$} $port {}] {#}]
}

proc port_name {pin} {
  if {$pin eq "" || ![$pin is_top_level_port]} {
    return ""
  }
  return [get_full_name $pin]
}

# worst path of every endpoint, kept where it starts or ends at a port
set worst [dict create]
set channel [open $report w]
puts $channel "# port paths of $design in $mode through the hand-off views, by scripts/handoff_timing.tcl"
puts $channel "corner\tcheck\tslack_ns\tstartpoint\tendpoint"
foreach corner $corners {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      set port [port_name $start]
      if {$port eq ""} {
        set port [port_name $finish]
      }
      if {$port eq ""} {
        continue
      }
      set slack [get_property $end slack]
      puts $channel [format "%s\t%s\t%.4f\t%s\t%s" $corner $check $slack [get_full_name $start] [get_full_name $finish]]
      set key [list [family $port] $corner $check]
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack [get_full_name $start] [get_full_name $finish]]
      }
    }
  }
}
close $channel

if {[dict size $worst] == 0} {
  puts "FAIL no path of $design in $mode starts or ends at a port"
  exit 1
}
foreach key [lsort -index 0 [dict keys $worst]] {
  lassign $key group corner check
  lassign [dict get $worst $key] slack start finish
  puts [format "port %-8s %-5s %-5s %-24s %8.3f ns  %s -> %s" $mode $corner $check $group $slack $start $finish]
}
puts "port paths of $mode written to $report"
