set database $::env(BAND_DB)
set output $::env(BAND_OUT)
set step [expr {[info exists ::env(BAND_STEP)] ? $::env(BAND_STEP) : 100.0}]
# gcell size of the top's global route, used for cuts where the database holds no grid
set default_grid [expr {[info exists ::env(BAND_GRID)] ? $::env(BAND_GRID) : 7.2}]
set band_names {}

proc fail {text} {
  puts "FAIL $text"
  exit 1
}

# routing layers and adjustments as the top's global route applies them
set level top
source $::env(BAND_SETTINGS)
foreach name {min_routing_layer max_routing_layer layer_adjustments} {
  if {![info exists $name]} {
    fail "no $name in $::env(BAND_SETTINGS)"
  }
}

if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot open $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}
set units [$block getDefUnits]
set tech [ord::get_db_tech]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# horizontal routing layers
set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= $lowest && $routing_level <= $highest && [$layer getDirection] eq "HORIZONTAL"} {
    lappend layers $layer
  }
}
if {[llength $layers] == 0} {
  fail "no horizontal routing layer between $min_routing_layer and $max_routing_layer"
}
foreach layer $layers {
  set name [$layer getName]
  set adjustment($name) 0.0
  if {[dict exists $layer_adjustments $name]} {
    set adjustment($name) [dict get $layer_adjustments $name]
  }
  set short($name) [regsub {^Metal} [regsub {^TopMetal} $name TM] M]
  set track_grid [$block findTrackGrid $layer]
  if {$track_grid eq "NULL"} {
    fail "no tracks on $name"
  }
  set tracks($name) [lsort -integer [$track_grid getGridY]]
  set clearance($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# bands: the north band, and the south band where the floorplan has one
foreach name {north_band south_band} {
  if {[$block findRegion $name] ne "NULL"} {
    lappend band_names $name
  }
}
if {[llength $band_names] == 0} {
  fail "no band region in $database"
}
foreach name $band_names {
  set region [$block findRegion $name]
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    fail "region $name has [llength $boxes] boxes, expected one"
  }
  set box [lindex $boxes 0]
  set band($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# slices west to east
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]} {
    lappend slices [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] == 0} {
  fail "no slices in $database"
}

# cut lines lie on gcell edges, so that a guide spans a cut only where its net
# passes from one gcell to the next
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
  set grid_x [lsort -integer [$grid getGridX]]
  set grid_y [lsort -integer [$grid getGridY]]
  set grid_source "the router's gcell grid"
} else {
  set grid ""
  set grid_x {}
  set pitch [expr {round($default_grid * $units)}]
  for {set x 0} {$x <= [[$block getDieArea] xMax]} {incr x $pitch} {
    lappend grid_x $x
  }
  set grid_source "a $default_grid um grid from the die origin"
}

proc snap_to_grid {x} {
  global grid_x
  set index [lsearch -integer -bisect $grid_x $x]
  if {$index < 0} {
    set index 0
  } elseif {$index < [llength $grid_x] - 1 && [lindex $grid_x $index+1] - $x < $x - [lindex $grid_x $index]} {
    incr index
  }
  return [list [lindex $grid_x $index] $index]
}

proc band_cuts {name} {
  global band step units slices
  lassign $band($name) x1 y1 x2 y2
  set wanted {}
  for {set x [expr {$x1 + round($step * $units)}]} {$x < $x2} {incr x [expr {round($step * $units)}]} {
    lappend wanted [list $x ""]
  }
  set index 0
  foreach slice $slices {
    lassign $slice left right
    lappend wanted [list [expr {($left + $right) / 2}] slice$index]
    if {$index > 0} {
      lappend wanted [list [expr {($previous + $left) / 2}] channel[expr {$index - 1}]-$index]
    }
    set previous $right
    incr index
  }
  set cuts [dict create]
  foreach item $wanted {
    lassign $item x label
    lassign [snap_to_grid $x] x column
    if {$x <= $x1 || $x >= $x2} {
      continue
    }
    if {![dict exists $cuts $x]} {
      dict set cuts $x [list $column {}]
    }
    if {$label ne ""} {
      dict set cuts $x [list $column [concat [lindex [dict get $cuts $x] 1] $label]]
    }
  }
  return [lsort -integer -index 0 -stride 2 $cuts]
}

