source flow/settings.tcl

set level $::env(LEVEL)
set stage $::env(STAGE)
set build build/$level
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

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
if {$level eq "rwb_tile"} {
    read_lef $KIT/sg13g2_sram/lef/$SRAM_SP.lef
} else {
    read_lef $KIT/sg13g2_sram/lef/$SRAM_2P.lef
    read_lef build/rwb_tile/views/rwb_tile.lef
}
read_def $build/$stage.def
set block [ord::get_db_block]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

# SETTINGS
verdict [expr {$CORE_UTILIZATION == 62}] "core utilization setting is $CORE_UTILIZATION%"
verdict [expr {$MIN_ROUTING_LAYER eq "Metal2" && $MAX_ROUTING_LAYER eq "Metal5"}] \
    "signal routing layers are $MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER"
verdict [expr {$TILE_CHANNEL <= 25.0}] "tile channel setting is $TILE_CHANNEL um"

# OUTLINE
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
if {$level eq "rwb_tile"} {
    set outline [list $TILE_DIE_WIDTH $TILE_DIE_HEIGHT]
} else {
    set outline [list $TOP_DIE_WIDTH $TOP_DIE_HEIGHT]
}
verdict [expr {abs($die_width - [lindex $outline 0]) < 0.005 && abs($die_height - [lindex $outline 1]) < 0.005}] \
    "die is [format %.2f $die_width] x [format %.2f $die_height] um, frozen outline [join $outline { x }] um"
if {$level eq "linnet_rwb"} {
    set ratio [expr {$die_width / $die_height}]
    verdict [expr {abs($ratio - 2.0) <= 0.02}] "die ratio is [format %.3f $ratio]"
}

# UTILIZATION
# Measured on the floorplan, after the scan swap and before any buffer is added. At the top the 62% holds for the
# band below the tiles, with its cells and SRAMs. The outline is frozen, so a synthesis that moves either
# figure by more than two points fails here rather than in a new outline.
if {$stage eq "floorplan"} {
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] ne "rwb_tile"} {
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    set free [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
    set region tile
    if {$level eq "linnet_rwb"} {
        set region band
        set tile_bottom $core_top
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "rwb_tile"} {
                set tile_bottom [expr {min($tile_bottom, [um [[$inst getBBox] yMin]])}]
            }
        }
        set free [expr {($core_right - $core_left) * ($tile_bottom - $core_bottom)}]
    }
    set utilization [expr {100.0 * $used / $free}]
    verdict [expr {abs($utilization - $CORE_UTILIZATION) <= 2.0}] \
        "$region utilization at the floorplan is [format %.2f $utilization]% of [format %.0f $free] um2, [format %.0f $used] um2 of cells and macros"
}

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
proc pin_side {inst} {
    # The side of the macro on which its signal pins lie.
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
        dict incr sides $nearest
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
}

if {$level eq "rwb_tile"} {
    set srams [lsort -dictionary [lmap inst $macros {$inst getName}]]
    verdict [expr {[llength $srams] == 4}] "[llength $srams] bank SRAMs"
    set expected {east west east west}
    set lefts {}
    foreach name $srams side $expected {
        set inst [$block findInst $name]
        set actual [pin_side $inst]
        lassign [box_um [$inst getBBox]] left bottom right top
        lappend lefts $left
        verdict [expr {$actual eq $side && [$inst getOrient] in {R90 R270 MXR90 MYR90}}] \
            "$name is [$inst getOrient] with its pins on the $actual side"
        verdict [expr {$die_top - $top <= $TILE_CORE_MARGIN + 4.0 && $bottom > $core_bottom + 0.1 * ($core_top - $core_bottom)}] \
            "$name stands in the north part, from y [format %.1f $bottom] to [format %.1f $top]"
    }
    verdict [expr {$lefts eq [lsort -real $lefts]}] "bank SRAMs stand west to east in bank order"
} else {
    set tiles {}
    set event_srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "rwb_tile"} {
            lappend tiles [$inst getName]
        } else {
            lappend event_srams $inst
        }
    }
    set tiles [lsort -dictionary $tiles]
    verdict [expr {$tiles eq {u_tile0 u_tile1 u_tile2 u_tile3}}] "tiles $tiles"
    set previous_right ""
    foreach name $tiles {
        set inst [$block findInst $name]
        lassign [box_um [$inst getBBox]] left bottom right top
        verdict [expr {[$inst getOrient] eq "R0"}] "$name is unmirrored ([$inst getOrient])"
        verdict [expr {$die_top - $top <= $TOP_CORE_MARGIN + 4.0}] "$name stands along the north edge"
        if {$previous_right ne ""} {
            set channel [expr {$left - $previous_right}]
            verdict [expr {$channel >= 0.0 && $channel <= 25.0}] "channel west of $name is [format %.2f $channel] um"
        }
        set previous_right $right
    }
    verdict [expr {[llength $event_srams] == 2}] "[llength $event_srams] event-buffer SRAMs"
}

