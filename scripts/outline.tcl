set level $::env(OUTLINE_LEVEL)
set database $::env(OUTLINE_DB)
set output $::env(OUTLINE_OUT)

# utilization at RTL freeze
set targets {slice 0.52 top 0.55}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# halo, channel, margin and region sizes as the floorplan uses them
source $::env(OUTLINE_SETTINGS)
set target [dict get $targets $level]

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}
set units [$block getDefUnits]
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "no rows in $database"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

proc corners {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# area of a union of boxes, on the grid of their edges
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}

proc grow {box margin limits} {
  lassign $box x1 y1 x2 y2
  lassign $limits lx1 ly1 lx2 ly2
  return [list [expr {max($x1 - $margin, $lx1)}] [expr {max($y1 - $margin, $ly1)}] \
    [expr {min($x2 + $margin, $lx2)}] [expr {min($y2 + $margin, $ly2)}]]
}

set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_x1 die_y1 die_x2 die_y2
lassign $core core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set margin_x [expr {$core_x1 - $die_x1}]
set margin_y [expr {$core_y1 - $die_y1}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
}
if {[llength $cells] == 0} {
  fail "no standard cells in $database"
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

set channel [open $output w]
puts $channel "# outline of [$block getName] at [expr {round($target * 100)}]% utilization, written by scripts/outline.tcl from $database"

if {$level eq "slice"} {
  # the sram column sets the core height, so only the width follows the cell area
  if {[llength $macros] != 4} {
    fail "expected four srams in the slice, found [llength $macros]"
  }
  set blocked [union_area [lmap macro $macros {grow [corners [$macro getBBox]] $macro_halo $core}]]
  set area [cell_area $cells]
  set utilization [expr {$area / ($core_width * $core_height - $blocked)}]
  set width [snap [expr {($area / $target + $blocked) / $core_height}] $site_width]
  set die_width [expr {$width + 2 * $margin_x}]
  set die_height [expr {$core_height + 2 * $margin_y}]

  puts [format "slice: cell area %.0f um2, blocked %.0f um2, utilization %.1f%% in a core of %.2f x %.2f um" \
    $area $blocked [expr {100 * $utilization}] $core_width $core_height]
  puts [format "slice outline at %.0f%%: core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2" \
    [expr {100 * $target}] $width $core_height $die_width $die_height [expr {$die_width * $die_height}]]
  puts $channel "level item width_um height_um area_um2"
  puts $channel [format "slice placed_die %.2f %.2f %.0f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
    [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]]
  puts $channel [format "slice core %.2f %.2f %.0f" $width $core_height [expr {$width * $core_height}]]
  puts $channel [format "slice die %.2f %.2f %.0f" $die_width $die_height [expr {$die_width * $die_height}]]
  puts $channel [format "slice cells - - %.0f" $area]
  puts $channel [format "slice utilization_placed - - %.3f" $utilization]
  close $channel
  exit 0
}

# top regions around four slices of the slice outline
set slice_die {}
set source [open $::env(OUTLINE_SLICE)]
while {[gets $source line] >= 0} {
  if {[regexp {^slice die ([\d.]+) ([\d.]+)} $line -> slice_width slice_height]} {
    set slice_die [list $slice_width $slice_height]
  }
}
close $source
if {$slice_die eq ""} {
  fail "no slice die in $::env(OUTLINE_SLICE)"
}
lassign $slice_die slice_width slice_height

set slices {}
set export ""
foreach macro $macros {
  if {[[$macro getMaster] getName] eq $export_sram} {
    set export $macro
  } else {
    lappend slices $macro
  }
}
if {[llength $slices] != 4 || $export eq ""} {
  fail "expected four slices and the export buffer in $database, found [llength $macros] macros"
}
lassign [corners [$export getBBox]] x1 y1 x2 y2
set export_width [expr {$x2 - $x1}]
set export_height [expr {$y2 - $y1}]

# each cell counts in its region's group, or else in the region box it stands in
set region_names {}
foreach {name patterns least reason} $regions {
  lappend region_names $name
  set members($name) {}
  set least_size($name) $least
}
set grouped [dict create]
foreach group [$block getGroups] {
  if {[$group getName] in $region_names} {
    foreach inst [$group getInsts] {
      dict set grouped $inst [$group getName]
    }
  }
}
set boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend boxes [list [$region getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
set stray {}
foreach inst $cells {
  if {[dict exists $grouped $inst]} {
    lappend members([dict get $grouped $inst]) $inst
    continue
  }
  lassign [$inst getLocation] x y
  set x [um $x]
  set y [um $y]
  set home ""
  foreach box $boxes {
    lassign $box name bx1 by1 bx2 by2
    if {$x >= $bx1 && $x < $bx2 && $y >= $by1 && $y < $by2 && $name in $region_names} {
      set home $name
      break
    }
  }
  if {$home eq ""} {
    lappend stray [$inst getName]
  } else {
    lappend members($home) $inst
  }
}
if {[llength $stray] > 0} {
  fail "[llength $stray] cells lie in no region: [lrange $stray 0 4]"
}
foreach name $region_names {
  set area($name) [cell_area $members($name)]
  if {$area($name) <= 0} {
    fail "region $name holds no cells"
  }
}

# utilization as placed, each region and the top's logic as a whole, the
# export buffer and its halo taken out of the east column
set placed_export [union_area [list [grow [corners [$export getBBox]] $macro_halo $core]]]
set placed_cells 0.0
set placed_room 0.0
foreach box $boxes {
  lassign $box name bx1 by1 bx2 by2
  if {$name ni $region_names} {
    continue
  }
  set room [expr {($bx2 - $bx1) * ($by2 - $by1)}]
  if {$name eq "east_column"} {
    set room [expr {$room - $placed_export}]
  }
  set placed_utilization($name) [expr {$area($name) / $room}]
  set placed_cells [expr {$placed_cells + $area($name)}]
  set placed_room [expr {$placed_room + $room}]
}
set placed_utilization(logic) [expr {$placed_cells / $placed_room}]

set row_span [snap [expr {$slice_height + 2 * $macro_halo}] $row_height]
set export_blocked [expr {($export_width + 2 * $macro_halo) * ($export_height + 2 * $macro_halo)}]
set west_width [snap [expr {$area(west_column) / $target / $row_span}] $site_width]
set east_width [snap [expr {max(($area(east_column) / $target + $export_blocked) / $row_span, \
  $export_width + 2 * $macro_halo)}] $site_width]
set slice_row_width [expr {4 * $slice_width + 3 * $channel_width + 2 * $macro_halo}]
set width [snap [expr {$west_width + $slice_row_width + $east_width}] $site_width]
# the columns and a south band are sized by their own cells, and the north
# band takes what is left of the room that holds the top's logic as a whole
# at the target, in whole rows, so that rounding the columns up does not
# leave the whole below it; a floorplan without a south band puts its nodes
# in the north band
set band(south_band) 0.0
if {"south_band" in $region_names} {
  set band(south_band) [snap [expr {max($area(south_band) / $target / $width, $least_size(south_band))}] $row_height]
}
set logic_area 0.0
foreach name $region_names {
  set logic_area [expr {$logic_area + $area($name)}]
}
set other_room [expr {($west_width + $east_width) * $row_span - $export_blocked + $band(south_band) * $width}]
set band(north_band) [expr {floor(($logic_area / $target - $other_room) / $width / $row_height + 1e-9) * $row_height}]
set band(north_band) [expr {round(max($band(north_band), $least_size(north_band)) * 1000.0) / 1000.0}]
set height [expr {$band(south_band) + $row_span + $band(north_band)}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

puts $channel "level item width_um height_um area_um2"
puts $channel [format "top placed_die %.2f %.2f %.0f" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
  [expr {($die_x2 - $die_x1) * ($die_y2 - $die_y1)}]]
puts $channel [format "top slice %.2f %.2f %.0f" $slice_width $slice_height [expr {$slice_width * $slice_height}]]
puts $channel [format "top west_column %.2f %.2f %.0f" $west_width $row_span [expr {$west_width * $row_span}]]
puts $channel [format "top east_column %.2f %.2f %.0f" $east_width $row_span [expr {$east_width * $row_span}]]
puts $channel [format "top north_band %.2f %.2f %.0f" $width $band(north_band) [expr {$width * $band(north_band)}]]
if {"south_band" in $region_names} {
  puts $channel [format "top south_band %.2f %.2f %.0f" $width $band(south_band) [expr {$width * $band(south_band)}]]
}
puts $channel [format "top core %.2f %.2f %.0f" $width $height [expr {$width * $height}]]
puts $channel [format "top die %.2f %.2f %.0f" $die_width $die_height [expr {$die_width * $die_height}]]
foreach name $region_names {
  puts $channel [format "top cells_%s - - %.0f" $name $area($name)]
}
foreach name [concat $region_names logic] {
  puts $channel [format "top utilization_placed_%s - - %.3f" $name $placed_utilization($name)]
}
close $channel

foreach name $region_names {
  puts [format "region %s: %d cells, %.0f um2, %.1f%% as placed" $name [llength $members($name)] $area($name) \
    [expr {100 * $placed_utilization($name)}]]
}
puts [format "top logic: %.0f um2 of cells in %.0f um2 of its regions, %.1f%% as placed" \
  $placed_cells $placed_room [expr {100 * $placed_utilization(logic)}]]
puts [format "top outline at %.0f%%: slices %.2f x %.2f um, core %.2f x %.2f um, die %.2f x %.2f um, %.0f um2 (%.1f:1)" \
  [expr {100 * $target}] $slice_width $slice_height $width $height $die_width $die_height \
  [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts [format "placed die %.2f x %.2f um" [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}]]
