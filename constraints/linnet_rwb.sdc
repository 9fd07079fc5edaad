# The mode file sets sdc_mode before it sources this one.

# CLOCKS
if {$sdc_mode eq "func"} {
    array set period {clk_core 7.8125 clk_hit 12.5 clk_link 12.5 clk_bx 25.0 clk_cfg 100.0}
} else {
    array set period {clk_core 50.0 clk_hit 50.0 clk_link 50.0 clk_bx 50.0 clk_cfg 50.0}
}
foreach clock {clk_core clk_hit clk_link clk_bx clk_cfg} {
    create_clock -name $clock -period $period($clock) [get_ports $clock]
    set_clock_uncertainty -setup [expr {0.03 * $period($clock)}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift holds scan_en and test_mode high, and the tester keeps every reset released while it shifts.
set resets [get_ports {rst_core_n rst_hit_n rst_link_n rst_bx_n rst_cfg_n}]
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 $resets
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# HIT LANES
# The link block's receivers give the lanes 2.0 to 5.0 ns after clk_hit at the pin, so they are timed against the
# pin and the capture registers' clk_hit latency counts.
set hit_inputs [get_ports {hit_valid* hit_data*}]
if {$sdc_mode eq "func"} {
    set_input_delay -clock clk_hit -max 5.0 $hit_inputs
    set_input_delay -clock clk_hit -min 2.0 $hit_inputs
} else {
    set_input_delay {*}[at_mean_arrival clk_hit] -max 20.0 $hit_inputs
    set_input_delay {*}[at_mean_arrival clk_hit] -min 0.0 $hit_inputs
}

# LINK WORD
set link_outputs [get_ports {link_valid link_first link_data*}]
if {$sdc_mode eq "func"} {
    set_output_delay -clock clk_link -max 5.6 $link_outputs
    set_output_delay -clock clk_link -min 0.0 $link_outputs
} else {
    set_output_delay {*}[at_mean_arrival clk_link] -max 20.0 $link_outputs
    set_output_delay {*}[at_mean_arrival clk_link] -min 0.0 $link_outputs
}

# TRIGGER
set trigger_inputs [get_ports {trg_accept trg_bcr}]
set trigger_budget [expr {$sdc_mode eq "func" ? 11.0 : 20.0}]
set_input_delay {*}[at_mean_arrival clk_bx] -max $trigger_budget $trigger_inputs
set_input_delay {*}[at_mean_arrival clk_bx] -min 0.0 $trigger_inputs

# REGISTER PORT
set cfg_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata*}]
set cfg_budget [expr {$sdc_mode eq "func" ? 50.0 : 20.0}]
set_input_delay {*}[at_mean_arrival clk_cfg] -max $cfg_budget $cfg_inputs
set_input_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_inputs
set_output_delay {*}[at_mean_arrival clk_cfg] -max $cfg_budget $cfg_outputs
set_output_delay {*}[at_mean_arrival clk_cfg] -min 0.0 $cfg_outputs

# RESETS
# Each reset pin is asserted asynchronously and released through its own synchronizer, so only a bound of one
# period of its clock is kept from the pin, and hold has no meaning there.
if {$sdc_mode eq "func"} {
    foreach {pin clock} {rst_core_n clk_core rst_hit_n clk_hit rst_link_n clk_link rst_bx_n clk_bx rst_cfg_n clk_cfg} {
        set_max_delay -ignore_clock_latency $period($clock) -from [get_ports $pin]
        set_false_path -hold -from [get_ports $pin]
    }
}

# SCAN PORTS
# The top's chains 0 to 6 shift on clk_core (0 to 2), clk_hit, clk_link, clk_bx and clk_cfg. Tile T's chains enter
# at 7 + 4T, three on clk_core and one on clk_hit. The scan ports carry nothing in func mode, so there they keep
# only 0.5 ns outside and leave the rest of the period to the paths that cross the die, and shift mode times them
# against the tester's budget.
set chain_clocks {clk_core clk_core clk_core clk_hit clk_link clk_bx clk_cfg}
for {set tile 0} {$tile < 4} {incr tile} {
    lappend chain_clocks clk_core clk_core clk_core clk_hit
}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    set scan_budget [expr {$sdc_mode eq "func" ? 0.5 : 20.0}]
    set_input_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports "scan_in[$chain]"]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_in[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -max $scan_budget [get_ports "scan_out[$chain]"]
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports "scan_out[$chain]"]
}

# CROSSINGS
# Every crossing goes through a two-stage synchronizer or a Gray-pointer FIFO. One period of the faster clock of
# each pair bounds it, so the bits of a pointer or a handshake land within one cycle of each other and FIFO words
# settle before the pointer that covers them is read. Hold has no meaning across the asynchronous clocks. The
# lanes cross from clk_hit to clk_core inside the tiles, whose constraints bound them.
foreach {from to} {
    clk_bx clk_core    clk_core clk_bx
    clk_core clk_link  clk_link clk_core
    clk_cfg clk_core   clk_core clk_cfg
} {
    set bound [expr {min($period($from), $period($to))}]
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}
