# spare cells after global placement
# sourced between global placement and the scan_en tree, so that spare flops
# become sinks of the scan_en tree, the clock tree and their phase's chain

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]
set row_height [um [[[$db findMaster sg13g2_inv_1] getSite] getHeight]]
set site_width [um [[[$db findMaster sg13g2_inv_1] getSite] getWidth]]

# placed cell area in bins, macros and their halos counted as full
set bin 10.0
set core [$block getCoreArea]
set bin_x0 [um [$core xMin]]
set bin_y0 [um [$core yMin]]
set bins_x [expr {int(ceil(([um [$core xMax]] - $bin_x0) / $bin))}]
set bins_y [expr {int(ceil(([um [$core yMax]] - $bin_y0) / $bin))}]
set density [dict create]

proc add_area {x y area} {
  global bin bin_x0 bin_y0 density
  set key [list [expr {int(($x - $bin_x0) / $bin)}] [expr {int(($y - $bin_y0) / $bin)}]]
  dict incr density $key [expr {int(round($area))}]
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo $macro_halo
    for {set x [expr {[um [$box xMin]] - $halo}]} {$x < [um [$box xMax]] + $halo} {set x [expr {$x + $bin}]} {
      for {set y [expr {[um [$box yMin]] - $halo}]} {$y < [um [$box yMax]] + $halo} {set y [expr {$y + $bin}]} {
        add_area $x $y [expr {$bin * $bin}]
      }
    }
    continue
  }
  add_area [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
    [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# window of the given size with the least placed area within reach of a
# point, inside the given box; the nearest wins among equals
proc free_spot {x y reach size limits} {
  global bin bin_x0 bin_y0 density
  lassign $limits left bottom right top
  set cells [expr {int(ceil($size / $bin))}]
  set best {}
  set best_cost Inf
  for {set dx [expr {-$reach}]} {$dx <= $reach} {set dx [expr {$dx + $bin}]} {
    for {set dy [expr {-$reach}]} {$dy <= $reach} {set dy [expr {$dy + $bin}]} {
      set cx [expr {$x + $dx}]
      set cy [expr {$y + $dy}]
      set x0 [expr {$cx - $size / 2.0}]
      set y0 [expr {$cy - $size / 2.0}]
      if {$x0 < $left || $y0 < $bottom || $x0 + $size > $right || $y0 + $size > $top} {
        continue
      }
      set area 0
      set i0 [expr {int(($x0 - $bin_x0) / $bin)}]
      set j0 [expr {int(($y0 - $bin_y0) / $bin)}]
      for {set i $i0} {$i < $i0 + $cells} {incr i} {
        for {set j $j0} {$j < $j0 + $cells} {incr j} {
          if {[dict exists $density [list $i $j]]} {
            incr area [dict get $density [list $i $j]]
          }
        }
      }
      set cost [expr {$area + 0.01 * hypot($dx, $dy)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x0 $y0]
      }
    }
  }
  if {$best eq {}} {
    error "spares: no window of $size um near [format %.1f $x] [format %.1f $y]"
  }
  return $best
}

# the domain's clock is the flops' largest clock net not driven by a clock
# gate, and its reset the reset net of most of that clock's flops
set clock_count [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
      set gated 1
    }
  }
  if {!$gated} {
    dict incr clock_count [$net getName]
  }
}
set spare_clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clock_count] 0]
set reset_count [dict create]
foreach iterm [[$block findNet $spare_clock] getITerms] {
  set inst [$iterm getInst]
  if {[is_scan_flop [$inst getMaster]] && [[$inst findITerm RESET_B] getNet] ne "NULL"} {
    dict incr reset_count [[[$inst findITerm RESET_B] getNet] getName]
  }
}
set spare_reset [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_count] 0]
set spare_scan_enable [[$block findBTerm $scan_enable_port] getNet]
puts "spares: flops on clock $spare_clock, reset $spare_reset"