# KEEP-OUTS
# No cell may lie in a hard blockage, and every macro has one along a side without pins.
set hard {}
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] == 0 && ![$blockage isSoft]} {
        lappend hard [$blockage getBBox]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $hard {
        if {[$box xMin] < [$keepout xMax] && [$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax] && [$box yMax] > [$keepout yMin]} {
            incr intruders
            break
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders cells in hard keep-outs"
foreach inst $macros {
    set box [$inst getBBox]
    set guarded 0
    foreach keepout $hard {
        if {[$keepout xMin] <= [$box xMax] && [$keepout xMax] >= [$box xMin] && [$keepout yMin] <= [$box yMax] && [$keepout yMax] >= [$box yMin]} {
            set guarded 1
        }
    }
    verdict $guarded "[$inst getName] has a keep-out"
}

# PINS
proc port_bits {base} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $bterm]
        } elseif {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
            lappend bits [list $index $bterm]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc edge_of {bterm} {
    global die_left die_bottom die_right die_top
    lassign [box_um [$bterm getBBox]] left bottom right top
    if {$bottom <= $die_bottom + 0.01} { return south }
    if {$top >= $die_top - 0.01} { return north }
    if {$left <= $die_left + 0.01} { return west }
    if {$right >= $die_right - 0.01} { return east }
    return inside
}

proc along {bterm side} {
    lassign [box_um [$bterm getBBox]] left bottom right top
    return [expr {$side in {south north} ? ($left + $right) / 2 : ($bottom + $top) / 2}]
}

# Each entry is an edge and its ports in order, west to east or south to north. Each lane keeps its 33 pins
# together, valid bit first.
proc lane_pins {first count} {
    set pins {}
    for {set lane $first} {$lane < $first + $count} {incr lane} {
        lappend pins "hit_valid\[$lane\]"
        for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
            lappend pins "hit_data\[$bit\]"
        }
    }
    return $pins
}
if {$level eq "rwb_tile"} {
    set pin_rows [list south [concat {clk_core clk_hit rst_core_n rst_hit_n scan_en test_mode scan_in scan_out tile_id} \
        [lane_pins 0 2] {
        bin_crossing bin_restart bin_free_valid bin_free_index bin_free_turn cfg_accept cfg_pileup
        win_claim_valid win_claim_id win_claim_first win_claim_width
        win_size_valid win_size_id win_size_hits win_size_flags win_start_valid win_start_id
        rd_valid rd_id rd_data rd_credit stat_sel stat_data}]]
} else {
    set pin_rows [list south [concat [lane_pins 0 4] clk_core clk_hit [lane_pins 4 4] clk_link link_valid link_first link_data] \
        west {clk_bx trg_accept trg_bcr clk_cfg cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
              rst_core_n rst_hit_n rst_link_n rst_bx_n rst_cfg_n scan_en test_mode scan_in scan_out}]
}
set placed 0
foreach {side names} $pin_rows {
    set bterms {}
    foreach name $names {
        if {[string match {*\[*} $name]} {
            lappend bterms [$block findBTerm $name]
        } else {
            lappend bterms {*}[port_bits $name]
        }
    }
    set wrong {}
    set positions {}
    foreach bterm $bterms {
        if {[edge_of $bterm] ne $side} {
            lappend wrong "[$bterm getName] on the [edge_of $bterm] edge"
        }
        lappend positions [along $bterm $side]
    }
    verdict [expr {![llength $wrong]}] "[llength $bterms] pins on the $side edge [lrange $wrong 0 3]"
    verdict [expr {$positions eq [lsort -real $positions]}] "pins on the $side edge stand in the port order"
    incr placed [llength $bterms]
}
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
verdict [expr {$placed == $signal_ports}] "$placed of $signal_ports signal ports are in the pin order"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 5} {
                incr high_pins
            }
        }
    }
}
verdict [expr {$high_pins == 0}] "$high_pins signal pins above Metal5"