# instances by role: named units, flow-inserted buffers and the rest
set inserted_pattern {^(input|output|port_buffer|fanout|max_length|load_slew|max_cap|rebuffer|split|wire|hold|clkbuf)_?\d+$}
set unit_of [dict create]
set inserted [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[regexp {^(u_[A-Za-z0-9_]+)} $name -> unit]} {
    dict set unit_of $inst $unit
    continue
  }
  if {[regexp {^scan_en_} $name]} {
    dict set unit_of $inst scan_en_tree
    continue
  }
  if {[regexp $inserted_pattern $name] && ![$master isBlock]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$inputs == 1 && $outputs == 1} {
      dict set inserted $inst 1
    }
  }
  lappend unnamed $inst
}

# synthesis leaves most logic without a module name; each such cell joins the
# unit that most of its neighbours belong to, one vote a net shared among its
# cells, until that settles, leaving out the wide nets that reach every unit
set fanout_limit 32
foreach inst $unnamed {
  set near {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $fanout_limit || [llength $iterms] < 2} {
      continue
    }
    set weight [expr {1.0 / ([llength $iterms] - 1)}]
    # a slice's pins tell nothing of which unit the logic at them belongs to
    foreach other $iterms {
      set cell [$other getInst]
      if {$cell ne $inst && ![[$cell getMaster] isBlock]} {
        lappend near $cell $weight
      }
    }
  }
  set neighbours($inst) $near
}
for {set round 0} {$round < 50} {incr round} {
  set changed 0
  foreach inst $unnamed {
    set votes [dict create]
    foreach {cell weight} $neighbours($inst) {
      if {![dict exists $unit_of $cell]} {
        continue
      }
      set voted [dict get $unit_of $cell]
      if {[dict exists $votes $voted]} {
        set weight [expr {[dict get $votes $voted] + $weight}]
      }
      dict set votes $voted $weight
    }
    set best ""
    set most 0
    dict for {unit tally} $votes {
      if {$tally > $most} {
        set best $unit
        set most $tally
      }
    }
    if {$best ne "" && (![dict exists $unit_of $inst] || [dict get $unit_of $inst] ne $best)} {
      dict set unit_of $inst $best
      incr changed
    }
  }
  if {$changed == 0} {
    break
  }
}
if {$changed > 0} {
  fail "unit labels still changing after $round rounds"
}
set unlabelled 0
foreach inst $unnamed {
  if {![dict exists $unit_of $inst]} {
    incr unlabelled
  }
}

# kinds of a net, from its ends: instance terminals and ports
set trunk_pins {CLK GATE_N RESET_B SET_B SCE A_CLK clk rst_n scan_en}
set trunk_names {^(clk|ahb_hclk|scan_clk_.*|rst_n|ahb_hresetn|scan_en.*)$}
set kinds {merge cfg_req cfg_rsp slice scan trunk other}

proc unit {inst} {
  global unit_of
  if {[dict exists $unit_of $inst]} {
    return [dict get $unit_of $inst]
  }
  return -
}

proc is_slice {inst} {
  return [expr {[[$inst getMaster] isBlock] && [string match u_slice* [$inst getName]]}]
}

