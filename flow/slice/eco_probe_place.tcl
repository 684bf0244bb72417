source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl
source $flow_dir/settings/eco.tcl

set ::clock_tree_built 1
open_scenes eco_start
keep_sram_hold_margin
keep_port_hold_margin
set block [ord::get_db_block]

# registers by their RTL name and bit, from the instance names that synthesis gave them
set registers [dict create]
foreach inst [$block getInsts] {
  if {![is_flop [$inst getMaster]]} {
    continue
  }
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^([^$\[]+)(\[(\d+)\])?\$} $plain -> register -> bit]} {
    dict set registers [expr {$bit eq "" ? $register : "$register\[$bit\]"}] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "eco: no register $name in the start database"
  }
  return [dict get $::registers $name]
}

proc register_q {name} {
  set net [[[register $name] findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}

# each net by its pins and their places, to find the nets that the edit touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend names [list PIN [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set new_cells {}
set new_nets {}

# nets and cells share one name space in the netlist, so a net takes a suffix
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  lappend ::new_nets $net
  return $net
}

# a new cell beside the point given, its pins on the nets given
proc new_cell {master name x y connections} {
  set block [ord::get_db_block]
  set master_object [[ord::get_db] findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no cell $master"
  }
  set inst [odb::dbInst_create $block $master_object $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $master has no pin $pin"
    }
    $iterm connect $net
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# setup slack at the register bits that the patch feeds, on placement
# estimates, so the tightest get the nearest free sites
estimate_parasitics -placement
set bit_slack [dict create]
foreach {msb lsb} $held_record_fields {
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    set pin [get_pins "[[register u_merge.fwd_record\[$bit\]] getName]/D"]
    dict set bit_slack $bit [get_property $pin slack_max]
  }
}

set pins_before [net_pins]
set cells_before [llength [$block getInsts]]

# probe term: win_valid, a zero window and a pass of one byte, of the record and
# pass held in the merge stage, for a data pass that neither creates nor restarts the record
set window_bits {}
for {set bit $record_window_lsb} {$bit < $record_window_lsb + 16} {incr bit} {
  lappend window_bits u_classify.merge_record\[$bit\]
}
set length_bits {}
for {set bit 1} {$bit < 17} {incr bit} {
  lappend length_bits u_classify.merge_length\[$bit\]
}
# each gate starts beside the registers or gates that feed it
proc zero_test {name bits} {
  set groups {}
  set gates {}
  for {set first 0} {$first < 16} {incr first 4} {
    set net [new_net ${::eco_prefix}_${name}_nor$first]
    set connections {}
    set inputs {}
    foreach pin {A B C D} register [lrange $bits $first [expr {$first + 3}]] {
      lappend connections $pin [register_q $register]
      lappend inputs [register $register]
    }
    lassign [centre $inputs] x y
    lappend gates [new_cell sg13g2_nor4_1 ${::eco_prefix}_${name}_nor$first $x $y [concat $connections Y $net]]
    lappend groups $net
  }
  set zero [new_net ${::eco_prefix}_${name}_zero]
  lassign [centre $gates] x y
  set gate [new_cell sg13g2_and4_1 ${::eco_prefix}_${name}_zero $x $y \
    [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] D [lindex $groups 3] X $zero]]
  return [list $zero $gate]
}

lassign [zero_test window $window_bits] window_zero window_gate
lassign [zero_test length $length_bits] length_high_zero length_gate

set data_kind [new_net ${eco_prefix}_data_kind]
lassign [centre [list [register u_classify.merge_kind\[0\]] [register u_classify.merge_kind\[1\]]]] x y
set kind_gate [new_cell sg13g2_nor2_1 ${eco_prefix}_data_kind $x $y \
  [list A [register_q u_classify.merge_kind\[0\]] B [register_q u_classify.merge_kind\[1\]] Y $data_kind]]
set no_restart [new_net ${eco_prefix}_no_restart]
lassign [centre [list [register u_classify.merge_syn] [register u_classify.merge_point_after_highest]]] x y
set restart_gate [new_cell sg13g2_nand2_1 ${eco_prefix}_no_restart $x $y \
  [list A [register_q u_classify.merge_syn] B [register_q u_classify.merge_point_after_highest] Y $no_restart]]
