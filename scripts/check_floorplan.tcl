# utilization is judged at the trial stage, with repair buffers in and no clock
# tree yet, so it may lie this many points from the target
set tolerance 4.0

set targets(slice,utilization) 52.0
set targets(top,utilization) 55.0
set targets(top,channel) 30.0
set targets(slice,sram_pairs) 2
set targets(top,slices) 4

# spares of each level by cell
set spare_targets {
  cell              slice  top
  sg13g2_inv_2         28  100
  sg13g2_nand2_2       28  100
  sg13g2_nor2_2        28  100
  sg13g2_and2_2        14   50
  sg13g2_or2_2         14   50
  sg13g2_xor2_1        14   50
  sg13g2_xnor2_1       14   50
  sg13g2_mux2_2       110   50
  sg13g2_a21oi_2       14   50
  sg13g2_o21ai_1       14   50
  sg13g2_buf_4         46   50
  sg13g2_sdfrbpq_1     28  100
  sg13g2_tielo        104  200
}

# spare groups and select-row segments, and the greatest distances in um from a
# standard cell to the nearest group centre and from a record-loop register to
# the nearest select spare
set spare_places {
  item                slice  top
  groups                 14   50
  segments               16    0
  group_reach           330  250
  record_registers      384    -
  select_reach          150    -
}

set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures checks
  puts "$checks checks, $failures failed"
  exit [expr {$failures > 0 || $checks == 0}]
}

# a check that cannot run fails
proc need {name condition detail} {
  if {!$condition} {
    result $name 0 $detail
    finish
  }
}

foreach variable {CHECK_LEVEL CHECK_DB CHECK_SETTINGS CHECK_LIMITS} {
  need inputs [info exists ::env($variable)] "$variable is not set"
}
set level $::env(CHECK_LEVEL)
need inputs [expr {$level in {slice top}}] "unknown level $level"
foreach file [list $::env(CHECK_DB) $::env(CHECK_LIMITS)] {
  need inputs [file readable $file] "cannot read $file"
}
foreach stage {floorplan pins power place route} {
  set settings [file join $::env(CHECK_SETTINGS) $stage.tcl]
  need inputs [file readable $settings] "cannot read $settings"
  if {[catch {source $settings} message]} {
    need settings 0 "$settings: $message"
  }
}

# the locked routing limits of the level
set channel [open $::env(CHECK_LIMITS)]
set limits [read $channel]
close $channel
need limits [regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> limit_top_layer] "no top_layer in $::env(CHECK_LIMITS)"
need limits [regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer] "no top_supply_layer in $::env(CHECK_LIMITS)"

# the router's database, since only it keeps the dont_touch marks of the spares
if {[catch {read_db $::env(CHECK_DB)} message]} {
  need design 0 "$::env(CHECK_DB): $message"
}
set block [ord::get_db_block]
need design [expr {$block ne "NULL"}] "no design in $::env(CHECK_DB)"
set tech [ord::get_db_tech]
set units [$block getDefUnits]
need rows [expr {[llength [$block getRows]] > 0}] "no rows in $::env(CHECK_DB)"
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $units}]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

proc area {box} {
  return [expr {[um [$box dx]] * [um [$box dy]]}]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  return [expr {($dx > 0 && $dy > 0) ? $dx * $dy : 0.0}]
}

proc corners {box {grow 0.0}} {
  return [list [expr {[um [$box xMin]] - $grow}] [expr {[um [$box yMin]] - $grow}] \
    [expr {[um [$box xMax]] + $grow}] [expr {[um [$box yMax]] + $grow}]]
}

proc layer_index {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    lappend cells $inst
  }
}
need design [expr {[llength $cells] > 0}] "no standard cells placed in $::env(CHECK_DB)"
foreach inst $cells {
  need placement [$inst isPlaced] "[$inst getName] is not placed"
}

# the settings hold the targets
result settings_utilization [expr {abs($utilization * 100 - $targets($level,utilization)) < 0.01}] \
  [format "flow sizes at %.1f%%, target %.1f%%" [expr {$utilization * 100}] $targets($level,utilization)]

