source flow/settings.tcl

set level $::env(LEVEL)
set corner $::env(CORNER)
set database $::env(DATABASE)
set out $::env(OUT)
set max_latency 5.1
set max_block_skew 0.8
set max_tile_skew 0.5
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

# DESIGN
# One corner a session, so that every arrival below belongs to it.
read_lef $TECH_LEF
read_lef $SC_LEF
if {$level eq "rwb_tile"} {
    set macro_lefs [list $KIT/sg13g2_sram/lef/$SRAM_SP.lef]
    set macro_libs [list $KIT/sg13g2_sram/lib/${SRAM_SP}_$CORNER_SUFFIX($corner).lib]
} else {
    set macro_lefs [list $KIT/sg13g2_sram/lef/$SRAM_2P.lef $::env(TILE_LEF)]
    set macro_libs [list $KIT/sg13g2_sram/lib/${SRAM_2P}_$CORNER_SUFFIX($corner).lib \
        [file dirname $::env(TILE_LEF)]/rwb_tile_$corner.lib]
}
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $LIB_FILES($corner)
foreach lib $macro_libs {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# The tile is measured from its clock pin, without the driving cell that its constraints put there.
set ::clock_tree_built 1
set ::rwb_abstract_views 1
read_sdc constraints/$level.func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    set parasitics "SPEF [file tail $::env(SPEF)]"
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# TREE
# A clock port that still drives more than the library's fanout limit of 8 has no tree.
set block [ord::get_db_block]
set root [[$block findBTerm clk_core] getNet]
set fanout [llength [$root getITerms]]
if {$fanout > 8} {
    puts "FAIL clk_core of $level drives $fanout pins directly: [file tail $database] has no clock tree"
    exit 1
}

# SINKS
proc late {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e20} {
        return ""
    }
    return $arrival
}

# PORT REGISTERS
# A tile's input registers are the clk_core flops that its data inputs reach, and its output registers those that
# reach its outputs. Clocks, resets, scan, test_mode and the tied tile_id are left out.
proc reached_cells {pins} {
    set cells {}
    foreach pin $pins {
        if {[get_property $pin is_port]} {
            continue
        }
        dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
    return $cells
}

proc capture_registers {ports} {
    return [reached_cells [get_fanout -from [get_ports $ports] -endpoints_only -flat]]
}

proc launch_registers {ports} {
    return [reached_cells [get_fanin -to [get_ports $ports] -startpoints_only -flat]]
}

set input_registers {}
set output_registers {}
if {$level eq "rwb_tile"} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk_|rst_|scan_|test_mode|tile_id)} [get_name $port]]} {
            lappend data_inputs $port
        }
    }
    set data_outputs {}
    foreach port [all_outputs] {
        if {![string match scan_* [get_name $port]]} {
            lappend data_outputs $port
        }
    }
    set input_registers [reached_cells [get_fanout -from $data_inputs -endpoints_only -flat]]
    set output_registers [reached_cells [get_fanin -to $data_outputs -startpoints_only -flat]]
}

# The other clocks are measured at the registers beside their ports: the lanes' inside the tile, and the link
# word's, the trigger's and the register port's in the band.
if {$level eq "rwb_tile"} {
    set port_groups [list \
        clk_hit "lane capture registers" [capture_registers {hit_valid* hit_data*}]]
} else {
    set port_groups [list \
        clk_link "link output registers" [launch_registers {link_valid link_first link_data*}] \
        clk_bx "trigger capture registers" [capture_registers {trg_accept trg_bcr}] \
        clk_cfg "register port capture registers" [capture_registers {cfg_req cfg_write cfg_addr* cfg_wdata*}] \
        clk_cfg "register port output registers" [launch_registers {cfg_ack cfg_rdata*}]]
}

