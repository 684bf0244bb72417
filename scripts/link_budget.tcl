set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_outputs {seg_ready evt_valid evt_data cfg_ack cfg_rdata init_done}
set slice_inputs {rst_n seg_valid seg_first seg_data evt_ready cfg_req cfg_addr}
# the slice's constraints leave the top 30% of the clock period on each link, and 0.25 ns of it is the
# insertion allowed between the two levels
set share_fraction 0.3
set insertion_allowance 0.25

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
  global results faults
  set channel [open $::env(LINK_REPORT) w]
  puts $channel "# top's share of the slice links, written by scripts/link_budget.tcl"
  puts $channel "# netlist $::env(LINK_NETLIST)"
  puts $channel "# parasitics $::env(LINK_SPEF), constraints $::env(LINK_SDC)"
  foreach line $results {
    puts $channel $line
  }
  close $channel
  exit [expr {$faults > 0 || [llength $results] == 0}]
}

foreach library $::env(LINK_LIBS) {
  read_liberty $library
}
read_verilog $::env(LINK_NETLIST)
link_design tfa_top
read_spef $::env(LINK_SPEF)
read_sdc $::env(LINK_SDC)

set clock [get_clocks -quiet clk]
if {$clock eq ""} {
  result 0 "the constraints define no clock clk"
  finish
}
set period [sta::time_sta_ui [$clock period]]
set limit [expr {$share_fraction * $period - $insertion_allowance}]

# points of a full path report as {time pin}, and the named lines' values
proc path_points {text} {
  set points {}
  foreach line [split $text \n] {
    if {[regexp {^\s*-?[\d.]+\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
      lappend points [list $time $pin]
    }
  }
  return $points
}

proc line_value {text label} {
  foreach line [split $text \n] {
    if {[regexp "^\\s*(-?\[\\d.\]+)\\s+(-?\[\\d.\]+)\\s+$label\\s*\$" $line -> delay time]} {
      return $delay
    }
  }
  return ""
}

# the worst path through the pins of one link port of one slice
proc worst_path {pins} {
  sta::redirect_string_begin
  report_checks -through $pins -path_delay max -format full -digits 3
  return [sta::redirect_string_end]
}

foreach slice $slices {
  # slice output to a top register: from the pin to the register's data pin, with its setup time
  foreach port $slice_outputs {
    set pins [get_pins -quiet [list $slice/$port $slice/$port\[*\]]]
    if {[llength $pins] == 0} {
      result 0 "$slice/$port: no such pin"
      continue
    }
    set text [worst_path $pins]
    set points [path_points $text]
    set at ""
    foreach point $points {
      lassign $point time pin
      if {[string match $slice/$port* $pin]} {
        set at $time
        set from $pin
      }
    }
    set arrival [lindex $points end 0]
    set to [lindex $points end 1]
    set setup [line_value $text {library (setup|recovery) time}]
    if {$at eq "" || $arrival eq "" || $setup eq ""} {
      result 0 "$slice/$port: no timed path from the pin to a top register"
      continue
    }
    set share [expr {$arrival - $at - $setup}]
    result [expr {$share <= $limit}] [format "%s/%s out: %.3f ns of %.3f ns, %s to %s" $slice $port $share $limit \
      $from $to]
  }

  # top register to a slice input: from the register's clock pin to the slice pin
  foreach port $slice_inputs {
    set pins [get_pins -quiet [list $slice/$port $slice/$port\[*\]]]
    if {[llength $pins] == 0} {
      result 0 "$slice/$port: no such pin"
      continue
    }
    set text [worst_path $pins]
    set points [path_points $text]
    set start [lindex $points 0 0]
    set from [lindex $points 0 1]
    set at ""
    foreach point $points {
      lassign $point time pin
      if {[string match $slice/$port* $pin]} {
        set at $time
        set to $pin
      }
    }
    if {$start eq "" || $at eq "" || ![string match */CLK $from]} {
      result 0 "$slice/$port: no timed path from a top register to the pin"
      continue
    }
    set share [expr {$at - $start}]
    result [expr {$share <= $limit}] [format "%s/%s in: %.3f ns of %.3f ns, %s to %s" $slice $port $share $limit \
      $from $to]
  }
}
finish
