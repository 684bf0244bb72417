set database $::env(LAYOUT_DB)
if {![file readable $database]} {
  puts "FAIL cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc microns {box} {
  global unit
  return [format "%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
    [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
}

set lines {}
lappend lines "design\t[$block getName]"
lappend lines "die\t[microns [$block getDieArea]]"
lappend lines "core\t[microns [$block getCoreArea]]"

# every pin shape, supplies included
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend lines [join [list pin [$term getName] [$term getIoType] [$term getSigType] \
        [[$box getTechLayer] getName] [microns $box]] \t]
    }
  }
}

# supply wiring by layer
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set area [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      dict incr area $layer [expr {wide([$box getDX]) * [$box getDY]}]
    }
  }
  dict for {layer value} $area {
    lappend lines [format "grid\t%s\t%s\t%.1f" [$net getName] $layer [expr {$value / $unit / $unit}]]
  }
}

# blocks and srams
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lines [join [list macro [$inst getName] [[$inst getMaster] getName] [microns [$inst getBBox]]] \t]
  }
}

set channel [open $::env(LAYOUT_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "layout of [$block getName]: [llength $lines] lines"
