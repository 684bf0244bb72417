source [file join [file dirname [info script]] common.tcl]
source $flow_dir/settings/place.tcl

open_stage 5_place_global
set block [ord::get_db_block]
set db [ord::get_db]

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc link {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a tie left without a load goes with its net
proc remove_if_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# the port's present driver is a buffer or a tie from before stitching
proc drive_port {port net} {
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set input [$driver findITerm A]
    if {$input ne "NULL" && [string match *buf* [[$driver getMaster] getName]]} {
      set unused [$input getNet]
      link $input $net
      remove_if_unloaded $unused
      return
    }
    $iterm disconnect
  }
  $port disconnect
  $port connect $net
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop [$inst getMaster]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc by_y {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {$ay == $by ? $ax - $bx : $ay - $by}]
}

# columns of the given width taken west to east (or east to west), each
# walked up or down in turn, so that no link runs back across the band
proc snake {cells width eastward} {
  set step [expr {round($width * [[ord::get_db_block] getDefUnits])}]
  set columns [dict create]
  foreach cell $cells {
    lassign [$cell getLocation] x y
    dict lappend columns [expr {$x / $step}] [list $y $cell]
  }
  set keys [lsort -integer [dict keys $columns]]
  if {!$eastward} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set column [lsort -integer -index 0 [dict get $columns $key]]
    if {!$upward} {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 1]
    }
    set upward [expr {!$upward}]
  }
  return $order
}

proc port_y {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# top flops on a slice's clock (that slice's reset stages) shift on the slice's
# phase, so they go on the links into that slice, not among the top's own
set slice_flops [dict create]
set top_flops {}
set slice_clocks [dict create]
if {$level eq "top"} {
  foreach inst [macros] {
    if {[[$inst getMaster] getName] eq $slice_master} {
      dict set slice_clocks [[$inst findITerm $scan_clock] getNet] [$inst getName]
    }
  }
}
foreach flop [scan_flops] {
  set clock [[$flop findITerm CLK] getNet]
  if {[dict exists $slice_clocks $clock]} {
    dict lappend slice_flops [dict get $slice_clocks $clock] $flop
  } else {
    lappend top_flops $flop
  }
}

# slice n's flops in turn on chains 2n, 2n+1 and so on, each between the link's
# source (scan_in or the previous slice's lockup latch) and the slice's scan_in
set link_flops 0
dict for {slice flops_of_slice} $slice_flops {
  regexp {(\d+)$} $slice -> slice_index
  set chain [expr {(2 * $slice_index) % $scan_chains}]
  foreach flop $flops_of_slice {
    set slice_pin [[$block findInst $slice] findITerm scan_in\[$chain\]]
    link [$flop findITerm SCD] [$slice_pin getNet]
    set q [net_of [$flop findITerm Q] scan_q_[$flop getId]]
    link $slice_pin $q
    incr link_flops
    set chain [expr {($chain + 1) % $scan_chains}]
  }
}

set chains $scan_chains
set outputs {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend outputs [list $chain [port_y scan_out\[$chain\]]]
}
set outputs [lsort -real -index 1 $outputs]

# cells cut into the given number of equal runs, in the order given
proc equal_runs {cells parts} {
  set runs {}
  set size [expr {double([llength $cells]) / $parts}]
  for {set part 0} {$part < $parts} {incr part} {
    lappend runs [lrange $cells [expr {round($part * $size)}] [expr {round(($part + 1) * $size) - 1}]]
  }
  return $runs
}

set flops [lsort -command by_y $top_flops]
set segments {}
if {$level eq "slice"} {
  # every chain gets an equal share of the flops in horizontal bands, so the
  # band nearest a scan output goes to that chain and each runs along its band
  foreach band [equal_runs $flops $chains] output $outputs {
    lappend segments [lindex $output 0] [snake $band $snake_width 1]
  }
} else {
  set by_region [dict create]
  foreach name {north_band west_column east_column} {
    dict set by_region $name {}
  }
  foreach flop $flops {
    set group [$flop getGroup]
    if {$group eq "NULL" || ![dict exists $by_region [$group getName]]} {
      error "scan stitch: [$flop getName] lies in no region of the floorplan"
    }
    dict lappend by_region [$group getName] $flop
  }

  # each chain comes off the last slice into a share of the east column, runs
  # west along a stripe of the north band among the top's own flops, and ends
  # in a share of the west column by its output, so that no chain returns
  # along the strip below the slices
  set north_runs [equal_runs [dict get $by_region north_band] $chains]
  set east_runs [equal_runs [lsort -command by_y [dict get $by_region east_column]] $chains]
  set west_runs [equal_runs [lsort -command by_y [dict get $by_region west_column]] $chains]
  foreach output $outputs north $north_runs east $east_runs west $west_runs {
    lappend segments [lindex $output 0] [concat [snake $east $snake_width 0] [snake $north $snake_width 0] \
      [snake $west $snake_width 0]]
  }
}

set lengths {}
set latches 0
foreach {chain segment} $segments {
  if {$level eq "slice"} {
    # in from the west edge, out at the east edge
    set source [[$block findBTerm scan_in\[$chain\]] getNet]
  } else {
    # from the last slice east to west, ending clear of a synchronizer's first stage
    set source [[[$block findInst $last_slice] findITerm scan_out\[$chain\]] getNet]
    for {set index [expr {[llength $segment] - 1}]} {$index >= 0} {incr index -1} {
      if {![regexp $synchronizer_first_stage [[lindex $segment $index] getName]]} {
        break
      }
    }
    set segment [concat [lreplace $segment $index $index] [list [lindex $segment $index]]]
  }

  foreach flop $segment {
    link [$flop findITerm SCD] $source
    set source [net_of [$flop findITerm Q] scan_q_[$flop getId]]
  }

  # a slice segment ends in a lockup latch, open while the slice clock is low,
  # so the next slice's phase 4 ns later still takes the old bit
  if {$level eq "slice"} {
    lassign [[lindex $segment end] getLocation] x y
    set latch [odb::dbInst_create $block [$db findMaster $lockup_latch] scan_lockup_$chain]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] scan_lockup_tie_$chain]
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    link [$latch findITerm D] $source
    link [$latch findITerm GATE_N] [[$block findBTerm $scan_clock] getNet]
    set hold [odb::dbNet_create $block scan_lockup_reset_$chain]
    [$tie findITerm [lindex $tie_high 1]] connect $hold
    [$latch findITerm RESET_B] connect $hold
    set source [net_of [$latch findITerm Q] scan_lockup_q_$chain]
    incr latches
  }
  drive_port [$block findBTerm scan_out\[$chain\]] $source
  lappend lengths [llength $segment]
}
global_connect

set channel [open $reports/scan_chains.txt w]
puts $channel "chains $chains"
puts $channel "flops [llength $flops]"
puts $channel "lengths $lengths"
puts $channel "lockup_latches $latches"
puts $channel "slice_link_flops $link_flops"
close $channel
puts "scan stitch: [llength $flops] flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $latches lockup latches"

save_stage 6_scan_stitch
