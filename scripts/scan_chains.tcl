set level $::env(CHAIN_LEVEL)
set database $::env(CHAIN_DB)
set output $::env(CHAIN_OUT)
set faults {}

proc fault {text} {
  global faults
  lappend faults $text
  puts "FAIL $text"
}

proc finish {} {
  global faults
  if {[llength $faults] > 0} {
    puts "scan chains: [llength $faults] faults, no chain file written"
    exit 1
  }
  exit 0
}

foreach library $::env(CHAIN_LIBS) {
  read_liberty $library
}
read_db $database
read_sdc $::env(CHAIN_SDC)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fault "no design in $database"
  finish
}

# names as the netlist and the constraints spell them
proc plain {name} {
  return [string map {\\ {}} $name]
}

# scan clock and rising edge of every register, from the shift constraints
foreach clock [all_clocks] {
  set name [get_name $clock]
  set clock_rise($name) [format %.3f [sta::time_sta_ui [lindex [$clock waveform] 0]]]
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[info exists clock_of($inst)]} {
      fault "[plain [$inst getName]] is clocked by $clock_of($inst) and $name"
    }
    set clock_of($inst) $name
  }
}
if {[array size clock_rise] == 0} {
  fault "the constraints $::env(CHAIN_SDC) define no clock"
  finish
}

proc pin_names {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend names [[$iterm getMTerm] getName]
    }
  }
  return $names
}

proc kind_of {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return block
  }
  set pins [pin_names $inst]
  if {"SCD" in $pins && "SCE" in $pins && "CLK" in $pins} {
    return flop
  }
  if {"CLK" in $pins && "D" in $pins} {
    return plain_flop
  }
  if {("GATE" in $pins || "GATE_N" in $pins) && "D" in $pins && "Q" in $pins} {
    return latch
  }
  if {"GCLK" in $pins} {
    return clock_gate
  }
  if {[lsort $pins] eq {A X}} {
    return buffer
  }
  if {[lsort $pins] eq {A Y}} {
    return inverter
  }
  if {[lsort $pins] eq {A0 A1 S X}} {
    return mux
  }
  if {[llength $pins] == 1 && [regexp {^L_(HI|LO)$} [lindex $pins 0] -> value]} {
    return tie_[string tolower $value]
  }
  return logic
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# back from a net through buffers and inverters, and through the test input of
# a mux selected by test_mode when through_test_mux is set
proc trace_back {net {through_test_mux 0} {through_gates 0}} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    if {$net eq "NULL"} {
      return [list none "" $inversions]
    }
    lassign [driver_of $net] kind object
    if {$kind ne "pin"} {
      return [list $kind $object $inversions]
    }
    set inst [$object getInst]
    switch [kind_of $inst] {
      buffer {
        set net [[$inst findITerm A] getNet]
      }
      inverter {
        incr inversions
        set net [[$inst findITerm A] getNet]
      }
      clock_gate {
        if {!$through_gates} {
          return [list pin $object $inversions]
        }
        set net [[$inst findITerm CLK] getNet]
      }
      mux {
        if {!$through_test_mux || ![from_test_mode [[$inst findITerm S] getNet]]} {
          return [list pin $object $inversions]
        }
        set net [[$inst findITerm A1] getNet]
      }
      default {
        return [list pin $object $inversions]
      }
    }
  }
  return [list none "" $inversions]
}

proc from_test_mode {net} {
  lassign [trace_back $net] kind object inversions
  return [expr {$kind eq "port" && [$object getName] eq "test_mode" && $inversions % 2 == 0}]
}

# clock domain of a register, named after the clock mux or port it reaches
proc domain_of {iterm} {
  lassign [trace_back [$iterm getNet] 0 1] kind object inversions
  switch $kind {
    port {
      return [$object getName]
    }
    pin {
      set name [plain [[$object getInst] getName]]
      if {[regexp {u_(\w+)_clock_mux} $name -> domain]} {
        return $domain
      }
      return $name
    }
  }
  return unknown
}

# reset source of a register in test mode
proc reset_of {iterm} {
  if {$iterm eq "NULL"} {
    return none
  }
  lassign [trace_back [$iterm getNet] 1] kind object inversions
  switch $kind {
    port {
      return [$object getName]
    }
    pin {
      set inst [$object getInst]
      if {[kind_of $inst] eq "tie_hi" && $inversions % 2 == 0} {
        return none
      }
      return logic:[plain [$inst getName]]
    }
  }
  return unknown
}