set probe [new_net ${eco_prefix}_probe]
lassign [centre [list $window_gate $length_gate [register u_classify.merge_record\[$record_win_valid_bit\]] \
  [register u_classify.merge_length\[0\]]]] x y
set probe_gate [new_cell sg13g2_and4_1 ${eco_prefix}_probe $x $y \
  [list A [register_q u_classify.merge_record\[$record_win_valid_bit\]] B $window_zero C $length_high_zero \
  D [register_q u_classify.merge_length\[0\]] X $probe]]
set hold_record [new_net ${eco_prefix}_hold]
lassign [centre [list $probe_gate $kind_gate $restart_gate [register u_classify.merge_hit]]] x y
new_cell sg13g2_and4_1 ${eco_prefix}_hold $x $y \
  [list A $probe B $data_kind C [register_q u_classify.merge_hit] D $no_restart X $hold_record]

# a mux ahead of each register bit of the edge and the ranges: the old next
# state, or the record as it came into the merge stage while the probe is held
# the record bit reaches its mux through a buffer beside the record register,
# whose output starts the merge stage's longest paths and must not see the wire
set muxes {}
set record_buffers {}
set mux_slack [dict create]
foreach {msb lsb} $held_record_fields {
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    set flop [register u_merge.fwd_record\[$bit\]]
    set d_pin [$flop findITerm D]
    set next_state [$d_pin getNet]
    if {$next_state eq "NULL"} {
      error "eco: u_merge.fwd_record\[$bit\] has no net on D"
    }
    $d_pin disconnect
    set mux_out [new_net ${eco_prefix}_next$bit]
    $d_pin connect $mux_out
    set record [register u_classify.merge_record\[$bit\]]
    set record_copy [new_net ${eco_prefix}_record$bit]
    lassign [$record getLocation] x y
    set record_q [register_q u_classify.merge_record\[$bit\]]
    lappend record_buffers [new_cell $record_buffer ${eco_prefix}_record$bit $x $y [list A $record_q X $record_copy]]

    # a register already at the libraries' fanout hands its scan successor to
    # the buffer, which only the shift path uses and whose hold it lengthens
    if {[llength [$record_q getITerms]] - 1 > $max_fanout} {
      set moved 0
      foreach iterm [$record_q getITerms] {
        if {[[$iterm getMTerm] getName] eq $scan_data_pin} {
          $iterm disconnect
          $iterm connect $record_copy
          set moved 1
          break
        }
      }
      if {!$moved} {
        error "eco: u_classify.merge_record\[$bit\] is at its fanout and feeds no scan data pin"
      }
    }
    lassign [$flop getLocation] x y
    set mux [new_cell sg13g2_mux2_1 ${eco_prefix}_mux$bit $x $y [list A0 $next_state A1 $record_copy X $mux_out]]
    lappend muxes $mux
    dict set mux_slack $mux [dict get $bit_slack $bit]
  }
}
puts "eco: [llength $muxes] muxes ahead of the held record bits"

# the select fans out to every mux through two levels of buffers, each within
# the libraries' fanout of 8, clustered by place
proc split_by_place {insts size} {
  if {[llength $insts] <= $size} {
    return [list $insts]
  }
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
    >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list compare_location $axis] $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc compare_location {axis a b} {
  set left [lindex [$a getLocation] $axis]
  set right [lindex [$b getLocation] $axis]
  if {$left != $right} {
    return [expr {$left < $right ? -1 : 1}]
  }
  return [string compare [$a getName] [$b getName]]
}

