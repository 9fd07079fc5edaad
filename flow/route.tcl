source flow/common.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/route.congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
global_route -congestion_report_file $build/reports/route.congestion.rpt
repair_antennas

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt
check_antennas -report_file $build/reports/route.antenna.rpt

estimate_parasitics -global_routing
report_stage route
save_stage route
