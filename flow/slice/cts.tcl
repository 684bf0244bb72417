source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/settings/place.tcl
source $flow_dir/settings/route.tcl
source $flow_dir/settings/cts.tcl

open_scenes 7_place_detail
set_dont_use $dont_use_cells
apply_routing_settings
estimate_parasitics -placement

# the srams stay on clk while the tree is built: the builder gives them leaves
# of the register tree about 0.2 ns ahead of the register mean, whereas the
# register leaves free of clock gates lie 0.5 to 1.4 mm from the sram pins,
# since the read registers beside those pins sit behind gates
clock_tree_synthesis -buf_list $clock_buffers -root_buf $root_buffer \
  -sink_clustering_size $sink_cluster_size -max_skew $max_skew
report_cts -out_file $reports/9_cts_tree.rpt

repair_after_tree 9_cts
save_stage 9_cts
