source flow/common.tcl
load_stage route
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# EXTRACTED TIMING
# The routed wires are extracted, and the repairs below time every other net on them. Hold met on global routes
# may fail here, since the clock tree's wires come out longer than estimated.
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
report_stage eco.before

# REPAIR
remove_fillers
global_route -start_incremental
unset_case_analysis [get_ports scan_en]

# Sign-off reads the slow corner with the extraction rules' capacitance scaled by 1.12, so at the top a net that
# the flow finds just under a limit can be over it there (a tile's output pin at 300.9 fF of 300 in r11). The top
# repairs to 15% under each capacitance limit. The tile's nets passed sign-off without it.
if {$level eq "linnet_rwb"} {
    repair_design -cap_margin 15
} else {
    repair_design
}
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -end_incremental

# ROUTE AGAIN
filler_placement $FILL_CELLS
detailed_route -output_drc $build/reports/eco.drc.rpt
set violations [check_antennas -report_file $build/reports/eco.antenna.rpt]
puts "ECO $violations nets with antenna violations"
if {[remove_decaps]} {
    filler_placement $FILL_CELLS
}

save_stage eco
