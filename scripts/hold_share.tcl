set limit 0.10
set database $::env(HOLD_DB)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $database"
  exit 1
}
if {![regexp {^tfa_(slice|top)$} [$block getName] -> level]} {
  puts "FAIL unknown design [$block getName] in $database"
  exit 1
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {L_LO L_HI}} {
      return 1
    }
  }
  return 0
}

proc loaded {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# timing repair names every buffer it inserts for hold hold<N>, and fill and
# decap cells stay out of the cell area; spares, named spare_<level>_*, are
# counted apart, and spare flops are registers like any other
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set free_holds {}
set other_delay_cells 0
set spare_area 0.0
set spares 0
set registers 0
set spare_registers 0
set units [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  set spare [string match spare_${level}_* $name]
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
    incr registers
    incr spare_registers $spare
  }
  if {$spare} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  } elseif {[regexp {(^|[./])hold\d+$} $name]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]

    # a hold buffer sits on a path; one whose inputs are tied or open and
    # whose output drives nothing is a spare under another name
    set inputs_tied 1
    set output_loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
        set inputs_tied 0
      }
      if {[$iterm isOutputSignal] && [loaded [$iterm getNet]]} {
        set output_loaded 1
      }
    }
    if {$inputs_tied && !$output_loaded} {
      lappend free_holds "$name ([$master getName])"
    }
  } elseif {[string match *dly* [$master getName]]} {
    incr other_delay_cells
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}
if {$spares == 0} {
  puts "FAIL no spare cells named spare_${level}_* in $database"
  exit 1
}

# the share is judged without the spares, which are not the design's logic
set design_area [expr {$cell_area - $spare_area}]
set share [expr {$hold_area / $design_area}]
puts [format "hold buffers of %s: %d of %d cells, %.1f of %.1f um2 without the spares, %.2f%% of that cell area\
  (limit %.0f%%); %.2f%% of all %.1f um2 with the spares" [$block getName] $hold_cells [expr {$cells - $spares}] \
  $hold_area $design_area [expr {100 * $share}] [expr {100 * $limit}] [expr {100 * $hold_area / $cell_area}] $cell_area]
puts [format "spares of %s: %d cells, %.1f um2, %.2f%% of all cell area; %d spare flops among %d registers" \
  [$block getName] $spares $spare_area [expr {100 * $spare_area / $cell_area}] $spare_registers $registers]
if {$hold_cells > 0} {
  puts "hold buffer cells: [dict get $hold_masters]"
}
puts "delay cells not named by the hold repair: $other_delay_cells"
set status 0
if {[llength $free_holds] > 0} {
  puts "FAIL [llength $free_holds] hold buffers are tied off and drive nothing, spares counted as hold buffers:\
    [lrange $free_holds 0 4]"
  set status 1
}
if {$share > $limit} {
  puts [format "FAIL hold buffers exceed %.0f%% of the cell area" [expr {100 * $limit}]]
  set status 1
}
if {$status} {
  exit 1
}
puts "PASS hold buffer share"