# from RTL freeze the die is the frozen outline's, and the utilization target is
# judged on the final databases by the outline script; the placed design then
# lies below it by what the trees and repairs add, so only its upper side is held
set frozen 0
if {[info exists outline_file] && [file exists $outline_file]} {
  set frozen 1
  set frozen_die {}
  set channel [open $outline_file]
  foreach line [split [read $channel] \n] {
    if {[regexp "^$level die (\[\\d.\]+) (\[\\d.\]+) " $line -> width height]} {
      set frozen_die [list $width $height]
    }
  }
  close $channel
  need outline [expr {[llength $frozen_die] == 2}] "no $level die in $outline_file"
  lassign [corners [$block getDieArea]] x1 y1 x2 y2
  lassign $frozen_die width height
  result outline [expr {abs($x2 - $x1 - $width) < 0.011 && abs($y2 - $y1 - $height) < 0.011}] \
    [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" [expr {$x2 - $x1}] [expr {$y2 - $y1}] $width $height]
}

# routing layers
set signal_ok [expr {$max_routing_layer eq $limit_top_layer}]
result routing_layers $signal_ok "signals up to $max_routing_layer, limit $limit_top_layer"
result supply_layer [expr {$supply_pin_layer eq $limit_supply_layer}] \
  "supply pins on $supply_pin_layer, limit $limit_supply_layer"
set top_index [layer_index $limit_top_layer]
set supply_index [layer_index $limit_supply_layer]
set bad_pins {}
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set index [[$box getTechLayer] getRoutingLevel]
      if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      } elseif {$index > $top_index} {
        lappend bad_pins [$bterm getName]
      }
    }
  }
}
result signal_pin_layers [expr {[llength $bad_pins] == 0}] \
  "[llength $bad_pins] signal pins above $limit_top_layer [lrange $bad_pins 0 4]"
set supply_pin_layers [lsort -unique $supply_pin_layers]
result supply_pin_layers [expr {$supply_pin_layers eq [list $limit_supply_layer]}] \
  "supply pins on {$supply_pin_layers}"
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
result supply_wire_layers [expr {$highest > 0 && $highest <= $supply_index}] \
  "highest supply wire on routing level $highest, limit $supply_index ($limit_supply_layer)"

# keep-outs: no standard cell within the halo of a macro
set intruders {}
foreach macro $macros {
  set keepout [corners [$macro getBBox] [expr {$macro_halo - 0.001}]]
  foreach inst $cells {
    if {[overlap $keepout [corners [$inst getBBox]]] > 0} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result halos [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within ${macro_halo} um of a macro [lrange $intruders 0 2]"

# scan: every flop is a scan flop whose enable comes from the scan_en port
proc pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    lappend names [$mterm getName]
  }
  return $names
}

# the enable may pass buffers and pairs of inverters that repair put in
proc from_port {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match *inv* $master]} {
      incr inversions
    } elseif {![string match *buf* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# spare flops count as ordinary scan flops here
set flops 0
set spare_flops 0
set plain {}
set loose {}
foreach inst $cells {
  set names [pin_names [$inst getMaster]]
  if {!("CLK" in $names && "D" in $names)} {
    continue
  }
  incr flops
  if {[string match spare_${level}_* [$inst getName]]} {
    incr spare_flops
  }
  if {!("SCE" in $names && "SCD" in $names)} {
    lappend plain [$inst getName]
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || ![from_port $enable $scan_enable_port]} {
    lappend loose [$inst getName]
  }
}
result scan_flops [expr {$flops > 0 && [llength $plain] == 0}] \
  "$flops flops ($spare_flops spare), [llength $plain] without scan [lrange $plain 0 4]"
result scan_enable [expr {$flops > 0 && [llength $loose] == 0}] \
  "[llength $loose] scan enables not driven from $scan_enable_port [lrange $loose 0 4]"

# chains from each scan output back to its scan input, through buffers,
# inverter pairs and a lockup latch
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set chain_lengths {}
set chain_faults {}
set chained 0
set spares_chained 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_faults "no scan_out\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set latch 0
  set last ""
  set start ""
  set crossed 0
  for {set step 0} {$step < 100000} {incr step} {
    if {"scan_in\[$chain\]" in [lmap bterm [$net getBTerms] {$bterm getName}]} {
      if {$level eq "slice" || $crossed == 4} {
        set start port
      }
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    # at the top a chain passes through each slice, and a slice's reset stages
    # lie on the link into it
    if {$level eq "top" && [[$inst getMaster] getName] eq $slice_master} {
      if {[[$driver getMTerm] getName] ne "scan_out\[$chain\]"} {
        break
      }
      incr crossed
      set net [[$inst findITerm scan_in\[$chain\]] getNet]
      if {$net eq "NULL"} {
        break
      }
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      if {[string match spare_${level}_* [$inst getName]]} {
        incr spares_chained
      }
      if {$last eq ""} {
        set last [$inst getName]
      }
      set net [[$inst findITerm SCD] getNet]
    } elseif {$master eq $lockup_latch} {
      if {$length == 0} {
        set latch 1
      }
      set net [[$inst findITerm D] getNet]
    } elseif {[$inst findITerm A] ne "NULL" && [llength [$inst getITerms]] <= 4} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$start eq ""} {
    lappend chain_faults "scan_out\[$chain\] does not reach its scan input"
  }
  if {$level eq "slice" && !$latch} {
    lappend chain_faults "scan_out\[$chain\] has no lockup latch"
  }
  if {$level eq "top" && $last ne "" && [regexp $synchronizer_first_stage $last]} {
    lappend chain_faults "scan_out\[$chain\] ends on $last"
  }
  lappend chain_lengths $length
  incr chained $length
}
result scan_chains [expr {[llength $chain_faults] == 0 && $chained == $flops}] \
  "[llength $chain_lengths] chains hold $chained of $flops scan flops, $spares_chained of $spare_flops spare [lrange $chain_faults 0 3]"
set longest [tcl::mathfunc::max 0 {*}$chain_lengths]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
result scan_balance [expr {$longest > 0 && $longest - $shortest <= 0.1 * $longest}] \
  "chains of $shortest to $longest flops, within 10%"

# spares: names, counts by cell and groups
proc column {table name} {
  set lines [split [string trim $table] \n]
  set index [lsearch -exact [lindex $lines 0] $name]
  set values [dict create]
  foreach line [lrange $lines 1 end] {
    dict set values [lindex $line 0] [lindex $line $index]
  }
  return $values
}

set expected [column $spare_targets $level]
set bounds [column $spare_places $level]
set spares {}
set strays {}
set group_of [dict create]
set members [dict create]
set counts [dict create]
foreach inst $cells {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp "^spare_${level}_(\[gr\]\\d\\d)_\[a-z\]+\\d+\$" $name -> group]} {
    lappend strays $name
    continue
  }
  lappend spares $inst
  dict set group_of $inst $group
  dict lappend members $group $inst
  # spare flops are free of dont_touch, so timing repair may size one up
  # like any other flop, and they count by function
  set cell [[$inst getMaster] getName]
  regsub {^sg13g2_sdfrbpq_\d+$} $cell sg13g2_sdfrbpq_1 cell
  dict incr counts $cell
}