# iterms and bterms of a net and of every net behind the inserted buffers on it
proc traced_ends {net} {
  global inserted
  set ends {}
  set seen [dict create $net 1]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $inserted $inst]} {
        lappend ends $iterm
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next ne "NULL" && [$next getSigType] eq "SIGNAL" && ![dict exists $seen $next]} {
          dict set seen $next 1
          lappend queue $next
        }
      }
    }
    foreach bterm [$current getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

proc end_x {end} {
  if {[string match *dbITerm* $end]} {
    lassign [$end getAvgXY] found x y
    if {$found} {
      return $x
    }
    set box [[$end getInst] getBBox]
  } else {
    set box [$end getBBox]
  }
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# kind of a wire from its ends, and the x range of its driver and functional
# loads; scan data pins on a functional net are kept apart, because a chain
# link can stretch a local net across a cut
proc profile_of_ends {name ends} {
  global trunk_pins trunk_names
  set driver ""
  set loads {}
  set scan_loads 0
  set has_slice 0
  set xs {}
  set trunk [regexp $trunk_names $name]
  foreach end $ends {
    if {[string match *dbITerm* $end]} {
      set inst [$end getInst]
      set pin [[$end getMTerm] getName]
      set end_unit [unit $inst]
      if {[$end isOutputSignal]} {
        set driver $end_unit
        lappend xs [end_x $end]
        if {$end_unit eq "u_clock_ctrl"} {
          set trunk 1
        }
        continue
      }
      if {$pin in $trunk_pins} {
        set trunk 1
      }
      if {$pin eq "SCD" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D") || \
          ([is_slice $inst] && [string match scan_in* $pin])} {
        incr scan_loads
        continue
      }
      if {[is_slice $inst]} {
        set has_slice 1
      }
      lappend loads $end_unit
      lappend xs [end_x $end]
    } else {
      set port [$end getName]
      if {[regexp $trunk_names $port]} {
        set trunk 1
      }
      if {[$end getIoType] eq "INPUT"} {
        set driver port
        lappend xs [end_x $end]
        continue
      }
      if {[string match scan_out* $port]} {
        incr scan_loads
        continue
      }
      lappend loads port
      lappend xs [end_x $end]
    }
  }
  set span [list [tcl::mathfunc::min {*}$xs Inf] [tcl::mathfunc::max {*}$xs -Inf]]
  if {$trunk} {
    return [list trunk $scan_loads $span]
  }
  if {[regexp {^scan_(q|lockup)_} $name] || ([llength $loads] == 0 && $scan_loads > 0)} {
    return [list scan $scan_loads $span]
  }
  if {$has_slice || [string match u_slice* $driver]} {
    return [list slice $scan_loads $span]
  }
  set units [lsort -unique [concat $driver $loads]]
  set merges [lsearch -all -inline -regexp $units {^u_merge\d+$}]
  set configs [lsearch -all -inline -regexp $units {^u_cfg\d+$}]
  if {[llength $merges] >= 2 || ([llength $merges] == 1 && "u_export" in $units)} {
    return [list merge $scan_loads $span]
  }
  if {[llength $configs] >= 2 || ([llength $configs] == 1 && "u_regs" in $units)} {
    # requests go east from the registers, answers west towards them
    if {$driver eq "u_regs"} {
      return [list cfg_req $scan_loads $span]
    }
    if {[regexp {^u_cfg(\d+)$} $driver -> from]} {
      foreach load $loads {
        if {[regexp {^u_cfg(\d+)$} $load -> to] && $to > $from} {
          return [list cfg_req $scan_loads $span]
        }
      }
    }
    return [list cfg_rsp $scan_loads $span]
  }
  return [list other $scan_loads $span]
}

# a net that an inserted buffer drives or loads takes the kind of the wire
# that the buffers were put into, so a buffered merge chain still counts as one;
# a net whose functional ends all lie on one side of the cut crosses it for
# its scan loads alone
proc kind_of {net x} {
  global profile_cache
  if {![info exists profile_cache($net)]} {
    set profile_cache($net) [profile_of_ends [$net getName] [traced_ends $net]]
  }
  lassign $profile_cache($net) kind scan_loads span
  lassign $span left right
  if {$kind ni {trunk scan} && $scan_loads > 0 && !($left < $x && $x < $right)} {
    return scan
  }
  return $kind
}

proc is_repair {net} {
  global inserted
  foreach iterm [$net getITerms] {
    if {[dict exists $inserted [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc units_of {net} {
  set units {}
  foreach end [traced_ends $net] {
    if {[string match *dbITerm* $end]} {
      lappend units [unit [$end getInst]]
    } else {
      lappend units port
    }
  }
  return [join [lsort -unique $units] +]
}

# demand: the router's guides where the database holds them, else the pin boxes
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
set signal_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    lappend signal_nets $net
  }
}

proc cut_range {cut_xs left right} {
  # indices of the cuts strictly inside (left, right)
  set first [lsearch -integer -bisect $cut_xs $left]
  if {$first < 0 || [lindex $cut_xs $first] <= $left} {
    incr first
  }
  set last [lsearch -integer -bisect $cut_xs $right]
  if {$last >= 0 && [lindex $cut_xs $last] >= $right} {
    incr last -1
  }
  return [list $first $last]
}

foreach name $band_names {
  set cuts($name) [band_cuts $name]
  set cut_xs($name) [dict keys $cuts($name)]
  if {[llength $cut_xs($name)] == 0} {
    fail "no cuts inside $name"
  }
  foreach x $cut_xs($name) {
    set crossing($name,$x) [dict create]
  }
}

set unguided {}
set unplaced {}
foreach net $signal_nets {
  set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$guided} {
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      if {$terminals > 1} {
        lappend unguided [$net getName]
      }
      continue
    }
    foreach guide $guides {
      set layer_name [[$guide getLayer] getName]
      if {![info exists tracks($layer_name)]} {
        continue
      }
      set box [$guide getBox]
      foreach name $band_names {
        lassign $band($name) x1 y1 x2 y2
        if {[$box yMax] <= $y1 || [$box yMin] >= $y2} {
          continue
        }
        lassign [cut_range $cut_xs($name) [$box xMin] [$box xMax]] first last
        for {set index $first} {$index <= $last} {incr index} {
          dict set crossing($name,[lindex $cut_xs($name) $index]) $net $layer_name 1
        }
      }
    }
  } else {
    if {$terminals < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set left [tcl::mathfunc::min {*}$xs]
    set right [tcl::mathfunc::max {*}$xs]
    foreach name $band_names {
      lassign $band($name) x1 y1 x2 y2
      set inside 0
      foreach y $ys {
        if {$y >= $y1 && $y < $y2} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        continue
      }
      lassign [cut_range $cut_xs($name) $left $right] first last
      for {set index $first} {$index <= $last} {incr index} {
        dict set crossing($name,[lindex $cut_xs($name) $index]) $net pins 1
      }
    }
  }
}
if {[llength $unguided] > 0} {
  fail "[llength $unguided] nets of more than one terminal have no guides, so their crossings are unknown: [lrange $unguided 0 4]"
}
if {[llength $unplaced] > 0} {
  fail "[llength $unplaced] instances are not placed: [lrange [lsort -unique $unplaced] 0 4]"
}

# supply: tracks in the band less those that power wires, obstructions and
# macros take at the cut, each grown by half a wire and a spacing
foreach layer $layers {
  set blockers([$layer getName]) {}
}
proc add_blocker {layer_name x1 y1 x2 y2} {
  global blockers
  if {[info exists blockers($layer_name)]} {
    lappend blockers($layer_name) [list $x1 $y1 $x2 $y2]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        add_blocker [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      lassign [$box getViaXY] via_x via_y
      foreach shape [$via getBoxes] {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer ne "NULL"} {
          add_blocker [$shape_layer getName] [expr {$via_x + [$shape xMin]}] [expr {$via_y + [$shape yMin]}] \
            [expr {$via_x + [$shape xMax]}] [expr {$via_y + [$shape yMax]}]
        }
      }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  add_blocker [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
# a macro with shapes on a layer is taken as blocking it over its whole box
set blocking_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $blocking_masters $master]} {
    set found {}
    foreach obstruction [$master getObstructions] {
      lappend found [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            lappend found [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    dict set blocking_masters $master [lsort -unique $found]
  }
  set box [$inst getBBox]
  foreach layer_name [dict get $blocking_masters $master] {
    add_blocker $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc band_tracks {layer_name y1 y2} {
  global tracks
  set list {}
  foreach y $tracks($layer_name) {
    if {$y >= $y1 && $y < $y2} {
      lappend list $y
    }
  }
  return $list
}

proc blocked_tracks {layer_name x band_tracks} {
  global band_blockers clearance
  set taken [dict create]
  set reach $clearance($layer_name)
  foreach blocker $band_blockers($layer_name) {
    lassign $blocker bx1 by1 bx2 by2
    if {$x < $bx1 || $x > $bx2} {
      continue
    }
    foreach y $band_tracks {
      if {$y > $by1 - $reach && $y < $by2 + $reach} {
        dict set taken $y 1
      }
    }
  }
  return [dict size $taken]
}

# the router's own capacity and usage at the gcell edge on the cut, summed
# over the band's gcell rows; its usage counts the tracks that adjustments
# and blockages take as used
set router_figures 0
if {$grid ne ""} {
  foreach layer $layers {
    for {set row 0} {$row < [llength $grid_y] - 1 && !$router_figures} {incr row} {
      if {[$grid getCapacity $layer [expr {[llength $grid_x] / 2}] $row] > 0} {
        set router_figures 1
      }
    }
  }
}

# gcell rows whose middle lies in the band
proc band_rows {name} {
  global grid_y band block
  lassign $band($name) x1 y1 x2 y2
  set rows {}
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set bottom [lindex $grid_y $row]
    set top [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y $row+1] : [[$block getDieArea] yMax]}]
    set middle [expr {($bottom + $top) / 2}]
    if {$middle >= $y1 && $middle < $y2} {
      lappend rows $row
    }
  }
  return $rows
}

proc router_edge {name column} {
  global grid layers
  set capacity 0
  set usage 0
  foreach row [band_rows $name] {
    foreach layer $layers {
      set capacity [expr {$capacity + [$grid getCapacity $layer [expr {$column - 1}] $row]}]
      set usage [expr {$usage + [$grid getUsage $layer [expr {$column - 1}] $row]}]
    }
  }
  return [list [expr {round($capacity)}] [expr {round($usage)}]]
}

# table
set head [format "%-10s %8s %-16s" band cut_um over]
foreach kind $kinds {
  append head [format " %7s" $kind]
}
append head [format " %5s %6s" nets repair]
foreach layer $layers {
  append head [format " %6s" $short([$layer getName])_net]
}
foreach layer $layers {
  set layer_name $short([$layer getName])
  append head [format " %6s %6s %6s" ${layer_name}_trk ${layer_name}_blk ${layer_name}_sup]
}
append head [format " %6s %5s" supply ratio]
append head [format " %7s %7s %7s" grt_cap grt_use grt_free]

set lines {}
foreach name $band_names {
  lassign $band($name) x1 y1 x2 y2
  foreach layer $layers {
    set layer_name [$layer getName]
    set in_band($layer_name) [band_tracks $layer_name $y1 $y2]
    set band_blockers($layer_name) {}
    foreach blocker $blockers($layer_name) {
      if {[lindex $blocker 3] > $y1 - $clearance($layer_name) && [lindex $blocker 1] < $y2 + $clearance($layer_name)} {
        lappend band_blockers($layer_name) $blocker
      }
    }
  }
  set worst ""
  set fewest ""
  foreach {x cut} $cuts($name) {
    lassign $cut column labels
    foreach kind $kinds {
      set count($kind) 0
    }
    foreach layer $layers {
      set on_layer([$layer getName]) 0
    }
    set repaired 0
    set nets [dict keys $crossing($name,$x)]
    foreach net $nets {
      if {[catch {kind_of $net $x} kind]} {
        fail "cannot classify [$net getName] at $name x = [format %.2f [um $x]] um: $kind"
      }
      if {$kind ni $kinds} {
        fail "net [$net getName] at $name x = [format %.2f [um $x]] um has no kind"
      }
      incr count($kind)
      incr repaired [is_repair $net]
      foreach layer_name [dict keys [dict get $crossing($name,$x) $net]] {
        if {[info exists on_layer($layer_name)]} {
          incr on_layer($layer_name)
        }
      }
    }
    set counted 0
    foreach kind $kinds {
      incr counted $count($kind)
    }
    if {$counted != [llength $nets]} {
      fail "$name x = [format %.2f [um $x]] um: [llength $nets] nets cross, [expr {$counted}] counted by kind"
    }

    set line [format "%-10s %8.2f %-16s" $name [um $x] [expr {$labels eq "" ? "-" : [join $labels ,]}]]
    foreach kind $kinds {
      append line [format " %7d" $count($kind)]
    }
    append line [format " %5d %6d" [llength $nets] $repaired]
    foreach layer $layers {
      append line [format " %6s" [expr {$guided ? $on_layer([$layer getName]) : "-"}]]
    }
    set supply 0.0
    set layer_supply {}
    foreach layer $layers {
      set layer_name [$layer getName]
      set total [llength $in_band($layer_name)]
      set blocked [blocked_tracks $layer_name $x $in_band($layer_name)]
      set available [expr {max(0.0, $total * (1.0 - $adjustment($layer_name)) - $blocked)}]
      set supply [expr {$supply + $available}]
      lappend layer_supply $layer_name $total $blocked $available
      append line [format " %6d %6d %6.1f" $total $blocked $available]
    }
    set ratio [expr {$supply > 0 ? [llength $nets] / $supply : Inf}]
    append line [format " %6.1f %5.2f" $supply $ratio]
    if {$router_figures} {
      lassign [router_edge $name $column] capacity usage
      append line [format " %7d %7d %7d" $capacity $usage [expr {$capacity - $usage}]]
      if {$fewest eq "" || $capacity - $usage < [lindex $fewest 1]} {
        set fewest [list $x [expr {$capacity - $usage}] $capacity $usage]
      }
    } else {
      append line [format " %7s %7s %7s" - - -]
    }
    lappend lines $line
    if {$worst eq "" || $ratio > [lindex $worst 1]} {
      set worst [list $x $ratio [llength $nets] $supply [array get count] $labels $layer_supply $nets $repaired]
    }
  }
  set worst_of($name) $worst
  set fewest_of($name) $fewest
}

set summary {}
foreach name $band_names {
  lassign $worst_of($name) x ratio total supply counts labels layer_supply nets repaired
  set parts {}
  foreach kind $kinds {
    lappend parts "$kind [dict get $counts $kind]"
  }
  lappend summary [format "worst %s cut at x = %.2f um%s: %d nets against %.1f tracks (%.2f), %s" $name [um $x] \
    [expr {$labels eq "" ? "" : " ([join $labels ,])"}] $total $supply $ratio [join $parts ", "]]
  set supply_parts {}
  foreach {layer_name total_tracks blocked available} $layer_supply {
    lappend supply_parts [format "%s %d tracks, %d blocked, %.1f after the %.2f adjustment" $layer_name $total_tracks \
      $blocked $available $adjustment($layer_name)]
  }
  lappend summary "  supply there: [join $supply_parts {; }]"

  # repair nets by what they carry, other nets by the units they join
  set carried [dict create]
  set joined [dict create]
  set pins [dict create]
  foreach net $nets {
    set kind [kind_of $net $x]
    if {[is_repair $net]} {
      dict incr carried $kind
    }
    if {$kind eq "other"} {
      dict incr joined [units_of $net]
    }
    if {$kind eq "slice"} {
      foreach end [traced_ends $net] {
        if {[string match *dbITerm* $end] && [is_slice [$end getInst]]} {
          dict incr pins "[[$end getInst] getName] [regsub {\[.*$} [[$end getMTerm] getName] {}]"
        }
      }
    }
  }
  set parts {}
  foreach {detail number} [lsort -stride 2 -index 1 -integer -decreasing $carried] {
    lappend parts "$detail $number"
  }
  lappend summary "  $repaired of them are driven or loaded by repair buffers: [expr {[llength $parts] ? [join $parts {, }] : {none}}]"
  set parts {}
  foreach {detail number} [lsort -stride 2 -index 1 -integer -decreasing $pins] {
    lappend parts "$detail $number"
  }
  lappend summary "  slice pins there: [expr {[llength $parts] ? [join $parts {, }] : {none}}]"
  set parts {}
  foreach {detail number} [lrange [lsort -stride 2 -index 1 -integer -decreasing $joined] 0 11] {
    lappend parts "$detail $number"
  }
  lappend summary "  other nets there join: [expr {[llength $parts] ? [join $parts {, }] : {none}}]"
  if {$fewest_of($name) ne ""} {
    lassign $fewest_of($name) x free capacity usage
    lappend summary [format "fewest free tracks in %s at x = %.2f um: %d (router capacity %d, usage %d)" $name [um $x] \
      $free $capacity $usage]
  }
}

set source_line [expr {$guided ? "the global route's guides on the horizontal layers (nets counted once, and on each layer they cross)" : \
  "pin boxes of the nets with a pin inside the band (no guides in the database)"}]
set notes [list \
  "# band cuts of [$block getName], written by scripts/band_cuts.tcl from $database" \
  "# demand: $source_line" \
  "# supply: tracks of [join [lmap layer $layers {$layer getName}] {, }] inside the band, times one less the adjustment, less tracks that power wires, obstructions and macros take at the cut" \
  "# kinds: by the ends of each net, traced through the buffers that the flow inserted; repair counts the nets that such a buffer drives or loads, whatever their kind" \
  "# adjustments: [join [lmap layer $layers {list [$layer getName] $adjustment([$layer getName])}] {, }]" \
  "# cuts: every $step um and over each slice and channel, moved onto $grid_source" \
  "# grt_cap, grt_use: the router's capacity and usage of the gcell edges on the cut over the band's gcell rows, [expr {$router_figures ? {from the database} : {not in the database}}]" \
  "# units: [expr {[llength $unnamed] - $unlabelled}] unnamed cells joined a unit by their nets in $round rounds, $unlabelled joined none"]
# where the placer put each node's cells, by median x
set positions [dict create]
foreach inst [$block getInsts] {
  set inst_unit [unit $inst]
  if {[regexp {^u_(merge|cfg)\d+$} $inst_unit]} {
    dict lappend positions $inst_unit [lindex [$inst getLocation] 0]
  }
}
set parts {}
foreach inst_unit [lsort [dict keys $positions]] {
  set xs [lsort -integer [dict get $positions $inst_unit]]
  lappend parts [format "%s %.0f" $inst_unit [um [lindex $xs [expr {[llength $xs] / 2}]]]]
}
lappend notes "# nodes by median x of their cells (um): [join $parts {, }]"
foreach name $band_names {
  lassign $band($name) x1 y1 x2 y2
  lappend notes [format "# %s: x %.2f to %.2f um, y %.2f to %.2f um (%.2f um)" $name [um $x1] [um $x2] [um $y1] [um $y2] \
    [um [expr {$y2 - $y1}]]]
  if {$router_figures} {
    set rows [band_rows $name]
    lappend notes [format "# %s: gcell rows %d to %d, y %.2f to %.2f um" $name [lindex $rows 0] [lindex $rows end] \
      [um [lindex $grid_y [lindex $rows 0]]] [um [lindex $grid_y [expr {[lindex $rows end] + 1}]]]]
  }
}

set channel [open $output w]
puts $channel [join $notes \n]
puts $channel $head
puts $channel [join $lines \n]
puts $channel [join [lmap line $summary {string cat "# " $line}] \n]
close $channel

puts [join $notes \n]
puts $head
puts [join $lines \n]
puts [join $summary \n]
