source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/floorplan.tcl
source $flow_dir/settings/place.tcl

read_libraries slow
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)

# synthesis leaves one tie cell for each constant, which would spread one net
# over every sram pin that it holds; each load gets a tie of its own instead
foreach port $tie_ports {
  repair_tie_fanout $port
}

set block [ord::get_db_block]
set db [ord::get_db]
set site_master [$db findMaster sg13g2_inv_1]
set site_width [um [[$site_master getSite] getWidth]]
set row_height [um [[$site_master getSite] getHeight]]

# hardened slices and the export buffer
set slices {}
set export ""
foreach inst [macros] {
  if {[[$inst getMaster] getName] eq $export_sram} {
    set export $inst
  } else {
    lappend slices $inst
  }
}
set slices [lsort -command compare_names $slices]
if {[llength $slices] != 4 || $export eq ""} {
  error "expected four slices and one export buffer"
}
set slice_width [um [[[lindex $slices 0] getMaster] getWidth]]
set slice_height [um [[[lindex $slices 0] getMaster] getHeight]]

# the export buffer turns a quarter, so its width and height swap
set export_width [um [[$export getMaster] getHeight]]
set export_height [um [[$export getMaster] getWidth]]

# named cells go by their hierarchy, and registers of the top module itself
# by the default region; synthesis leaves much logic without a module name,
# and each such cell joins the region that most of the cells it shares a net
# with have joined, spreading outwards from the named ones
# clock, reset and enable nets reach every region and tell nothing of place
set fanout_limit 32
set home [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  foreach {name patterns least reason} $regions {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set home $inst $name
        lappend frontier $inst
        break
      }
    }
    if {[dict exists $home $inst]} {
      break
    }
  }
  if {![dict exists $home $inst] && [is_flop [$inst getMaster]]} {
    dict set home $inst $default_region
    lappend frontier $inst
  }
}
set named [dict size $home]

proc neighbours {inst limit} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $limit} {
      continue
    }
    set weight [expr {1.0 / ([llength $iterms] - 1)}]
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lappend found $cell $weight
      }
    }
  }
  return $found
}