set wrong {}
dict for {cell count} $expected {
  set placed [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
  puts [format "spare %-17s %4d placed, %4d expected" $cell $placed $count]
  if {$placed != $count} {
    lappend wrong "$cell $placed"
  }
}
dict for {cell placed} $counts {
  if {![dict exists $expected $cell]} {
    puts [format "spare %-17s %4d placed, none expected" $cell $placed]
    lappend wrong "$cell $placed"
  }
}
set detail "[llength $spares] spares, [tcl::mathop::+ {*}[dict values $expected]] expected"
if {[llength $wrong] > 0} {
  append detail ", off their count: $wrong"
}
if {[llength $strays] > 0} {
  append detail ", [llength $strays] named otherwise: [lrange $strays 0 2]"
}
result spare_counts [expr {[llength $wrong] == 0 && [llength $strays] == 0}] $detail

set planned {}
foreach {prefix item} {g groups r segments} {
  for {set index 0} {$index < [dict get $bounds $item]} {incr index} {
    lappend planned [format %s%02d $prefix $index]
  }
}
set found [lsort [dict keys $members]]
set missing {}
foreach group $planned {
  if {$group ni $found} {
    lappend missing $group
  }
}
set unplanned {}
foreach group $found {
  if {$group ni $planned} {
    lappend unplanned $group
  }
}
set detail "[llength [lsearch -all $found g*]] groups and [llength [lsearch -all $found r*]] select-row segments,\
  [dict get $bounds groups] and [dict get $bounds segments] expected"
if {[llength $missing] > 0} {
  append detail ", missing $missing"
}
if {[llength $unplanned] > 0} {
  append detail ", unplanned $unplanned"
}
result spare_groups [expr {[llength $missing] == 0 && [llength $unplanned] == 0}] $detail

# spare connections: free inputs on their group's ties, flops clocked, reset
# and chained, dont_touch on all but the flops
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] in {L_LO L_HI}} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc has_load {net} {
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

set tied_inputs 0
set untied {}
set idle {}
set touch {}
set spare_flop_count 0
foreach inst $spares {
  set name [$inst getName]
  set group [dict get $group_of $inst]
  set flop [expr {[$inst findITerm SCD] ne "NULL"}]
  if {$flop} {
    incr spare_flop_count
    if {![has_load [[$inst findITerm Q] getNet]]} {
      lappend idle "$name/Q drives nothing"
    }
  }
  if {[[$inst getMaster] getName] eq "sg13g2_tielo" && ![has_load [[$inst findITerm L_LO] getNet]]} {
    lappend untied "$name drives nothing"
  }
  if {[$inst isDoNotTouch] == $flop} {
    lappend touch $name
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set tie [tie_driver $net]
    if {$flop && $pin ne "D"} {
      if {$net eq "NULL"} {
        lappend idle "$name/$pin open"
      } elseif {$tie ne ""} {
        lappend idle "$name/$pin on tie [$net getName]"
      }
    } elseif {$net eq "NULL"} {
      lappend untied "$name/$pin open"
    } elseif {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tielo" || ![dict exists $group_of $tie]
              || [dict get $group_of $tie] ne $group} {
      lappend untied "$name/$pin on [$net getName]"
    } else {
      incr tied_inputs
    }
  }
}
result spare_ties [expr {$tied_inputs > 0 && [llength $untied] == 0}] \
  "$tied_inputs free spare inputs on their group's ties, [llength $untied] inputs or ties amiss [lrange $untied 0 3]"
result spare_flops [expr {$spare_flop_count > 0 && [llength $idle] == 0}] \
  "$spare_flop_count spare flops, [llength $idle] clock, reset, scan or output pins open or tied [lrange $idle 0 3]"
result spare_dont_touch [expr {[llength $spares] > 0 && [llength $touch] == 0}] \
  "[llength $touch] spares with dont_touch the wrong way (set on combinational cells and ties, clear on flops)\
  [lrange $touch 0 3]"

# spare distances, from cell centres to the nearest group centre or select spare
proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc farthest {insts points} {
  set worst -1.0
  set worst_inst ""
  set worst_point ""
  foreach inst $insts {
    lassign [centre $inst] x y
    set least Inf
    set least_point ""
    foreach {point px py} $points {
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $least} {
        set least $distance
        set least_point $point
      }
    }
    if {$least > $worst} {
      set worst $least
      set worst_inst [$inst getName]
      set worst_point $least_point
    }
  }
  return [list $worst $worst_inst $worst_point]
}

