set limit 0.10
set database $::env(HOLD_DB)

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL no design in $database"
  exit 1
}

# timing repair names every buffer it inserts for hold hold<N>, and fill and
# decap cells stay out of the cell area
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set other_delay_cells 0
set units [$block getDefUnits]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {[regexp {(^|[./])hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  } elseif {[string match *dly* [$master getName]]} {
    incr other_delay_cells
  }
}
if {$cells == 0} {
  puts "FAIL no standard cells in $database"
  exit 1
}

set share [expr {$hold_area / $cell_area}]
puts [format "hold buffers of %s: %d of %d cells, %.1f of %.1f um2, %.2f%% of the cell area (limit %.0f%%)" \
  [$block getName] $hold_cells $cells $hold_area $cell_area [expr {100 * $share}] [expr {100 * $limit}]]
if {$hold_cells > 0} {
  puts "hold buffer cells: [dict get $hold_masters]"
}
puts "delay cells not named by the hold repair: $other_delay_cells"
if {$share > $limit} {
  puts [format "FAIL hold buffers exceed %.0f%% of the cell area" [expr {100 * $limit}]]
  exit 1
}
puts "PASS hold buffer share"