# each net has one vote, shared among its other cells
proc majority {cells home fallback} {
  set votes [dict create]
  foreach {cell weight} $cells {
    if {[dict exists $home $cell]} {
      set name [dict get $home $cell]
      dict set votes $name [expr {[dict exists $votes $name] ? [dict get $votes $name] + $weight : $weight}]
    }
  }
  set best $fallback
  set most 0
  dict for {name count} $votes {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return $best
}

# first guess outwards from the named cells, then each unnamed cell takes the
# majority of all its neighbours until that settles, so that a cell reached
# early from a distant region does not stay there
set unnamed {}
set near [dict create]
while {[llength $frontier] > 0} {
  set candidates [dict create]
  foreach inst $frontier {
    foreach {cell weight} [neighbours $inst $fanout_limit] {
      if {![dict exists $home $cell]} {
        dict set candidates $cell 1
      }
    }
  }
  set candidates [dict keys $candidates]
  foreach cell $candidates {
    dict set near $cell [neighbours $cell $fanout_limit]
    dict set home $cell [majority [dict get $near $cell] $home $default_region]
    lappend unnamed $cell
  }
  set frontier $candidates
}
for {set round 0} {$round < 20} {incr round} {
  set changed 0
  foreach cell $unnamed {
    set best [majority [dict get $near $cell] $home [dict get $home $cell]]
    if {$best ne [dict get $home $cell]} {
      dict set home $cell $best
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "regions: unnamed cells settled after $round rounds"

# cell area of each region, every flop counted as its scan twin
foreach {name patterns least reason} $regions {
  set region_area($name) 0.0
  set region_cells($name) {}
}
set unreached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[dict exists $home $inst]} {
    set name [dict get $home $inst]
  } else {
    set name $default_region
    incr unreached
  }
  if {[is_flop $master] && ![is_scan_flop $master]} {
    set master [$db findMaster [scan_twin_name [$master getName]]]
  }
  set region_area($name) [expr {$region_area($name) + [um [$master getWidth]] * [um [$master getHeight]]}]
  lappend region_cells($name) $inst
}
puts "regions: $named cells named, [expr {[dict size $home] - $named}] joined by their nets, $unreached left to $default_region"

# every region is sized by its own cells at the target utilization,
# unless a least size is set for another reason
set row_span [snap [expr {$slice_height + 2 * $macro_halo}] $row_height]
set export_blocked [expr {($export_width + 2 * $macro_halo) * ($export_height + 2 * $macro_halo)}]
set west_width [snap [expr {$region_area(west_column) / $utilization / $row_span}] $site_width]
set east_width [snap [expr {max(($region_area(east_column) / $utilization + $export_blocked) / $row_span, \
  $export_width + 2 * $macro_halo)}] $site_width]
read_outline $outline_file
if {[info exists outline(top,west_column)]} {
  set west_width [lindex $outline(top,west_column) 0]
}
if {[info exists outline(top,east_column)]} {
  set east_width [lindex $outline(top,east_column) 0]
}
set slice_row_width [expr {4 * $slice_width + 3 * $channel_width + 2 * $macro_halo}]
set core_width [snap [expr {$west_width + $slice_row_width + $east_width}] $site_width]
set east_width [expr {$core_width - $west_width - $slice_row_width}]

set band_height(north_band) 0.0
set band_height(south_band) 0.0
foreach {name patterns least reason} $regions {
  if {[info exists band_height($name)]} {
    set band_height($name) [snap [expr {max($region_area($name) / $utilization / $core_width, $least)}] $row_height]
    if {[info exists outline(top,$name)]} {
      set band_height($name) [lindex $outline(top,$name) 1]
    }
  }
}
set core_height [expr {$band_height(south_band) + $row_span + $band_height(north_band)}]

set core_x [snap $die_margin $site_width]
set core_y [snap $die_margin $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# slice row: west to east in name order, all R0
set row_bottom [expr {$core_y + $band_height(south_band)}]
set row_top [expr {$row_bottom + $row_span}]
set slice_y [expr {$row_bottom + $macro_halo}]
set slice_x [expr {$core_x + $west_width + $macro_halo}]
set channels {}
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  set slice_x [expr {$slice_x + $slice_width + $channel_width}]
  lappend channels [list [expr {$slice_x - $channel_width}] $slice_x]
}
set channels [lrange $channels 0 end-1]

# export buffer against the east edge, its pins facing the export logic to the west
set export_x [expr {$core_x + $core_width - $macro_halo - $export_width}]
set export_y [snap [expr {$row_bottom + ($row_span - $export_height) / 2}] $row_height]
place_macro -macro_name [$export getName] -location [list $export_x $export_y] \
  -orientation $export_orientation -exact
$export setPlacementStatus FIRM

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# plain channels between slices
foreach channel $channels {
  lassign $channel left right
  create_blockage -region [list $left $row_bottom $right $row_top]
}

# region boxes
set west [expr {$core_x + $west_width}]
set east [expr {$core_x + $core_width - $east_width}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
set boxes(south_band) [list $core_x $core_y $core_right $row_bottom]
set boxes(north_band) [list $core_x $row_top $core_right $core_top]
set boxes(west_column) [list $core_x $row_bottom $west $row_top]
set boxes(east_column) [list $east $row_bottom $core_right $row_top]

set channel [open $reports/floorplan.txt w]
foreach {name patterns least reason} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $boxes($name) x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $region_cells($name) {
    $group addInst $inst
  }
  set line [format "region %s box %.2f %.2f %.2f %.2f cells %d cell_area_um2 %.1f" \
    $name $x1 $y1 $x2 $y2 [llength $region_cells($name)] $region_area($name)]
  puts $line
  puts $channel $line
}
puts $channel [format "core_um %.2f %.2f" $core_width $core_height]
puts $channel [format "die_um %.2f %.2f" $die_width $die_height]
puts $channel [format "utilization_target %.2f" $utilization]
close $channel
puts [format "top floorplan: die %.2f x %.2f um" $die_width $die_height]

save_stage 1_floorplan