set leaves {}
set index 0
foreach group [split_by_place $muxes $select_fanout] {
  set net [new_net ${eco_prefix}_select_leaf$index]
  foreach mux $group {
    [$mux findITerm S] connect $net
  }
  lassign [centre $group] x y
  lappend leaves [new_cell $select_buffer ${eco_prefix}_select_leaf$index $x $y [list X $net]]
  incr index
}
set index 0
foreach group [split_by_place $leaves $select_fanout] {
  set net [new_net ${eco_prefix}_select_branch$index]
  foreach leaf $group {
    [$leaf findITerm A] connect $net
  }
  lassign [centre $group] x y
  new_cell $select_buffer ${eco_prefix}_select_branch$index $x $y [list A $hold_record X $net]
  incr index
}
if {$index > $select_fanout} {
  error "eco: the select needs a third level of buffers"
}
puts "eco: [llength $leaves] leaf and $index branch buffers on the select"

# hold into the muxes' record inputs, on the cells' first places: the record
# register sits one stage before the forwarding register, so a short path gets
# a delay cell ahead of its mux
estimate_parasitics -placement
set delayed 0
set hold_slacks {}
foreach mux $muxes {
  set pin [get_pins [$mux getName]/A1]
  set slack [get_property $pin slack_min]
  lappend hold_slacks [format %.3f $slack]
  if {$slack < $eco_hold_threshold} {
    set iterm [$mux findITerm A1]
    set record_net [$iterm getNet]
    $iterm disconnect
    set net [new_net [$mux getName]_record]
    $iterm connect $net
    lassign [$mux getLocation] x y
    new_cell $hold_delay_cell [$mux getName]_delay $x $y [list A $record_net X $net]
    incr delayed
  }
}
puts "eco: $delayed hold delay cells; hold slack through the record inputs [lindex [lsort -real $hold_slacks] 0] ns at worst"

# new cells go to free sites: fill comes out, and fill that no new cell covers
# goes back under its own name
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
}
remove_fillers

# the routing stage holds every other wire, so a new cell only goes where no
# held wire on its own layer crosses it and none of the layers and vias above
# its pins covers a pin, or the pins would have no access
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set blocked [dict create]
set covered [dict create]
proc add_span {table y0 y1 x0 x1} {
  foreach row_y [dict keys $::rows] {
    if {$row_y < $y1 && $row_y + $::row_height > $y0} {
      dict lappend ::$table $row_y [list $x0 $x1 $y0 $y1]
    }
  }
}
foreach inst [$block getInsts] {
  if {$inst in $new_cells} {
    continue
  }
  set box [$inst getBBox]
  add_span blocked [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
set clearance [dbu $eco_wire_clearance]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set shapes [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      set table [expr {[lindex [split $name _] 0] in $eco_access_vias ? "covered" : ""}]
    } else {
      set layer [[$shape getTechLayer] getName]
      set table [expr {$layer eq $eco_pin_layer ? "blocked" : ($layer in $eco_access_layers ? "covered" : "")}]
    }
    if {$table ne ""} {
      set box [$shape getBox]
      add_span $table [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}] \
        [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]
    }
  }
  odb::delete_dbWireShapeItr $shapes
  odb::delete_dbShape $shape
}
dict for {row_y spans} $blocked {
  dict set blocked $row_y [lsort -integer -index 0 $spans]
}

# pin boxes of a master relative to its origin, for each orientation of a row
proc pin_boxes {master orient} {
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::eco_pin_layer} {
          continue
        }
        set y0 [$box yMin]
        set y1 [$box yMax]
        if {$orient eq "MX"} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend boxes [list [$box xMin] [$box xMax] $y0 $y1]
      }
    }
  }
  return $boxes
}

proc pins_clear {boxes x y row_y} {
  if {![dict exists $::covered $row_y]} {
    return 1
  }
  foreach pin $boxes {
    lassign $pin px0 px1 py0 py1
    set px0 [expr {$x + $px0}]
    set px1 [expr {$x + $px1}]
    set py0 [expr {$y + $py0}]
    set py1 [expr {$y + $py1}]
    foreach cover [dict get $::covered $row_y] {
      lassign $cover cx0 cx1 cy0 cy1
      if {$cx0 < $px1 && $cx1 > $px0 && $cy0 < $py1 && $cy1 > $py0} {
        return 0
      }
    }
  }
  return 1
}