# ROUTING LAYERS
set def [open $build/$stage.def]
set text [read $def]
close $def
set nets_section ""
regexp {\nNETS [0-9]+ ;(.*)\nEND NETS} $text -> nets_section
set high_wires [regexp -all {\m(TopMetal1|TopMetal2)\M} $nets_section]
verdict [expr {$high_wires == 0}] "$high_wires signal wire segments above Metal5"

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The flop whose Q reaches this net through buffers and inverters alone. Inverters are counted in inversions.
set inversions 0
proc flop_behind {net} {
    global inversions
    for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
            return $inst
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inversions
        } elseif {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# The input port that reaches this net through buffers and inverters alone.
proc port_behind {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 256} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![string match sg13g2_*_* [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$stage ne "floorplan" || [llength $flops]} {
    verdict [expr {$plain == 0}] "$plain flops without scan, [llength $flops] scan flops"
}
if {$stage ni {floorplan pdn}} {
    if {$level eq "rwb_tile"} {
        set chain_clocks {clk_core clk_core clk_core clk_hit}
    } else {
        set chain_clocks {clk_core clk_core clk_core clk_hit clk_link clk_bx clk_cfg}
    }
    set seen {}
    foreach clock $chain_clocks port [lsort -dictionary [lmap bterm [port_bits scan_out] {$bterm getName}]] {
        set chain [string range $port 9 end-1]
        set length 0
        set foreign 0
        set inversions 0
        set inst [flop_behind [[$block findBTerm $port] getNet]]
        set last $inst
        set start ""
        while {$inst ne "" && $length <= [llength $flops]} {
            incr length
            dict set seen [$inst getName] 1
            if {[clock_port [$inst findITerm CLK]] ne $clock} {
                incr foreign
            }
            set scan_data [[$inst findITerm SCD] getNet]
            set inst [flop_behind $scan_data]
            if {$inst eq ""} {
                set start [port_behind $scan_data]
            }
        }
        if {$chain >= [llength $chain_clocks]} {
            continue
        }
        verdict [expr {$length > 0 && $start eq "scan_in\[$chain\]"}] \
            "chain $chain runs from $start to $port through $length flops, with $inversions inverters on the way"
        verdict [expr {$foreign == 0}] "chain $chain has $foreign flops off $clock"
        if {$last ne ""} {
            set data_net [[$last findITerm D] getNet]
            set data [flop_behind $data_net]
            set driver [driver_of $data_net]
            set tied [expr {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
            set first_stage [expr {$tied || ($data ne "" && [clock_port [$data findITerm CLK]] ne $clock)}]
            verdict [expr {!$first_stage}] "chain $chain ends on [$last getName]"
        }
    }
    if {$level eq "linnet_rwb"} {
        for {set tile 0} {$tile < 4} {incr tile} {
            set inst [$block findInst u_tile$tile]
            for {set chain 0} {$chain < 4} {incr chain} {
                set port [expr {7 + 4 * $tile + $chain}]
                set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
                set driver [driver_of $out_net]
                for {set depth 0} {$driver ne "" && [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]] && $depth < 256} {incr depth} {
                    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
                }
                set joined_out [expr {$driver ne "" && [$driver getInst] eq $inst && [[$driver getMTerm] getName] eq "scan_out\[$chain\]"}]
                set joined_in [expr {[port_behind [[$inst findITerm "scan_in\[$chain\]"] getNet]] eq "scan_in\[$port\]"}]
                verdict [expr {$joined_out && $joined_in}] "chain $port runs through u_tile$tile chain $chain"
            }
        }
    }
    verdict [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops are on a chain"
}

puts "CHECK $level $stage: $failures failed"
if {$failures} {
    exit 1
}
