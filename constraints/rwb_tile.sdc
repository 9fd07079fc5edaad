# The mode file sets sdc_mode before it sources this one.

# CLOCKS
if {$sdc_mode eq "func"} {
    set core_period 7.8125
    set hit_period 12.5
} else {
    set core_period 50.0
    set hit_period 50.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_hit -period $hit_period [get_ports clk_hit]
foreach clock {clk_core clk_hit} {
    set period [get_property [get_clocks $clock] period]
    set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds scan_en and test_mode high, and the tester keeps both resets released while it shifts. In
# test_mode the core reset passes the tile's reset stage.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports rst_core_n]
    set_case_analysis 1 [get_ports rst_hit_n]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
# The abstract views are written without a driving cell, because a driver on the clock port would be counted into
# every arc of the views.
if {![info exists ::rwb_abstract_views]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

set core_inputs [get_ports {tile_id* bin_* cfg_* win_claim_* win_start_* rd_credit stat_sel*}]
set core_outputs [get_ports {win_size_* rd_valid rd_id* rd_data* stat_data*}]
set hit_inputs [get_ports {hit_valid* hit_data*}]

# CLK_CORE INTERFACE
# Every clk_core port has a register beside its pin on both sides of the tile edge, so the top and the tile each
# take half of the period.
if {$sdc_mode eq "func"} {
    set core_budget [expr {0.5 * $core_period}]
    set core_inputs [concat $core_inputs [get_ports rst_core_n]]
} else {
    set core_budget 20.0
}
set_input_delay {*}[at_mean_arrival clk_core] -max $core_budget $core_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max $core_budget $core_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_outputs

# CLK_HIT INTERFACE
# The lanes come from the top's pins, valid 2.0 to 5.0 ns after clk_hit there, and cross the band in up to 1.0 ns
# more. They are timed against the tile's clock pin, so the capture registers' latency counts as at the top.
if {$sdc_mode eq "func"} {
    set_input_delay -clock clk_hit -max 6.0 $hit_inputs
    set_input_delay -clock clk_hit -min 2.0 $hit_inputs
    set hit_budget [expr {0.5 * $hit_period}]
    set_input_delay {*}[at_mean_arrival clk_hit] -max $hit_budget [get_ports rst_hit_n]
    set_input_delay {*}[at_mean_arrival clk_hit] -min 0.0 [get_ports rst_hit_n]
} else {
    set_input_delay {*}[at_mean_arrival clk_hit] -max 20.0 $hit_inputs
    set_input_delay {*}[at_mean_arrival clk_hit] -min 0.0 $hit_inputs
}

# SCAN PORTS
# Chains 0 to 2 shift on clk_core and chain 3 on clk_hit. In func mode they keep the half period of their clock,
# like the other ports.
if {$sdc_mode eq "func"} {
    set scan_budget(clk_core) [expr {0.5 * $core_period}]
    set scan_budget(clk_hit) [expr {0.5 * $hit_period}]
} else {
    set scan_budget(clk_core) 20.0
    set scan_budget(clk_hit) 20.0
}
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_hit} {
    set_input_delay {*}[at_mean_arrival $clock] -max $scan_budget($clock) [get_ports "scan_in[$chain]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget($clock) [get_ports "scan_out[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out[$chain]"]
}

# CLK_HIT AND CLK_CORE CROSSINGS
# The lane FIFOs pass Gray pointers and the flush handshake between the two clocks through two-stage synchronizers.
# One clk_core period bounds each crossing, so the bits of a pointer land within one cycle of each other and the
# FIFO words are settled before the pointer that covers them is read. Hold has no meaning across the asynchronous
# clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_hit] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_hit]
set_false_path -hold -from [get_clocks clk_hit] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_hit]