proc region_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# one group or row segment: cells laid in rows of a window found near the
# point, every free input on one of the group's ties, at most the library's
# fanout a tie
proc spare_group {name contents x y limits} {
  global block db level spare_clock spare_reset spare_scan_enable spare_tie_fanout spare_reach \
    spare_window row_height site_width
  set cells {}
  set area 0.0
  foreach {kind master count} $contents {
    set lib_cell [$db findMaster $master]
    if {$lib_cell eq "NULL"} {
      error "spares: no cell $master"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $kind$index $lib_cell]
      set area [expr {$area + [um [$lib_cell getWidth]] * [um [$lib_cell getHeight]]}]
    }
  }
  lassign [free_spot $x $y $spare_reach $spare_window $limits] x0 y0
  set group [region_at [expr {$x0 + $spare_window / 2.0}] [expr {$y0 + $spare_window / 2.0}]]

  set ties {}
  set inputs {}
  set cx [snap $x0 $site_width]
  set cy [snap $y0 $row_height]
  foreach cell $cells {
    lassign $cell label lib_cell
    set inst [odb::dbInst_create $block $lib_cell spare_${level}_${name}_$label]
    if {$cx + [um [$lib_cell getWidth]] > $x0 + $spare_window} {
      set cx [snap $x0 $site_width]
      set cy [expr {$cy + $row_height}]
    }
    $inst setLocation [dbu $cx] [dbu $cy]
    $inst setPlacementStatus PLACED
    add_area $cx $cy [expr {[um [$lib_cell getWidth]] * $row_height}]
    set cx [expr {$cx + [um [$lib_cell getWidth]]}]
    if {$group ne "NULL"} {
      $group addInst $inst
    }

    if {[$lib_cell getName] eq "sg13g2_tielo"} {
      set net [odb::dbNet_create $block spare_${level}_${name}_lo[llength $ties]]
      [$inst findITerm L_LO] connect $net
      lappend ties $net
    } elseif {[is_scan_flop $lib_cell]} {
      [$inst findITerm CLK] connect [$block findNet $spare_clock]
      [$inst findITerm RESET_B] connect [$block findNet $spare_reset]
      $spare_scan_enable setDoNotTouch 0
      [$inst findITerm SCE] connect $spare_scan_enable
      $spare_scan_enable setDoNotTouch 1
      lappend inputs [$inst findITerm D]
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }

  # the scan data pin stays open until the chains are stitched
  if {[llength $inputs] > $spare_tie_fanout * [llength $ties]} {
    error "spares: $name has [llength $inputs] inputs for [llength $ties] ties"
  }
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index / $spare_tie_fanout}]]
    incr index
  }

  # dont_touch once connected; flops stay free for the clock tree builder
  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach cell $cells {
    set inst [$block findInst spare_${level}_${name}_[lindex $cell 0]]
    if {![is_scan_flop [$inst getMaster]]} {
      $inst setDoNotTouch 1
    }
  }
  return [llength $cells]
}

proc box_of {item} {
  return [list [um [$item xMin]] [um [$item yMin]] [um [$item xMax]] [um [$item yMax]]]
}