# REGIONS
# The band's regions follow its units, and the top's registers carry the ports toward and from the tiles.
proc band_region {name} {
    switch -regexp -- $name {
        {^(u_trigger|u_regs|u_window|u_reset_[a-z]+)\.} { return "band west (trigger, registers, windows)" }
        {^(u_tracker|u_reclaimer|u_merge)\.} { return "band middle (tracker, reclaimer, merge)" }
        {^(u_event_buffer|u_link)\.} { return "band east (event buffer, link)" }
        default { return "band tile ports" }
    }
}

set regions {}
set named {}
set unclocked 0
# A two-port SRAM with one port on clk_core lists its other clock pin too.
foreach pin [get_pins [all_registers -clock clk_core -clock_pins]] {
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
        continue
    }
    set arrival [late $pin]
    if {$arrival eq ""} {
        incr unclocked
        continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {$master eq "rwb_tile"} {
        continue
    } elseif {[string match RM_* $master]} {
        set region [expr {$level eq "rwb_tile" ? "bank SRAM clock pins" : "event-buffer SRAM clock pins"}]
        puts "$level [get_full_name $pin] at $corner: [format %.3f $arrival] ns"
    } elseif {$level ne "rwb_tile"} {
        set region [band_region $cell_name]
    } elseif {[dict exists $input_registers $cell_name]} {
        set region "input registers"
    } elseif {[dict exists $output_registers $cell_name]} {
        set region "output registers"
    } else {
        set region "other flops"
    }
    dict lappend regions $region $arrival
    lappend named [list [get_full_name $pin] $arrival]
}
set named [lsort -real -index 1 $named]
foreach entry [concat [lrange $named 0 2] [lrange $named end-2 end]] {
    puts "$level sink [lindex $entry 0] at $corner: [format %.3f [lindex $entry 1]] ns"
}
if {$unclocked} {
    puts "FAIL $unclocked clk_core sinks of $level have no clock arrival"
    exit 1
}
if {$level eq "rwb_tile"} {
    set expected {"bank SRAM clock pins" "input registers" "output registers" "other flops"}
} else {
    set expected {"band west (trigger, registers, windows)" "band middle (tracker, reclaimer, merge)"
        "band east (event buffer, link)" "band tile ports" "event-buffer SRAM clock pins"}
}
foreach region $expected {
    if {![dict exists $regions $region]} {
        puts "FAIL no clk_core sink of $level in the region $region"
        exit 1
    }
}

# OTHER CLOCKS
# Each group must hold registers of its clock, so that a renamed port or a lost register shows as a failure.
set port_arrivals {}
foreach {clock group cells} $port_groups {
    set arrivals {}
    foreach pin [get_pins [all_registers -clock $clock -clock_pins]] {
        if {![dict exists $cells [get_full_name [get_cells -of_objects $pin]]]} {
            continue
        }
        set arrival [late $pin]
        if {$arrival eq ""} {
            puts "FAIL $clock sink [get_full_name $pin] of $level has no clock arrival"
            exit 1
        }
        lappend arrivals $arrival
    }
    if {![llength $arrivals]} {
        puts "FAIL no $clock register of $level among the $group"
        exit 1
    }
    lappend port_arrivals $clock $group $arrivals
}

# The tile's sinks come from its database, measured at the same corner from its clock pin, and are shifted
# by the arrival at each instance's pin.
set rows {}
proc row {clock region count low high} {
    global rows corner
    lappend rows [list $clock $region $corner $count $low $high]
}

