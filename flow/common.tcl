set flow_dir [file dirname [file normalize [info script]]]
set level $::env(LEVEL)
set design $::env(DESIGN)
set reports $::env(REPORTS)
file mkdir $reports

# sign-off reads layouts with the flow platform's copy of the kit, whose via
# rules and top metal pitch differ from the kit's own, so the layout is made with it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# corner names as the libraries spell them; the kit's fast sram views are at -55 C
# the extraction rules have one model, so the slow and fast corners scale its
# capacitance by the spread that sign-off gives its max and min corners
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C 1.12}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C 1}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# ohms a cut, as the technology LEF gives them and sign-off extracts with
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# sign-off times every mode at every corner; each mode has a file of its own
set modes {func shift capture}

set_thread_count $::env(THREADS)

# the frozen outline's rows as outline(level,item) {width height}
proc read_outline {file} {
  global outline
  array unset outline
  if {![file exists $file]} {
    return
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(slice|top) (\S+) ([\d.]+) ([\d.]+) } $line -> owner item width height]} {
      set outline($owner,$item) [list $width $height]
    }
  }
  close $channel
}

proc read_lefs {} {
  global platform tech_lef cell_lef sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $sram_masters {
    read_lef $platform/lef/$sram.lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
}

proc corner_libraries {corner} {
  global platform sram_masters corners
  lassign [dict get $corners $corner] cell_lib sram_corner
  set files [list $platform/lib/$cell_lib.lib]
  foreach sram $sram_masters {
    lappend files $platform/lib/${sram}_$sram_corner.lib
  }
  if {[info exists ::env(BLOCK_LIBS_[string toupper $corner])]} {
    lappend files {*}$::env(BLOCK_LIBS_[string toupper $corner])
  }
  return $files
}

proc read_libraries {corner} {
  read_lefs
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# the platform's wire values, with the cuts at the technology's resistance; its
# file sets them to a tenth of that, which the extraction used to inherit
proc read_wire_values {} {
  global platform cut_resistances
  source $platform/setRC.tcl
  foreach {layer ohms} $cut_resistances {
    set_layer_rc -via $layer -resistance [sta::resistance_sta_ui $ohms]
  }
}

proc read_constraints {sdc} {
  read_sdc $sdc
  read_wire_values

  # sign-off adds 5% derates of its own, so the flow sets them whatever the constraints say
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
}

proc open_stage {stage} {
  read_libraries slow
  read_db $::env(PNR_DIR)/$stage.odb
  read_constraints $::env(SDC)
}

proc mode_sdc {mode} {
  return [regsub {_func\.sdc$} $::env(SDC) _$mode.sdc]
}

proc read_mode_constraints {} {
  global modes
  foreach mode $modes {
    read_sdc -mode $mode [mode_sdc $mode]
  }
  read_wire_values
}

# hold into the srams keeps more in hand than elsewhere, by a larger hold
# uncertainty on their clock pins in the flow's own constraints
proc keep_sram_hold_margin {} {
  global modes hold_margin sram_hold_margin sram_clock_pin
  set names {}
  foreach sram [macros] {
    if {[$sram findITerm $sram_clock_pin] ne "NULL"} {
      lappend names [$sram getName]/$sram_clock_pin
    }
  }
  if {[llength $names] == 0} {
    return
  }
  set pins [get_pins $names]
  if {[llength $pins] == 0} {
    return
  }
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$hold_margin + $sram_hold_margin}] $pins
  }
}

# registers that take an input port keep more hold in hand, by a larger hold
# uncertainty on their clock pins in the flow's own constraints; the port
# budgets count from the register nearest the mean clock arrival, which the
# flow picks over all its corners at once and sign-off at each corner alone,
# and the two picks differ by up to 0.1 ns at the fast corner
proc keep_port_hold_margin {} {
  global modes port_hold_ports port_hold_uncertainty
  if {![info exists port_hold_ports]} {
    return
  }
  # forward from each port through buffers and logic to the first registers
  set block [ord::get_db_block]
  set nets {}
  foreach port [get_ports $port_hold_ports] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  set names {}
  set seen [dict create]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        dict set seen $inst 1
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend names [$inst getName]/CLK
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  if {[llength $names] == 0} {
    error "no register takes the ports $port_hold_ports"
  }
  set pins [get_pins [lsort -unique $names]]
  foreach mode $modes {
    set_mode $mode
    set_clock_uncertainty -hold $port_hold_uncertainty $pins
  }
  puts "port hold margin on [llength $pins] registers"
}

