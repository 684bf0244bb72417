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

# cell area with every flop counted as its scan twin
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[is_flop $master] && ![is_scan_flop $master]} {
    set master [$db findMaster [scan_twin_name [$master getName]]]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# sram column: two facing pairs, MX below R0, so each pair shares one pin channel
set srams [macros]
if {[llength $srams] != 4} {
  error "expected four srams in the slice, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

set core_x [snap $die_margin $site_width]
set core_y [snap $die_margin $row_height]
set offsets {}
set y 0.0
foreach {orientation gap} [list MX $pin_channel R0 $pair_gap MX $pin_channel R0 0.0] {
  lappend offsets [list $orientation [snap $y $row_height]]
  set y [expr {[snap $y $row_height] + $sram_height + $gap}]
}
set core_height [snap $y $row_height]

# blocked area of the column with its halo, clipped to the core
set column_width [expr {$sram_width + $macro_halo}]
set blocked_height 0.0
set covered_to 0.0
foreach placement $offsets {
  set bottom [expr {max([lindex $placement 1] - $macro_halo, $covered_to)}]
  set top [expr {min([lindex $placement 1] + $sram_height + $macro_halo, $core_height)}]
  if {$top > $bottom} {
    set blocked_height [expr {$blocked_height + $top - $bottom}]
    set covered_to $top
  }
}
set blocked_area [expr {$column_width * $blocked_height}]

set core_width [snap [expr {($cell_area / $utilization + $blocked_area) / $core_height}] $site_width]
read_outline $outline_file
if {[info exists outline(slice,core)]} {
  lassign $outline(slice,core) core_width frozen_height
  if {abs($frozen_height - $core_height) > 0.01} {
    error "the frozen outline's core is $frozen_height um high, the sram column gives $core_height um"
  }
}
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
puts [format "slice floorplan: %d cells, %d flops to swap, cell area %.0f um2, blocked %.0f um2" \
  [llength [$block getInsts]] $flop_count $cell_area $blocked_area]
puts [format "slice floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# tracks on the cell grid, which the platform's tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

foreach sram $srams placement $offsets {
  lassign $placement orientation offset
  place_macro -macro_name [$sram getName] -location [list $core_x [expr {$core_y + $offset}]] \
    -orientation $orientation -exact
  $sram setPlacementStatus FIRM
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# every wire out of a pin channel passes its east mouth, so the placer keeps
# cells off the mouth (the legalizer ignores soft blockages)
set column_right [expr {$core_x + $sram_width}]
foreach {lower upper} $offsets {
  set bottom [expr {$core_y + [lindex $lower 1] + $sram_height}]
  set top [expr {$core_y + [lindex $upper 1]}]
  create_blockage -soft -region [list [expr {$column_right - $mouth_depth}] $bottom \
    [expr {$column_right + $mouth_depth}] $top]
}

set channel [open $reports/floorplan.txt w]
puts $channel [format "cell_area_um2 %.1f" $cell_area]
puts $channel [format "blocked_area_um2 %.1f" $blocked_area]
puts $channel [format "core_um %.2f %.2f" $core_width $core_height]
puts $channel [format "die_um %.2f %.2f" $die_width $die_height]
puts $channel [format "utilization_target %.2f" $utilization]
close $channel

save_stage 1_floorplan