set spare_count 0
set core_box [box_of $core]
if {$level eq "slice"} {
  # logic column east of the sram column, its groups on a uniform grid
  set sram_right 0.0
  set srams {}
  foreach sram [macros] {
    set sram_right [expr {max($sram_right, [um [[$sram getBBox] xMax]])}]
    lappend srams [box_of [$sram getBBox]]
  }
  lassign $core_box left bottom right top
  set column [list [expr {$sram_right + $macro_halo}] $bottom $right $top]
  set width [expr {$right - [lindex $column 0]}]
  set height [expr {$top - $bottom}]
  set index 0
  for {set row 0} {$row < [lindex $spare_grid 1]} {incr row} {
    for {set col 0} {$col < [lindex $spare_grid 0]} {incr col} {
      set x [expr {[lindex $column 0] + $width * ($col + 0.5) / [lindex $spare_grid 0]}]
      set y [expr {$bottom + $height * ($row + 0.5) / [lindex $spare_grid 1]}]
      incr spare_count [spare_group [format g%02d $index] $spare_group_contents $x $y $column]
      incr index
    }
  }

  # a group in each pin channel, the gaps between srams wide enough for rows
  set srams [lsort -real -index 1 $srams]
  foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
    set gap_bottom [expr {[lindex $lower 3] + $macro_halo}]
    set gap_top [expr {[lindex $upper 1] - $macro_halo}]
    if {$gap_top - $gap_bottom < $spare_window} {
      continue
    }
    set x [expr {[lindex $lower 0] + $spare_channel_place * ([lindex $lower 2] - [lindex $lower 0])}]
    set y [expr {($gap_bottom + $gap_top) / 2.0}]
    set limits [list [lindex $lower 0] $gap_bottom [lindex $lower 2] $gap_top]
    incr spare_count [spare_group [format g%02d $index] $spare_group_contents $x $y $limits]
    incr index
  }

  # select rows at the centres of clusters of the record-loop registers,
  # seeded evenly along the registers sorted by position
  set points {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [$inst getMaster]] && [regexp $spare_loop_registers [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend points [list [um $x] [um $y]]
    }
  }
  if {[llength $points] == 0} {
    error "spares: no record-loop register matches $spare_loop_registers"
  }
  set points [lsort -real -index 0 $points]
  set centres {}
  for {set k 0} {$k < $spare_row_segments} {incr k} {
    lappend centres [lindex $points [expr {int(($k + 0.5) * [llength $points] / $spare_row_segments)}]]
  }
  for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat $spare_row_segments {0.0 0.0 0}]
    foreach point $points {
      lassign $point px py
      set nearest 0
      set nearest_distance Inf
      set k 0
      foreach centre $centres {
        set distance [expr {hypot($px - [lindex $centre 0], $py - [lindex $centre 1])}]
        if {$distance < $nearest_distance} {
          set nearest $k
          set nearest_distance $distance
        }
        incr k
      }
      lassign [lindex $sums $nearest] sx sy count
      lset sums $nearest [list [expr {$sx + $px}] [expr {$sy + $py}] [expr {$count + 1}]]
    }
    set k 0
    foreach sum $sums {
      lassign $sum sx sy count
      if {$count > 0} {
        lset centres $k [list [expr {$sx / $count}] [expr {$sy / $count}]]
      }
      incr k
    }
  }
  set index 0
  foreach centre $centres {
    incr spare_count [spare_group [format r%02d $index] $spare_row_contents {*}$centre $core_box]
    incr index
  }
} else {
  # one row along the middle of the north band, two groups up each column
  set index 0
  foreach group [$block getGroups] {
    dict set region_box [$group getName] [box_of [lindex [[$group getRegion] getBoundaries] 0]]
  }
  lassign [dict get $region_box north_band] left bottom right top
  set pitch [expr {($right - $left) / $spare_band_groups}]
  for {set k 0} {$k < $spare_band_groups} {incr k} {
    set x [expr {$left + $pitch * ($k + 0.5)}]
    incr spare_count [spare_group [format g%02d $index] $spare_group_contents $x [expr {($bottom + $top) / 2.0}] \
      [dict get $region_box north_band]]
    incr index
  }
  foreach name {west_column east_column} {
    lassign [dict get $region_box $name] left bottom right top
    foreach place $spare_column_places {
      set y [expr {$bottom + $place * ($top - $bottom)}]
      incr spare_count [spare_group [format g%02d $index] $spare_group_contents [expr {($left + $right) / 2.0}] $y \
        [dict get $region_box $name]]
      incr index
    }
  }
}
global_connect
puts "spares: $spare_count cells"
set channel [open $reports/spares.txt w]
puts $channel "spare_cells $spare_count"
puts $channel "clock $spare_clock"
puts $channel "reset $spare_reset"
close $channel