set centres {}
dict for {group insts} $members {
  if {![string match g* $group]} {
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend centres $group [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}
set others {}
foreach inst $cells {
  if {![string match spare_* [$inst getName]]} {
    lappend others $inst
  }
}
set bound [dict get $bounds group_reach]
lassign [farthest $others $centres] worst cell group
result spare_group_reach [expr {[llength $centres] > 0 && $worst <= $bound}] \
  [format "%d standard cells, the farthest %s at %.1f um from the centre of %s, at most %s um" \
    [llength $others] $cell $worst $group $bound]

set bound [dict get $bounds select_reach]
if {$bound ne "-"} {
  set registers {}
  foreach inst $cells {
    if {[$inst findITerm CLK] ne "NULL" && [regexp {^u_(merge\.fwd_record|classify\.merge_record)[^a-z_]} \
          [$inst getName]]} {
      lappend registers $inst
    }
  }
  set selects {}
  foreach inst $spares {
    if {[[$inst getMaster] getName] eq "sg13g2_mux2_2"} {
      lappend selects [$inst getName] {*}[centre $inst]
    }
  }
  lassign [farthest $registers $selects] worst register select
  set count [dict get $bounds record_registers]
  result spare_select_reach [expr {[llength $registers] == $count && [llength $selects] > 0 && $worst <= $bound}] \
    [format "%d record-loop registers (%d expected) and %d select spares, the farthest register %s at %.1f um from\
      %s, at most %s um" [llength $registers] $count [expr {[llength $selects] / 3}] $register $worst $select $bound]
}

# pins by edge
set die [$block getDieArea]
proc edge_of {bterm} {
  global die
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] == 0} {
    return none
  }
  set box [lindex $boxes 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    north [expr {[$die yMax] - $y}] south [expr {$y - [$die yMin]}] \
    west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}]]
  set best none
  set least Inf
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set best $edge
      set least $distance
    }
  }
  return [list $best [um $x] [um $y]]
}