proc clock_pin {inst} {
  foreach pin {CLK GATE_N GATE clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# chain element with its kind, name, clock, rise, domain and reset
proc element {inst} {
  global clock_of clock_rise
  set name [plain [$inst getName]]
  if {![info exists clock_of($inst)]} {
    fault "$name has no scan clock"
    set clock unknown
    set rise -
  } else {
    set clock $clock_of($inst)
    set rise $clock_rise($clock)
  }
  return [list [kind_of $inst] $name $clock $rise [domain_of [clock_pin $inst]] [reset_of [$inst findITerm RESET_B]]]
}

# slice segments for the top, as the slice level wrote them
if {$level eq "top"} {
  set channel [open $::env(CHAIN_SLICE)]
  while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 9} {
      fault "unparsed line in $::env(CHAIN_SLICE): $line"
      continue
    }
    lassign $line chain position kind name clock rise domain reset parity
    lappend segment($chain) [list $kind $name $reset $parity]
  }
  close $channel
  if {[array size segment] == 0} {
    fault "no chains in $::env(CHAIN_SLICE)"
  }
}

set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    lappend scan_outputs $index
  }
}
set scan_outputs [lsort -integer $scan_outputs]
if {[llength $scan_outputs] == 0} {
  fault "no scan_out ports in $database"
  finish
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm scan_in\[0\]] ne "NULL"} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
if {$level eq "top" && [llength $slices] == 0} {
  fault "no slice instances in $database"
}