# nearest place of a cell to a point, on the site grid of a row
proc free_place {master x y} {
  set width [$master getWidth]
  set best {}
  set best_cost Inf
  foreach row_y [dict keys $::rows] {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_cost || $dy > [dbu $::eco_search_um]} {
      continue
    }
    lassign [dict get $::rows $row_y] row_x0 row_x1 orient site
    set boxes [pin_boxes $master $orient]
    set spans [expr {[dict exists $::blocked $row_y] ? [dict get $::blocked $row_y] : {}}]
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set first [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
      set last [expr {$row_x0 + (($span_x0 - $width - $row_x0) / $site) * $site}]
      set start [expr {max($start, $span_x1)}]
      if {$last < $first} {
        continue
      }
      set nearest [expr {$row_x0 + ((round($x) - $row_x0) / $site) * $site}]
      set nearest [expr {min(max($nearest, $first), $last)}]
      if {abs($nearest - $x) + $dy >= $best_cost} {
        continue
      }
      # sites of the gap, nearest first
      set candidates {}
      for {set cx $first} {$cx <= $last} {incr cx $site} {
        lappend candidates [list [expr {abs($cx - $x)}] $cx]
      }
      foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate dx cx
        if {$dx + $dy >= $best_cost} {
          break
        }
        if {[pins_clear $boxes $cx $row_y $row_y]} {
          set best_cost [expr {$dx + $dy}]
          set best [list $cx $row_y $orient]
          break
        }
      }
    }
  }
  return $best
}

set order [lsort -command {apply {{a b} {
  expr {[dict get $::mux_slack $a] < [dict get $::mux_slack $b] ? -1 : ([dict get $::mux_slack $a] > [dict get $::mux_slack $b])}
}}} $muxes]
foreach inst $new_cells {
  if {$inst ni $muxes} {
    lappend order $inst
  }
}
set displacement 0
foreach inst $order {
  lassign [$inst getLocation] x y
  set width [[$inst getMaster] getWidth]
  set place [free_place [$inst getMaster] $x $y]
  if {$place eq ""} {
    error "eco: no free place within $eco_search_um um for [$inst getName]"
  }
  lassign $place px py orient
  $inst setOrient $orient
  $inst setLocation $px $py
  $inst setPlacementStatus PLACED
  dict lappend blocked $py [list $px [expr {$px + $width}] $py [expr {$py + $row_height}]]
  dict set blocked $py [lsort -integer -index 0 [dict get $blocked $py]]
  set displacement [expr {max($displacement, abs($px - $x) + abs($py - $y))}]
}
puts [format "eco: new cells placed, %.1f um from their first places at most" [um $displacement]]

set occupied {}
foreach inst $new_cells {
  set box [$inst getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fillers_removed {}
foreach filler $fillers {
  lassign $filler name master x y orient status
  set width [[[ord::get_db] findMaster $master] getWidth]
  set height [[[ord::get_db] findMaster $master] getHeight]
  set covered 0
  foreach box $occupied {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend fillers_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
filler_placement -prefix $eco_fill_prefix $fill_cells
global_connect
check_placement -verbose -report_file_name $reports/eco_probe_placement.rpt


# wires of every net whose pins changed are taken out for the routing stage
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend touched $name
  }
}

set channel [open $reports/eco_probe.txt w]
puts $channel "cells_added [expr {[llength $new_cells]}]"
puts $channel "fill_removed [llength $fillers_removed]"
puts $channel "fill_added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] ${eco_fill_prefix}*]]"
puts $channel "nets_touched [llength $touched]"
puts $channel "nets_new [llength $new_nets]"
close $channel
set channel [open $reports/eco_probe_nets.txt w]
puts $channel [join [lsort $touched] \n]
close $channel
set channel [open $reports/eco_probe_fill_removed.txt w]
puts $channel [join [lsort $fillers_removed] \n]
close $channel
puts "eco: [llength $new_cells] cells added, [llength $fillers_removed] fill cells removed, [llength $touched] nets touched"

report_scene_timing eco_probe_placed
save_stage eco_probe_placed
