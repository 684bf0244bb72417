# slice insertion by corner, from the slice's own routed timing
set slice_insertion [dict create]
set channel [open $::env(SLICE_INSERTION)]
while {[gets $channel line] >= 0} {
  if {[regexp {^clk (\S+) registers \d+ mean_ns (\S+) earliest_ns (\S+) latest_ns (\S+)} $line -> corner mean early late]} {
    dict set slice_insertion $corner [list $mean $early $late]
  }
}
close $channel
if {[dict size $slice_insertion] != [dict size $corners]} {
  error "no slice insertion for every corner in $::env(SLICE_INSERTION)"
}

# the clock mux that feeds each slice, upstream through any buffers
set slice_mux [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match $slice_pattern [$inst getName]] || ![[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm $slice_clock_pin] getNet]
  for {set step 0} {$step < 50} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match $clock_mux_pattern [$driver getName]] || [$driver findITerm A] eq "NULL"} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match $clock_mux_pattern [$driver getName]]} {
    dict set slice_mux [$inst getName] [$driver getName]
  }
}
if {[dict size $slice_mux] != 4} {
  error "expected four slices each behind a clock mux, found [dict size $slice_mux]"
}

# register clock pins behind a mux, through buffers, delay cells and clock gates
proc tree_sinks {mux} {
  set sinks {}
  set nets [list [[[[ord::get_db_block] findInst $mux] findITerm X] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_flop $master]} {
          lappend sinks [sta::db_to_sta_pin $iterm]
        } elseif {![$master isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc clock_rise {clock mode} {
  global clock_rises
  if {![info exists clock_rises($clock,$mode)]} {
    set_mode $mode
    set clock_rises($clock,$mode) [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set_mode func
  }
  return $clock_rises($clock,$mode)
}

# latency of the rising edge at a pin, midway between early and late
proc pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2 - [clock_rise $clock [lindex [split $scene _] 0]]}]
}

proc mean_arrival {pins clock scene} {
  return [mean [lmap pin $pins {pin_arrival $pin $clock $scene}]]
}

set core_pins [tree_sinks $core_clock_mux]
set ahb_pins [tree_sinks $ahb_clock_mux]
set domains [list core ahb {*}[lsort [dict keys $slice_mux]]]
puts "clock balance: [llength $core_pins] core registers, [llength $ahb_pins] ahb registers"

# the slices and the core share clk in func, the ahb tree and the core share scan_clk_top in shift
proc domain_insertion {domain corner} {
  global core_pins ahb_pins slice_insertion slice_clock_pin
  switch -glob $domain {
    core {
      return [mean_arrival $core_pins clk func_$corner]
    }
    ahb {
      return [expr {[mean_arrival $ahb_pins scan_clk_top shift_$corner] - [mean_arrival $core_pins scan_clk_top shift_$corner]
        + [mean_arrival $core_pins clk func_$corner]}]
    }
    default {
      set pin [get_pins $domain/$slice_clock_pin]
      return [expr {[pin_arrival $pin clk func_$corner] + [lindex [dict get $slice_insertion $corner] 0]}]
    }
  }
}

# every domain against the core at every corner, and the shift phases
# together, earliest and latest register of each; returns the misses, with
# the slices judged against the aim given
proc report_clock_balance {file {aim 0.0}} {
  global corners domains slice_pattern slice_window phase_window core_pins ahb_pins slice_mux slice_insertion \
    slice_clock_pin
  set lines {}
  set misses {}
  foreach corner [dict keys $corners] {
    set core [domain_insertion core $corner]
    foreach domain $domains {
      set offset [expr {[domain_insertion $domain $corner] - $core}]
      lappend lines [format "%-8s %-5s mean_ns %.3f offset_ns %+.3f" $domain $corner [expr {$core + $offset}] $offset]
      if {[string match $slice_pattern $domain] && abs($offset - $aim) > $slice_window} {
        lappend misses "$domain at $corner is [format %+.3f $offset] ns from the core"
      }
    }
    set times {}
    foreach {phase pins} [list core $core_pins ahb $ahb_pins] {
      set phase_times [lmap pin $pins {pin_arrival $pin scan_clk_top shift_$corner}]
      lappend lines [format "phase    %-8s %-5s earliest_ns %.3f latest_ns %.3f" $phase $corner \
        [tcl::mathfunc::min {*}$phase_times] [tcl::mathfunc::max {*}$phase_times]]
      lappend times {*}$phase_times
    }
    foreach {slice mux} $slice_mux {
      set clock scan_clk_s[string index $slice end]
      set arrival [pin_arrival [get_pins $slice/$slice_clock_pin] $clock shift_$corner]
      lassign [dict get $slice_insertion $corner] mean early late
      lappend lines [format "phase    %-8s %-5s earliest_ns %.3f latest_ns %.3f" $slice $corner \
        [expr {$arrival + $early}] [expr {$arrival + $late}]]
      lappend times [expr {$arrival + $early}] [expr {$arrival + $late}]
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    lappend lines [format "phases   %-5s earliest_ns %.3f latest_ns %.3f spread_ns %.3f" $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $spread]
    if {$spread > $phase_window} {
      lappend misses "the shift phases at $corner spread over [format %.3f $spread] ns"
    }
  }
  set channel [open $file w]
  puts $channel [join $lines \n]
  foreach miss $misses {
    puts $channel "MISS $miss"
  }
  close $channel
  puts [join $lines \n]
  return $misses
}