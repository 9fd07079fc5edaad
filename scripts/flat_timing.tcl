source flow/settings.tcl

set out $::env(OUT)
set tile_netlist $::env(TILE_NETLIST)
set top_netlist $::env(TOP_NETLIST)
file mkdir $out
set failures 0
set start [clock seconds]

proc step {text} {
    global start
    puts "STEP [expr {[clock seconds] - $start}] s: $text"
}

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# Each SPEF variable names one file for both corners, or a slow and a fast file in that order.
proc corner_file {name corner} {
    set files $::env($name)
    if {[llength $files] == 0} {
        puts "FAIL no parasitics given in $name"
        exit 1
    }
    if {$corner eq "fast" && [llength $files] > 1} {
        return [lindex $files 1]
    }
    return [lindex $files 0]
}

# DESIGN
# The tile is linked from its netlist into the four instances, so neither its abstract nor its timing views are
# read here.
read_lef $TECH_LEF
read_lef $SC_LEF
read_lef $KIT/sg13g2_sram/lef/$SRAM_SP.lef
read_lef $KIT/sg13g2_sram/lef/$SRAM_2P.lef
define_corners {*}$CORNERS
foreach corner $CORNERS {
    read_liberty -corner $corner $LIB_FILES($corner)
    read_liberty -corner $corner $KIT/sg13g2_sram/lib/${SRAM_SP}_$CORNER_SUFFIX($corner).lib
    read_liberty -corner $corner $KIT/sg13g2_sram/lib/${SRAM_2P}_$CORNER_SUFFIX($corner).lib
}
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -hier linnet_rwb

set linked 0
for {set tile 0} {$tile < 4} {incr tile} {
    set cell [get_cells -quiet u_tile$tile]
    if {[llength $cell] == 1 && [get_property $cell is_hierarchical]
        && [string match rwb_tile* [get_property $cell ref_name]]} {
        incr linked
    }
}
verdict [expr {$linked == 4}] "$linked of 4 tile instances linked from [file tail $tile_netlist]"

# PARASITICS
step linked
foreach corner $CORNERS {
    read_spef -corner $corner [corner_file TOP_SPEF $corner]
    for {set tile 0} {$tile < 4} {incr tile} {
        read_spef -corner $corner -path u_tile$tile [corner_file TILE_SPEF $corner]
    }
}

step "parasitics read"
set ::clock_tree_built 1
read_sdc constraints/linnet_rwb.func.sdc

# The lanes cross between clk_hit and clk_core inside the tiles. The top's constraints leave these crossings to
# the tile's, which bound each by one clk_core period with no hold check, so the flat design takes the same bounds.
set core_period [get_property [get_clocks clk_core] period]
foreach {from to} {clk_hit clk_core clk_core clk_hit} {
    set_max_delay -ignore_clock_latency $core_period -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

step "constraints read"

# Every driven net must carry parasitics, or its wire counts as nothing. The estimate leaves out nets that hold a
# constant (tie cells and their buffers, case analysis) and nets without loads, which are counted apart.
report_parasitic_annotation -report_unannotated > $out/annotation.rpt
set report [open $out/annotation.rpt]
set annotation [read $report]
close $report
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    puts "FAIL the annotation report has no count of unannotated drivers"
    exit 1
}
set constant 0
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [lindex [get_pins -quiet $name] 0]
    if {$pin eq ""} {
        set port [lindex [get_ports -quiet $name] 0]
        if {$port ne ""} {
            set pin [sta::get_port_pin $port]
        }
    }
    if {$pin eq ""} {
        lappend missing $name
        continue
    }
    if {[sta::pin_sim_logic_value $pin] in {0 1}} {
        incr constant
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr unloaded
        continue
    }
    lappend missing $name
}
puts "unannotated drivers: $constant on constant nets, $unloaded without loads, [llength $missing] others"
foreach name [lrange $missing 0 19] {
    puts "  no parasitics: $name"
}
verdict [expr {[llength $missing] == 0}] "[llength $missing] driven nets without parasitics (see $out/annotation.rpt)"

# SLACK
step "annotation checked"
foreach corner $CORNERS {
    foreach {side name} {max setup min hold} {
        set worst [worst_slack -corner $corner -$side]
        set total [total_negative_slack -corner $corner -$side]
        set ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0.0]
        verdict [expr {$worst >= 0.0}] [format "%s at %s: worst %.3f ns, total %.3f ns, %d endpoints below 0" \
            $name $corner $worst $total [llength $ends]]
        set pairs {}
        foreach end $ends {
            set launch [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            set pair "[expr {$launch eq "" ? "none" : [get_name $launch]}] to [expr {$capture eq "" ? "none" : [get_name $capture]}]"
            dict incr pairs $pair
        }
        dict for {pair count} $pairs {
            puts "  $name at $corner: $count endpoints below 0 from $pair"
        }
        report_checks -path_delay $side -corner $corner -group_path_count 20 -format end > $out/$name.$corner.ends.rpt
        report_checks -path_delay $side -corner $corner -group_path_count 5 > $out/$name.$corner.paths.rpt
        step "$name at $corner"
    }
}

# INTERFACES
# The worst slack of the paths from or to each interface's pins, for the integration notes.
set interfaces {
    lanes {-from {hit_valid* hit_data*}}
    "link word" {-to {link_valid link_first link_data*}}
    trigger {-from {trg_accept trg_bcr}}
    "register port inputs" {-from {cfg_req cfg_write cfg_addr* cfg_wdata*}}
    "register port outputs" {-to {cfg_ack cfg_rdata*}}
}
set rows [open $out/interfaces.rows w]
foreach {interface ends} $interfaces {
    lassign $ends direction names
    foreach corner $CORNERS {
        set slacks {}
        foreach side {max min} {
            set paths [find_timing_paths $direction [get_ports $names] -path_delay $side -corner $corner \
                -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                puts "FAIL no $side path [string trimleft $direction -] the $interface at $corner"
                incr failures
                lappend slacks ""
                continue
            }
            lappend slacks [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
        }
        lassign $slacks setup hold
        if {$setup ne "" && $hold ne ""} {
            puts [format "interface %s at %s: setup %.3f ns, hold %.3f ns" $interface $corner $setup $hold]
            puts $rows [join [list $interface $corner [format %.3f $setup] [format %.3f $hold] \
                [file tail [corner_file TOP_SPEF $corner]] [file tail [corner_file TILE_SPEF $corner]]] \t]
        }
    }
}
close $rows
step interfaces

if {$failures} {
    exit 1
}
