source flow/common.tcl
load_stage place

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TREE
# The library's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks. Where the level has a
# planned trunk, the tree is built only on the nets that the trunk leaves, on those behind the clock gates and on
# the other clocks, since the builder would buffer the trunk again.
set tree_options [list -buf_list $CTS_BUF_LIST -root_buf [lindex $CTS_BUF_LIST end] \
    -sink_clustering_enable -sink_clustering_size $CTS_CLUSTER_SIZE \
    -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER -max_skew $CTS_MAX_SKEW -balance_levels]
if {[file exists flow/$level.trunk.tcl]} {
    source flow/$level.trunk.tcl
    detailed_placement

    # The trees behind the clock gates are built first and kept. The regions are built after them, so that the
    # builder balances each gate's input against the delay of the finished tree behind it. Built in one pass, the
    # gate counted as a plain leaf and its registers landed up to 1.5 ns late.
    set gated_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
        }
    }
    clock_tree_synthesis {*}$tree_options -clk_nets $gated_nets

    set tree_nets [lmap net $region_nets {$net getName}]
    foreach port {clk_hit clk_link clk_bx clk_cfg} {
        lappend tree_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]
    }
    clock_tree_synthesis {*}$tree_options -clk_nets $tree_nets
} else {
    clock_tree_synthesis {*}$tree_options
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# TIMING REPAIR
# Scan enable is left free here, so that the short shift paths between neighbouring flops get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
detailed_placement
check_placement
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -placement
report_clock_skew > $build/reports/cts.skew.rpt
report_clock_latency > $build/reports/cts.latency.rpt
report_stage cts
save_stage cts