# the top's share of each slice link as the flow's own constraints, without clock latency, which sign-off
# times through the slice's views instead: a path from a slice output counts from the pin to a top
# register's data pin and its setup, and a path into a slice input from a top register's clock pin to the
# pin, so its bound adds back the setup or recovery time that the slice's view puts at the pin
proc keep_link_budgets {{mode ""}} {
  global link_budget_outputs link_budget_inputs link_budget_delay
  if {![info exists link_budget_outputs]} {
    return
  }
  if {$mode ne ""} {
    set_mode $mode
  }
  set_max_delay $link_budget_delay -ignore_clock_latency -from [get_pins $link_budget_outputs]
  foreach pin [get_pins $link_budget_inputs] {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay max -format full -digits 4
    set text [sta::redirect_string_end]
    if {![regexp {(-?[\d.]+)\s+-?[\d.]+\s+library (setup|recovery) time} $text -> margin]} {
      error "link budget: no timed path into [get_full_name $pin]"
    }
    set_max_delay [expr {$link_budget_delay - $margin}] -ignore_clock_latency -to $pin
  }
}

# a bound from a slice output cuts every other path through the pin, hold paths among them, so the bounds
# stand only while setup is repaired
proc repair_setup_in_link_budgets {{mode ""}} {
  global link_budget_outputs link_budget_inputs
  keep_link_budgets $mode
  repair_timing -setup
  if {![info exists link_budget_outputs]} {
    return
  }
  if {$mode ne ""} {
    set_mode $mode
  }
  unset_path_exceptions -from [get_pins $link_budget_outputs]
  foreach pin [get_pins $link_budget_inputs] {
    unset_path_exceptions -to $pin
  }
}

# one scene for each mode and corner, named mode_corner
proc open_scenes {stage} {
  global corners modes
  read_lefs
  foreach corner [dict keys $corners] {
    foreach file [corner_libraries $corner] {
      read_liberty $file
    }
  }
  read_db $::env(PNR_DIR)/$stage.odb
  read_mode_constraints
  foreach mode $modes {
    foreach corner [dict keys $corners] {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
  }
}

# one spef for each corner in the folder given, each read into that corner's scenes;
# sign-off's extractor runs on the layout as DEF, because the router's own engine
# splits capacitance into ground and coupling otherwise and reads about 3% more of it
proc extract_corner_parasitics {folder} {
  global corners modes flow_dir
  file mkdir $folder
  set def $folder/extract.def
  set nominal $folder/nominal.spef
  file delete $nominal
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $nominal
  set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
  if {[catch {exec $openroad -no_splash -no_init -threads $::env(THREADS) -exit $flow_dir/extract.tcl \
      > $folder/extract.log 2>@1} message] || ![file exists $nominal] || [file size $nominal] == 0} {
    error "extraction failed, see $folder/extract.log: $message"
  }
  file delete $def

  set source [open $nominal]
  set text [read $source]
  close $source
  file delete $nominal
  foreach corner [dict keys $corners] {
    set scale [lindex [dict get $corners $corner] 2]
    set spef $folder/$corner.spef
    if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
      error "no capacitance unit of 1 PF in the extraction's SPEF"
    }
    set channel [open $spef w]
    puts -nonewline $channel $scaled
    close $channel
    if {[llength [scene_names]] > 1} {
      foreach mode $modes {
        read_spef -corner ${mode}_$corner $spef
      }
    }
  }
}

proc scene_names {} {
  return [lmap scene [sta::get_scenes *] {$scene name}]
}