proc check_side {name patterns edge} {
  global block
  set count 0
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        incr count
        if {[lindex [edge_of $bterm] 0] ne $edge} {
          lappend wrong [$bterm getName]
        }
        break
      }
    }
  }
  result pins_$name [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins {$patterns} on the $edge edge, [llength $wrong] elsewhere [lrange $wrong 0 4]"
}

if {$level eq "slice"} {
  check_side north $north_pins north
  check_side event $event_pins $event_edge
  check_side west $west_pins west
  check_side east $east_pins east
  check_side control $control_pins north

  # control pins at the north-west corner of the logic, nearest the top's west column
  set column_east 0.0
  foreach macro $macros {
    set column_east [expr {max($column_east, [um [[$macro getBBox] xMax]])}]
  }
  set far {}
  foreach pattern $control_pins {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set x [lindex [edge_of $bterm] 1]
        if {$x < $column_east || $x > $column_east + $control_span} {
          lappend far [$bterm getName]
        }
      }
    }
  }
  result pins_control_corner [expr {[llength $far] == 0}] \
    "[llength $far] control pins outside [format %.0f $column_east] to [format %.0f [expr {$column_east + $control_span}]] um [lrange $far 0 3]"
} else {
  set ports {}
  foreach prefix $port_groups {
    check_side $prefix ${prefix}_* north
  }

  # port order west to east
  set order_ok 1
  set previous_east -Inf
  foreach prefix $port_groups {
    set pattern ${prefix}_*
    set west Inf
    set east -Inf
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set x [lindex [edge_of $bterm] 1]
        set west [expr {min($west, $x)}]
        set east [expr {max($east, $x)}]
      }
    }
    if {$west <= $previous_east} {
      set order_ok 0
    }
    set previous_east $east
  }
  result pins_port_order $order_ok "descriptor ports west to east in the order {$port_groups}"
  check_side export $south_pins south
  check_side west $west_pins west
}

# macro arrangement
proc pin_side {inst} {
  set sums {north 0 south 0 west 0 east 0}
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      continue
    }
    set distances [list north [expr {[$box yMax] - $y}] south [expr {$y - [$box yMin]}] \
      west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
    set best ""
    set least Inf
    foreach {edge distance} $distances {
      if {$distance < $least} {
        set best $edge
        set least $distance
      }
    }
    dict incr sums $best
  }
  set side none
  set most 0
  dict for {edge count} $sums {
    if {$count > $most} {
      set side $edge
      set most $count
    }
  }
  return $side
}

