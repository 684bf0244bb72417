set level $::env(INSERTION_LEVEL)
set corner $::env(INSERTION_CORNER)
set out $::env(INSERTION_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc need {file} {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

# libraries, netlists and parasitics of one corner
foreach library $::env(INSERTION_LIBS) {
  need $library
  read_liberty $library
}
foreach file [list $::env(INSERTION_NETLIST) $::env(INSERTION_SPEF)] {
  need $file
}
if {$level eq "top"} {
  need $::env(INSERTION_SLICE_NETLIST)
  need $::env(INSERTION_SLICE_SPEF)
  read_verilog $::env(INSERTION_NETLIST)
  read_verilog $::env(INSERTION_SLICE_NETLIST)
  link_design -hier tfa_top
  read_spef $::env(INSERTION_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(INSERTION_SLICE_SPEF)
  }
} else {
  read_verilog $::env(INSERTION_NETLIST)
  link_design tfa_slice
  read_spef $::env(INSERTION_SPEF)
}

# the budgets in the constraints count from the mean arrival once the tree exists
set ::clock_tree_built 1
need $::env(INSERTION_SDC)
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
set results {}

# rising-edge flops only, midway between early and late so that the derates cancel
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set groups [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[llength [get_property $pin clocks]] != 1} {
      puts "FAIL [get_full_name $pin] has clocks [get_property $pin clocks]"
      exit 1
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      puts "FAIL no arrival of $name at [get_full_name $pin]"
      exit 1
    }
    set group $level
    foreach slice $slices {
      if {[string match $slice/* [get_full_name $pin]]} {
        set group $slice
      }
    }
    dict lappend groups $group [expr {($early + $late) / 2.0 - $rise}]
  }
  dict for {group values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend results [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f" $name $group $corner [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

if {[llength $results] == 0} {
  puts "FAIL no register clocked from any clock pin"
  exit 1
}
set channel [open $out w]
puts $channel "# clock\tregisters\tcorner\tcount\tmin_ns\tmean_ns\tmax_ns"
foreach line $results {
  puts $channel $line
}
close $channel
puts "insertion $level $corner: [llength $results] groups"
