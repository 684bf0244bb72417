source [file join [file dirname [info script]] common.tcl]

set stage $::env(CHECK_STAGE)
set failures {}

# every object query in the constraints must find something
set ::unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query plain_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

read_libraries slow
read_db $::env(PNR_DIR)/$stage.odb
read_constraints $::env(SDC)

foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints, unclocked registers, missing port delays, loops
set setup_report $reports/${stage}_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay \
  -multiple_clock -loops -generated_clocks > $setup_report
set channel [open $setup_report]
set setup_lines [split [string trim [read $channel]] \n]
close $channel
foreach line $setup_lines {
  if {[string match "Warning*" $line] || [string match "Error*" $line]} {
    lappend failures "timing setup: $line"
  }
}

# macros: placed, fixed, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [macros] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend failures "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

# spare flops are clocked, reset and scanned like any other register
proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {L_LO L_HI}} {
      return 1
    }
  }
  return 0
}

set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_${level}_* $name] || ![is_scan_flop [$inst getMaster]]} {
    continue
  }
  incr spare_flops
  set clock_pin [get_pins -quiet $name/CLK]
  if {[llength $clock_pin] == 0 || [llength [get_property $clock_pin clocks]] == 0} {
    lappend failures "spare flop $name has no clock at CLK"
  }
  foreach pin {RESET_B SCE SCD} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend failures "spare flop $name has $pin open"
    } elseif {[tied $net]} {
      lappend failures "spare flop $name has $pin on tie [$net getName]"
    }
  }
}
if {$spare_flops == 0} {
  lappend failures "no spare flops named spare_${level}_*"
}

set summary $reports/${stage}_checks.txt
set channel [open $summary w]
foreach failure $failures {
  puts $channel "FAIL $failure"
}
puts $channel "[llength $failures] failures at $stage"
close $channel

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 29] {
    puts "FAIL $failure"
  }
  error "[llength $failures] failures at $stage, see $summary"
}
puts "stage checks at $stage: constraints all matched, every endpoint constrained, macros fixed and apart,\
  supplies connected, $spare_flops spare flops clocked, reset and scanned"
