source flow/common.tcl
source flow/scan.tcl
load_stage pdn

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -global -left $CELL_PAD_IN_SITES -right $CELL_PAD_IN_SITES

# GLOBAL PLACEMENT
global_placement -skip_io -density $PLACE_DENSITY
global_placement -skip_initial_place -timing_driven -routability_driven -density $PLACE_DENSITY

# SCAN CHAINS
# Chains are stitched on the final global placement, so that each link joins neighbours. Stitched on the first
# placement, the links had grown to 290 um on average once the timed placement had moved the flops.
set chains [dict get {rwb_tile {clk_core 3 clk_hit 1} linnet_rwb {clk_core 3 clk_hit 1 clk_link 1 clk_bx 1 clk_cfg 1}} $level]
set lengths [stitch_chains $chains 40000]
puts "PLACE scan chain lengths $lengths"
if {$level eq "linnet_rwb"} {
    join_tile_chains 7 4
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
detailed_placement
check_placement

estimate_parasitics -placement
report_stage place
save_stage place
