set min_routing_layer Metal2

# clock nets above the leaves keep to the thick upper layers, where a long
# trunk over the sram column loses least to wire resistance
set clock_trunk_layers Metal4-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# the scan_en tree above its leaves, long wires on the thick layers
set scan_tree_layers Metal4-Metal5

switch $level {
  slice {
    set max_routing_layer Metal5
  }
  top {
    set max_routing_layer TopMetal1
    set clock_trunk_layers Metal4-TopMetal1
    set scan_tree_layers Metal4-TopMetal1
  }
}

set antenna_cell sg13g2_antennanp
set antenna_margin 10
# decap cells break the kit's rule M1.b, so the rows get plain fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8
