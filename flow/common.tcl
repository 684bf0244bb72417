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
set corners {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

set_thread_count $::env(THREADS)

proc read_libraries {corner} {
  global platform tech_lef cell_lef sram_masters corners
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
  lassign [dict get $corners $corner] cell_lib sram_corner
  read_liberty $platform/lib/$cell_lib.lib
  foreach sram $sram_masters {
    read_liberty $platform/lib/${sram}_$sram_corner.lib
  }
  if {[info exists ::env(BLOCK_LIBS_[string toupper $corner])]} {
    foreach lib $::env(BLOCK_LIBS_[string toupper $corner]) {
      read_liberty $lib
    }
  }
}

proc read_constraints {sdc} {
  global platform
  read_sdc $sdc
  source $platform/setRC.tcl

  # sign-off adds 5% derates of its own, so the flow sets them whatever the constraints say
  set_timing_derate -late 1.05
  set_timing_derate -early 0.95
}

proc open_stage {stage} {
  read_libraries slow
  read_db $::env(PNR_DIR)/$stage.odb
  read_constraints $::env(SDC)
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
  foreach {layer adjustment} $layer_adjustments {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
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