if {$level eq "slice"} {
  set srams [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
  set column_x [lsort -unique [lmap sram $srams {[[$sram getBBox] xMin]}]]
  result sram_column [expr {[llength $srams] == 2 * $targets(slice,sram_pairs) && [llength $column_x] == 1}] \
    "[llength $srams] srams, [llength $column_x] column positions"
  set pairs_ok 1
  set details {}
  foreach {lower upper} $srams {
    set lower_side [pin_side $lower]
    set upper_side [pin_side $upper]
    set gap [um [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    lappend details "[$lower getOrient]/$lower_side below [$upper getOrient]/$upper_side, channel [format %.1f $gap] um"
    if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || $lower_side ne "north" || $upper_side ne "south" || $gap <= 0} {
      set pairs_ok 0
    }
  }
  result sram_pairs $pairs_ok [join $details "; "]
  set column_east 0
  foreach sram $srams {
    set column_east [expr {max($column_east, [[$sram getBBox] xMax])}]
  }
  set west_cells 0
  foreach inst $cells {
    if {[[$inst getBBox] xMax] <= [[[lindex $srams 0] getBBox] xMin]} {
      incr west_cells
    }
  }
  result sram_west [expr {$west_cells == 0}] "$west_cells cells west of the sram column"
} else {
  set slices {}
  set buffers {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $export_sram} {
      lappend buffers $macro
    } else {
      lappend slices $macro
    }
  }
  set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
  set row_ok [expr {[llength $slices] == $targets(top,slices)}]
  set orientations [lsort -unique [lmap slice $slices {$slice getOrient}]]
  set heights [lsort -unique [lmap slice $slices {[[$slice getBBox] yMin]}]]
  for {set index 1} {$index < [llength $slices]} {incr index} {
    if {[[[lindex $slices $index] getBBox] xMin] <= [[[lindex $slices [expr {$index - 1}]] getBBox] xMin]} {
      set row_ok 0
    }
  }
  result slice_row [expr {$row_ok && $orientations eq "R0" && [llength $heights] == 1}] \
    "[llength $slices] slices west to east by name, orientations {$orientations}, [llength $heights] row heights"
  result export_buffer [expr {[llength $buffers] == 1 && [pin_side [lindex $buffers 0]] eq "west"}] \
    "[llength $buffers] export buffers, pin edge [expr {[llength $buffers] ? [pin_side [lindex $buffers 0]] : "none"}]"

  # plain channels of bounded width
  set widths {}
  set filled 0
  for {set index 1} {$index < [llength $slices]} {incr index} {
    set left [[lindex $slices [expr {$index - 1}]] getBBox]
    set right [[lindex $slices $index] getBBox]
    set width [um [expr {[$right xMin] - [$left xMax]}]]
    lappend widths [format %.2f $width]
    set box [list [um [$left xMax]] [um [$left yMin]] [um [$right xMin]] [um [$left yMax]]]
    foreach inst $cells {
      if {[overlap $box [corners [$inst getBBox]]] > 0} {
        incr filled
      }
    }
  }
  set widest [tcl::mathfunc::max {*}$widths]
  result channel_width [expr {$widest <= $targets(top,channel) && [tcl::mathfunc::min {*}$widths] > 0}] \
    "channels {$widths} um, at most $targets(top,channel)"
  result channel_plain [expr {$filled == 0}] "$filled cells in the channels"
}

# utilization: cell area over the area less macros and their halos
proc utilization {box_list} {
  global cells macros macro_halo
  set free 0.0
  set used 0.0
  foreach box $box_list {
    set free [expr {$free + [overlap $box $box]}]
    foreach macro $macros {
      set free [expr {$free - [overlap $box [corners [$macro getBBox] $macro_halo]]}]
    }
    foreach inst $cells {
      set used [expr {$used + [overlap $box [corners [$inst getBBox]]]}]
    }
  }
  return [list [expr {100.0 * $used / $free}] $used $free]
}

if {$level eq "slice"} {
  lassign [utilization [list [corners [$block getCoreArea]]]] percent used free
  if {$frozen} {
    result utilization [expr {$percent <= $targets(slice,utilization) + $tolerance}] \
      [format "%.1f%% (%.0f of %.0f um2) in the frozen outline, at most %.0f%% and %.1f points" $percent $used \
        $free $targets(slice,utilization) $tolerance]
  } else {
    result utilization [expr {abs($percent - $targets(slice,utilization)) <= $tolerance}] \
      [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.1f points" $percent $used $free \
        $targets(slice,utilization) $tolerance]
  }
} else {
  need regions [expr {[llength [$block getRegions]] == [llength $regions] / 4}] \
    "[llength [$block getRegions]] regions in the database, [expr {[llength $regions] / 4}] in the settings"
  foreach {name patterns least reason} $regions {
    set region [$block findRegion $name]
    need regions [expr {$region ne "NULL"}] "no region $name in the database"
    set boxes [lmap box [$region getBoundaries] {corners $box}]
    lassign [utilization $boxes] percent used free
    lassign [lindex $boxes 0] x1 y1 x2 y2
    set size [expr {min($x2 - $x1, $y2 - $y1)}]
    if {$least > 0 && $size < $least + $row_height} {
      result utilization_$name [expr {$percent <= $targets(top,utilization) + $tolerance && $size >= $least - 0.01}] \
        [format "%.1f%%, sized by its least size of %.0f um (%s), %.1f um" $percent $least $reason $size]
    } elseif {$frozen} {
      result utilization_$name [expr {$percent <= $targets(top,utilization) + $tolerance}] \
        [format "%.1f%% (%.0f of %.0f um2) in the frozen outline, at most %.0f%% and %.1f points" $percent $used \
          $free $targets(top,utilization) $tolerance]
    } else {
      result utilization_$name [expr {abs($percent - $targets(top,utilization)) <= $tolerance}] \
        [format "%.1f%% (%.0f of %.0f um2), target %.0f%% within %.1f points" $percent $used $free \
          $targets(top,utilization) $tolerance]
    }

    # members by hierarchy stay in their region
    set strays 0
    foreach inst $cells {
      foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
          set group [$inst getGroup]
          if {$group eq "NULL" || [$group getName] ne $name} {
            incr strays
          }
          break
        }
      }
    }
    result region_$name [expr {$strays == 0}] "$strays cells of {$patterns} outside the region"
  }
}

finish