set all {}
foreach region $expected {
    set arrivals [dict get $regions $region]
    set all [concat $all $arrivals]
    row clk_core $region [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}
set count [llength $all]
set low [tcl::mathfunc::min {*}$all]
set high [tcl::mathfunc::max {*}$all]
if {$level eq "rwb_tile"} {
    row clk_core "whole tile" $count $low $high
    foreach {clock group arrivals} $port_arrivals {
        row $clock $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
} else {
    set tile_regions {}
    set inside ""
    set tile_rows [open $::env(TILE_ROWS)]
    foreach line [split [read $tile_rows] \n] {
        set fields [split $line \t]
        if {[lindex $fields 2] ne $corner} {
            continue
        }
        if {[lindex $fields 1] eq "whole tile"} {
            set inside $fields
        } else {
            lappend tile_regions $fields
        }
    }
    close $tile_rows
    set tile_clocks [lsort -unique [lmap fields $tile_regions {lindex $fields 0}]]
    if {$inside eq "" || $tile_clocks ne {clk_core clk_hit}} {
        puts "FAIL no $corner rows of clk_core and clk_hit for the tile in $::env(TILE_ROWS)"
        exit 1
    }
    lassign $inside - - - tile_count tile_low tile_high
    set lane_count 0
    set lane_low ""
    set lane_high ""
    for {set tile 0} {$tile < 4} {incr tile} {
        foreach clock $tile_clocks {
            set pin_arrival($clock) [late [get_pins u_tile$tile/$clock]]
            if {$pin_arrival($clock) eq ""} {
                puts "FAIL u_tile$tile/$clock has no clock arrival"
                exit 1
            }
        }
        foreach fields $tile_regions {
            lassign $fields clock region - region_count region_low region_high
            if {$clock ne "clk_core"} {
                continue
            }
            row clk_core "u_tile$tile $region" $region_count [expr {$pin_arrival(clk_core) + $region_low}] \
                [expr {$pin_arrival(clk_core) + $region_high}]
        }
        set tile_min [expr {$pin_arrival(clk_core) + $tile_low}]
        set tile_max [expr {$pin_arrival(clk_core) + $tile_high}]
        row clk_core "u_tile$tile" $tile_count $tile_min $tile_max
        incr count $tile_count
        set low [expr {min($low, $tile_min)}]
        set high [expr {max($high, $tile_max)}]
    }
    row clk_core "whole block" $count $low $high

    # Lane capture registers, counted from the block's clk_hit pin
    for {set tile 0} {$tile < 4} {incr tile} {
        set hit_arrival [late [get_pins u_tile$tile/clk_hit]]
        foreach fields $tile_regions {
            lassign $fields clock region - region_count region_low region_high
            if {$clock ne "clk_hit"} {
                continue
            }
            set tile_min [expr {$hit_arrival + $region_low}]
            set tile_max [expr {$hit_arrival + $region_high}]
            row clk_hit "u_tile$tile $region" $region_count $tile_min $tile_max
            incr lane_count $region_count
            set lane_low [expr {$lane_low eq "" ? $tile_min : min($lane_low, $tile_min)}]
            set lane_high [expr {$lane_high eq "" ? $tile_max : max($lane_high, $tile_max)}]
        }
    }
    row clk_hit "all lane capture registers" $lane_count $lane_low $lane_high
    foreach {clock group arrivals} $port_arrivals {
        row $clock $group [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
}

# LIMITS
# The limits bind clk_core alone. The other clocks' latency is part of their port budgets, which the timing checks
# hold.
foreach entry $rows {
    lassign $entry clock region - count low high
    set skew [expr {$high - $low}]
    if {$clock ne "clk_core"} {
        puts "$level $clock $region at $corner: [format %.3f $low] to [format %.3f $high] ns, $count sinks"
        continue
    }
    verdict [expr {$high <= $max_latency}] \
        "$level $region at $corner: insertion [format %.3f $low] to [format %.3f $high] ns, limit $max_latency"
    if {[regexp {^u_tile[0-9]$} $region] || $region eq "whole tile"} {
        verdict [expr {$skew <= $max_tile_skew}] \
            "$level $region at $corner: skew [format %.3f $skew] ns, limit $max_tile_skew within a tile"
    } elseif {$region eq "whole block"} {
        verdict [expr {$skew <= $max_block_skew}] \
            "$level $region at $corner: skew [format %.3f $skew] ns, limit $max_block_skew across the block"
    }
}

set file [open $out w]
foreach entry $rows {
    lassign $entry clock region corner count low high
    puts $file [join [list $clock $region $corner $count [format %.3f $low] [format %.3f $high] \
        [format %.3f [expr {$high - $low}]] $parasitics [file tail $database]] \t]
}
close $file
if {$failures} {
    exit 1
}
