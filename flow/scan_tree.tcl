# scan_en tree after global placement
# only capture mode times scan_en, and there it feeds the sram enables inside
# every slice; a tree built here from the placed sinks keeps each path a few
# buffers deep, where the repairs of the functional mode chained its loads
# across the die, and its buffers and upper nets are dont_touch from here on

set block [ord::get_db_block]
set db [ord::get_db]
set scan_tree_buffers 0

# input pins on a net as {x y iterm zone}, the zone being the cell's region
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    set group [[$iterm getInst] getGroup]
    lappend sinks [list $x $y $iterm [expr {$group eq "NULL" ? "" : [$group getName]}]]
  }
  return $sinks
}

# groups of at most limit items, each zone apart, cut in halves across the
# longer side with the counts rounded to whole groups so that groups fill up
proc split_groups {items limit} {
  set zones [lsort -unique [lmap item $items {lindex $item 3}]]
  if {[llength $zones] > 1} {
    set groups {}
    foreach zone $zones {
      lappend groups {*}[split_groups [lsearch -all -inline -exact -index 3 $items $zone] $limit]
    }
    return $groups
  }
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set needed [expr {($count + $limit - 1) / $limit}]
  set cut [expr {$count * ($needed / 2) / $needed}]
  return [concat [split_groups [lrange $items 0 $cut-1] $limit] [split_groups [lrange $items $cut end] $limit]]
}

# a point on a macro or its halo moves out across the nearest side
proc clear_of_macros {x y} {
  global macro_halo
  set halo [dbu $macro_halo]
  foreach inst [macros] {
    set box [$inst getBBox]
    set left [expr {[$box xMin] - $halo}]
    set right [expr {[$box xMax] + $halo}]
    set bottom [expr {[$box yMin] - $halo}]
    set top [expr {[$box yMax] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} {
      continue
    }
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# a buffer centred on x y, from the input net to the given loads
proc scan_buffer {cell kind x y input loads} {
  global block db scan_tree_buffers
  incr scan_tree_buffers
  set name scan_en_${kind}_$scan_tree_buffers
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input
  return $inst
}

# levels of buffers from the sinks up until the driver's share is left; a
# lone child passes up unbuffered, and zones mix only when they stall a level
proc scan_tree {net sinks share} {
  global scan_tree_fanout scan_tree_cells
  set level 0
  set mixed 0
  while {[llength $sinks] > $share} {
    set cell [lindex $scan_tree_cells [expr {min($level, [llength $scan_tree_cells] - 1)}]]
    set next {}
    set built 0
    foreach group [split_groups $sinks $scan_tree_fanout] {
      if {[llength $group] == 1 && $level > 0} {
        lappend next [lindex $group 0]
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
      lassign [clear_of_macros $x $y] x y
      set inst [scan_buffer $cell [expr {$level == 0 ? "leaf" : "branch"}] $x $y $net \
        [lmap item $group {lindex $item 2}]]
      lappend next [list $x $y [$inst findITerm A] [lindex $group 0 3]]
      incr built
    }
    if {$built == 0} {
      if {$mixed} {
        error "scan tree: [llength $sinks] children left for a share of $share"
      }
      set mixed 1
      set sinks [lmap item $sinks {lreplace $item 3 3 {}}]
      continue
    }
    set sinks $next
    incr level
  }
  return $level
}

proc inside_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set inset [dbu 2.0]
  return [list [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}] \
    [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]]
}

# root at the port, in place of its port buffer
set port [$block findBTerm $scan_enable_port]
set port_net [$port getNet]
$port_net setDoNotTouch 0
set box [$port getBBox]
lassign [inside_core [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] x y
set sinks [scan_sinks $port_net]
set root [scan_buffer $scan_trunk_cell root $x $y $port_net [lmap item $sinks {lindex $item 2}]]
set root_net [[$root findITerm X] getNet]
$port_net setDoNotTouch 1

# stations: the root, and at the top a trunk from it along each band beside
# the slice row, with a station over each slice pin and one in the far column
set stations [list [list $x $y $root_net]]
set slice_pins {}
if {$level eq "top"} {
  set trunk_xs {}
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      set pin [$inst findITerm $scan_enable_port]
      lappend slice_pins $pin
      lappend trunk_xs [lindex [$pin getAvgXY] 1]
      set row_middle [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]
    }
  }
  foreach name $scan_trunk_ends {
    set end [lindex [[$block findRegion $name] getBoundaries] 0]
    lappend trunk_xs [expr {([$end xMin] + [$end xMax]) / 2}]
  }
  set trunk_xs [lsort -integer $trunk_xs]
  foreach name $scan_trunk_bands {
    set band [lindex [[$block findRegion $name] getBoundaries] 0]
    set inset [dbu $scan_trunk_inset]
    set y [expr {[$band yMin] > $row_middle ? [$band yMin] + $inset : [$band yMax] - $inset}]
    set previous $root_net
    foreach x $trunk_xs {
      set station [scan_buffer $scan_trunk_cell trunk $x $y $previous {}]
      set previous [[$station findITerm X] getNet]
      lappend stations [list $x $y $previous]
    }
  }
}

# every sink goes to its nearest station
set share [dict create]
foreach station $stations {
  dict set share [lindex $station 2] {}
}
foreach sink $sinks {
  lassign $sink x y
  set nearest [lindex [lsort -integer -index 0 [lmap station $stations {
    list [expr {abs([lindex $station 0] - $x) + abs([lindex $station 1] - $y)}] [lindex $station 2]
  }]] 0 1]
  dict lappend share $nearest $sink
}

# a station drives the next one, its slice pin and a tap, which roots the
# tree of its registers, so that the trunk carries few loads
set levels {}
foreach station $stations {
  lassign $station x y net
  set registers {}
  foreach sink [dict get $share $net] {
    set iterm [lindex $sink 2]
    if {$iterm in $slice_pins} {
      $iterm disconnect
      $iterm connect $net
    } else {
      lappend registers $sink
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  if {$level eq "top"} {
    set tap [scan_buffer $scan_trunk_cell tap $x $y $net {}]
    set net [[$tap findITerm X] getNet]
  }
  foreach sink $registers {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend levels [scan_tree $net $registers $scan_tree_fanout]
}
global_connect

# repairs keep the buffers and every net above the leaves, so hold repair
# can still pad a leaf net
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    set output [[$inst findITerm X] getNet]
    if {![string match scan_en_leaf_* [$output getName]]} {
      $output setDoNotTouch 1
    }
  }
}

set channel [open $reports/5_place_global_scan_tree.txt w]
puts $channel "sinks [llength $sinks]"
puts $channel "stations [llength $stations]"
puts $channel "slice_pins [llength $slice_pins]"
puts $channel "buffers $scan_tree_buffers"
puts $channel "tree_levels [lsort -unique $levels]"
close $channel
puts "scan tree: [llength $sinks] sinks, [llength $stations] stations, $scan_tree_buffers buffers,\
  [join [lsort -unique $levels] /] levels of tree"
