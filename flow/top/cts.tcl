source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl

open_scenes 7_place_detail
set_dont_use $dont_use_cells
apply_routing_settings
set block [ord::get_db_block]
estimate_parasitics -placement

# the clock mux that feeds each slice
set slice_mux [dict create]
foreach inst [$block getInsts] {
  if {![string match $clock_mux_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[string match $slice_pattern [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq $slice_clock_pin} {
      dict set slice_mux [[$iterm getInst] getName] [$inst getName]
    }
  }
}

# every domain's tree starts at its mux, so the functional clock and the scan
# phase share each buffer: the trees are built for clocks defined at the mux
# outputs, in a mode of this session alone, and the port nets before the
# muxes get none
set port_nets {}
foreach port [get_ports $clock_ports] {
  lappend port_nets [get_full_name [get_nets -of_objects $port]]
}
set_cts_config -skip_nets $port_nets
set_mode trees
foreach mux [dict values $slice_mux] name [dict keys $slice_mux] {
  create_clock -name $name -period $tree_period [get_pins $mux/X]
}
create_clock -name core -period $tree_period [get_pins $core_clock_mux/X]
create_clock -name ahb -period $tree_period [get_pins $ahb_clock_mux/X]

clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_size $sink_cluster_size -max_skew $max_skew
sta::delete_clock [all_clocks]
set_mode func
report_cts -out_file $reports/9_cts_tree.rpt

# clock ports meet a buffer before their muxes, as every other port does
foreach port [list {*}[all_clocks]] {
  foreach source [get_property $port sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set first [[lindex [$net getITerms] 0] getInst]
    if {[llength [$net getITerms]] > 1 || ![string match sg13g2_buf_* [[$first getMaster] getName]]} {
      insert_buffer -buffer_cell $root_buffer -net [$net getName] -buffer_name clock_port_buffer -net_name clock_port_net
    }
  }
}
estimate_parasitics -placement

source $flow_dir/top/clock_balance.tcl

# offset of a domain from the core, centred over the corners, since delay
# cells slow down less than buffers from the fast corner to the slow one
proc centred_offset {domain core} {
  global corners
  set offsets {}
  foreach corner [dict keys $corners] {
    lappend offsets [expr {[domain_insertion $domain $corner] - [dict get $core $corner]}]
  }
  return [expr {([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
}

proc core_insertion {} {
  global corners
  set core [dict create]
  foreach corner [dict keys $corners] {
    dict set core $corner [domain_insertion core $corner]
  }
  return $core
}

# delay cells go in right after the mux, largest first, each kept only if it
# leaves the domain within the tolerance of its aim
proc pad_domain {domain mux} {
  global padding_cells balance_tolerance routing_allowance
  set block [ord::get_db_block]
  set inst [$block findInst $mux]
  lassign [$inst getLocation] x y
  set location [list [um $x] [um $y]]
  set core [core_insertion]
  set added 0
  foreach cell $padding_cells {
    while {[centred_offset $domain $core] < $routing_allowance - $balance_tolerance} {
      begin_trial
      set net [[$inst findITerm X] getNet]
      insert_buffer -buffer_cell $cell -net [$net getName] -location $location \
        -buffer_name clock_pad -net_name clock_pad_net
      estimate_parasitics -placement
      if {[centred_offset $domain $core] > $routing_allowance + $balance_tolerance} {
        end_trial -undo
        estimate_parasitics -placement
        break
      }
      end_trial -keep
      incr added
    }
  }
  puts [format "clock balance: %s padded with %d cells, %+.3f ns from the core" $domain $added \
    [centred_offset $domain $core]]
}

# a slice later than the core delays the core first, by padding it
# against the latest slice
set core [core_insertion]
set latest 0.0
foreach domain [lrange $domains 1 end] {
  set latest [expr {max($latest, [centred_offset $domain $core])}]
}
if {$latest > $balance_tolerance} {
  set inst [$block findInst $core_clock_mux]
  lassign [$inst getLocation] x y
  foreach cell $padding_cells {
    while {$latest > $balance_tolerance} {
      insert_buffer -buffer_cell $cell -net [[[$inst findITerm X] getNet] getName] -location [list [um $x] [um $y]] \
        -buffer_name clock_pad -net_name clock_pad_net
      estimate_parasitics -placement
      set core [core_insertion]
      set latest [tcl::mathfunc::max {*}[lmap domain [lrange $domains 1 end] {centred_offset $domain $core}]]
      if {$latest < -$balance_tolerance} {
        error "clock balance: padding the core overshot the slices by [format %.3f $latest] ns"
      }
    }
  }
}
foreach domain [lrange $domains 1 end] {
  pad_domain $domain [dict get [dict create ahb $ahb_clock_mux {*}$slice_mux] $domain]
}

set misses [report_clock_balance $reports/9_cts_balance.txt $routing_allowance]
if {[llength $misses] > 0} {
  error "clock balance: [join $misses {; }]"
}

repair_after_tree 9_cts
save_stage 9_cts