# setup and hold by scene; the worst of each goes first
proc report_scene_timing {stage} {
  global reports
  set lines {}
  set worst_setup Inf
  set worst_hold Inf
  foreach scene [scene_names] {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
    lappend lines [format "%-16s setup_wns_ns %7.3f setup_tns_ns %9.3f hold_wns_ns %7.3f hold_tns_ns %9.3f" $scene \
      $setup [sta::total_negative_slack -max -scene $scene] $hold [sta::total_negative_slack -min -scene $scene]]
  }
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel "stage $stage"
  puts $channel [format "worst_slack_ns %.3f" $worst_setup]
  puts $channel [format "worst_hold_slack_ns %.3f" $worst_hold]
  puts $channel [join $lines \n]
  close $channel
  puts [format "timing %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $stage $worst_setup $worst_hold]
  puts [join $lines \n]
  report_checks -path_delay max -group_path_count 30 -format end > $reports/${stage}_endpoints.rpt
  report_checks -path_delay min -group_path_count 30 -format end > $reports/${stage}_hold_endpoints.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_hold_paths.rpt
}

proc save_stage {stage} {
  write_db $::env(PNR_DIR)/$stage.odb
  write_def $::env(PNR_DIR)/$stage.def
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDefUnits])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9) * $step * 1000.0) / 1000.0}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc is_flop {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    lappend pins [$mterm getName]
  }
  return [expr {"CLK" in $pins && "D" in $pins && ("Q" in $pins || "Q_N" in $pins)}]
}

proc is_scan_flop {master} {
  if {![is_flop $master]} {
    return 0
  }
  return [expr {[$master findMTerm SCE] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}

proc scan_twin_name {name} {
  return [regsub $::scan_twin_pattern $name $::scan_twin_replacement]
}

proc report_timing_summary {stage} {
  global reports
  set worst [sta::worst_slack -max]
  set total [sta::total_negative_slack -max]
  set channel [open $reports/${stage}_timing.txt w]
  puts $channel "stage $stage corner slow"
  puts $channel [format "worst_slack_ns %.3f" $worst]
  puts $channel [format "tns_ns %.3f" $total]
  close $channel
  puts [format "timing %s: worst slack %.3f ns, tns %.3f ns" $stage $worst $total]
  report_checks -path_delay max -group_path_count 30 -format end > $reports/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports/${stage}_paths.rpt
}

proc apply_routing_settings {} {
  global min_routing_layer max_routing_layer layer_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
  if {[info exists ::clock_trunk_layers]} {
    set_routing_layers -clock $::clock_trunk_layers
  }
  foreach {layer adjustment} $layer_adjustments {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
  set scan_tree_nets [get_nets -quiet {scan_en_root_* scan_en_trunk_* scan_en_tap_* scan_en_branch_*}]
  if {[info exists ::scan_tree_layers] && [llength $scan_tree_nets] > 0} {
    set_net_routing -layers $::scan_tree_layers $scan_tree_nets
  }
}

proc inside_group {inst group} {
  lassign [$inst getLocation] x y
  foreach box [[$group getRegion] getBoundaries] {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# repair buffers join no region or their driver's, wherever they stand, so
# every cell outside its own region joins the one it stands in or the nearest
proc adopt_into_regions {} {
  set block [ord::get_db_block]
  set groups {}
  foreach group [$block getGroups] {
    if {[$group getRegion] ne "NULL"} {
      lappend groups $group
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set current [$inst getGroup]
    if {$current ne "NULL" && [inside_group $inst $current]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance Inf
    foreach group $groups {
      foreach box [[$group getRegion] getBoundaries] {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        set distance [expr {hypot($dx, $dy)}]
        if {$distance < $best_distance} {
          set best $group
          set best_distance $distance
        }
      }
    }
    if {$current ne "NULL"} {
      $current removeInst $inst
    }
    $best addInst $inst
    incr adopted
  }
  puts "regions: $adopted cells moved into the region they stand in or the nearest"
}

# clock arrival at each rising-edge register of a clock in one scene, midway
# between early and late; blocks and clock gates are no registers here
proc register_insertion {clock scene} {
  set head "($clock ^) r "
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [file dirname [get_full_name $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# new cells join a region first where the top has them
proc legalize {} {
  if {[llength [[ord::get_db_block] getRegions]] > 0} {
    adopt_into_regions
  }
  detailed_placement
}

# port budgets follow the tree from here on, then setup and hold are repaired
proc repair_after_tree {stage} {
  global modes hold_margin reports
  set ::clock_tree_built 1
  read_mode_constraints
  keep_sram_hold_margin
  keep_port_hold_margin
  estimate_parasitics -placement
  report_scene_timing ${stage}_before_repair

  repair_design
  repair_setup_in_link_budgets func
  repair_timing -hold -hold_margin $hold_margin
  legalize
  check_placement -verbose -report_file_name $reports/${stage}_placement.rpt

  estimate_parasitics -placement
  report_scene_timing $stage
  report_design_area
}