# walk every chain back from its scan output
set used [dict create]
set rows {}
foreach chain $scan_outputs {
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  set items {}
  set parity 0
  set reached ""
  set visited_slices {}
  for {set step 0} {$step < 200000 && $reached eq ""} {incr step} {
    lassign [trace_back $net] kind object inversions
    set parity [expr {($parity + $inversions) % 2}]
    if {$kind eq "port"} {
      set reached [$object getName]
      break
    }
    if {$kind ne "pin"} {
      fault "chain $chain: a link has no driver"
      break
    }
    set inst [$object getInst]
    set pin [[$object getMTerm] getName]
    set type [kind_of $inst]
    set key $inst
    if {$type eq "flop" && $pin eq "Q"} {
      set net [[$inst findITerm SCD] getNet]
    } elseif {$type eq "latch" && $pin eq "Q"} {
      set net [[$inst findITerm D] getNet]
    } elseif {$type eq "block" && [regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
      set net [[$inst findITerm scan_in\[$inner\]] getNet]
      set key "$inst $inner"
      lappend visited_slices [list $inst $inner]
    } else {
      fault "chain $chain passes [plain [$inst getName]] ([[$inst getMaster] getName] $pin)"
      break
    }
    if {[dict exists $used $key]} {
      fault "chain $chain: [plain [$inst getName]] $pin is also in chain [dict get $used $key]"
      break
    }
    dict set used $key $chain
    lappend items [list $inst $type $parity]
  }
  if {$reached ne "scan_in\[$chain\]"} {
    fault "chain $chain from scan_out\[$chain\] ends at '$reached', not scan_in\[$chain\]"
    continue
  }

  # forward from the scan input, with the parity of each element's input
  set total $parity
  set chain_rows [list [list $chain 0 in scan_in\[$chain\] - - - - 0]]
  set position 0
  foreach item [lreverse $items] {
    lassign $item inst type after
    set before [expr {($total + $after) % 2}]
    if {$type eq "block"} {
      set slice_name [plain [$inst getName]]
      set inner [lindex [lsearch -inline -index 0 $visited_slices $inst] 1]
      if {![info exists segment($inner)]} {
        fault "chain $chain: $slice_name chain $inner is not in $::env(CHAIN_SLICE)"
        continue
      }
      if {[info exists clock_of($inst)]} {
        set slice_clock $clock_of($inst)
        set slice_rise $clock_rise($slice_clock)
      } else {
        fault "$slice_name has no scan clock"
        set slice_clock unknown
        set slice_rise -
      }
      set slice_domain [domain_of [$inst findITerm clk]]
      set slice_reset [reset_of [$inst findITerm rst_n]]
      set inner_total [lindex [lsearch -inline -index 0 $segment($inner) out] 3]
      set before [expr {($before + $inner_total) % 2}]
      foreach row $segment($inner) {
        lassign $row kind name reset inner_parity
        if {$kind in {in out}} {
          continue
        }
        if {$reset eq "rst_n"} {
          set reset $slice_reset
        } elseif {$reset ne "none"} {
          set reset $slice_name/$reset
        }
        incr position
        lappend chain_rows [list $chain $position $kind $slice_name/$name $slice_clock $slice_rise $slice_domain \
          $reset [expr {($before + $inner_parity) % 2}]]
      }
      continue
    }
    incr position
    lappend chain_rows [list $chain $position {*}[element $inst] $before]
  }
  incr position
  lappend chain_rows [list $chain $position out scan_out\[$chain\] - - - - $total]

  # slices west to east, then the top's own flops east to west
  if {$level eq "top"} {
    set order [lmap entry [lreverse $visited_slices] {lindex $entry 0}]
    if {$order ne $slices} {
      fault "chain $chain passes the slices as {[lmap inst $order {$inst getName}]}, not west to east"
    }
    # a top flop on a slice's clock (that slice's reset stages) shifts on the slice's
    # phase, so it stands on the link into that slice and not among the top's own
    set slice_of_clock [dict create]
    foreach inst $slices {
      if {[info exists clock_of($inst)]} {
        dict set slice_of_clock $clock_of($inst) $inst
      }
    }
    set own {}
    set seen_slice 0
    foreach item [lreverse $items] {
      set inst [lindex $item 0]
      if {[lindex $item 1] eq "block"} {
        incr seen_slice
        continue
      }
      if {[info exists clock_of($inst)] && [dict exists $slice_of_clock $clock_of($inst)]} {
        set owner [dict get $slice_of_clock $clock_of($inst)]
        if {[lsearch $slices $owner] != $seen_slice} {
          fault "chain $chain: [plain [$inst getName]] on the clock of [$owner getName] is not on the link into it"
          break
        }
        continue
      }
      if {$seen_slice < [llength $slices]} {
        fault "chain $chain: [plain [$inst getName]] comes before the last slice"
        break
      }
      lappend own $inst
    }
    if {[llength $own] > 1} {
      set first_x [lindex [[lindex $own 0] getLocation] 0]
      set last_x [lindex [[lindex $own end] getLocation] 0]
      if {$first_x <= $last_x} {
        fault "chain $chain: the top's flops do not run east to west"
      }
    }
  }
  lappend rows {*}$chain_rows
}

# every scan flop and lockup latch in exactly one chain, spare flops among them
set loose {}
set loose_spares 0
foreach inst [$block getInsts] {
  if {[kind_of $inst] in {flop latch plain_flop} && ![dict exists $used $inst]} {
    lappend loose [plain [$inst getName]]
    if {[string match spare_* [$inst getName]]} {
      incr loose_spares
    }
  }
}
if {[llength $loose] > 0} {
  fault "[llength $loose] registers are in no chain ($loose_spares spare): [lrange $loose 0 4]"
}

if {[llength $faults] == 0} {
  file mkdir [file dirname $output]
  set channel [open $output w]
  puts $channel "# scan chains of [$block getName], written by scripts/scan_chains.tcl from $database"
  puts $channel "# chain position kind name clock rise_ns domain reset inverted"
  foreach row $rows {
    puts $channel [join $row " "]
  }
  close $channel
}

# spare flops by the last part of their name, which at the top follows the slice instance
set lengths {}
set spare_total 0
foreach chain $scan_outputs {
  set flops 0
  set spares 0
  set latches 0
  foreach row $rows {
    if {[lindex $row 0] == $chain} {
      switch [lindex $row 2] {
        flop {
          incr flops
          if {[string match spare_* [lindex [split [lindex $row 3] /] end]]} {
            incr spares
          }
        }
        latch {incr latches}
      }
    }
  }
  lappend lengths $flops
  incr spare_total $spares
  puts "chain $chain: $flops flops, $spares of them spare, $latches lockup latches"
}
puts "scan chains: [llength $scan_outputs] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $spare_total spare flops, written to $output"
finish
