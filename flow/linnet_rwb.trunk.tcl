# CLK_CORE TRUNK
# The root stands at the clk_core pin in the middle of the south edge. One trunk runs west and one east along the
# band, each through a repeater to a node in the channel between its two tiles, and from each node two equal
# branches lead to a buffer under the middle of each tile. That buffer drives the region of its tile: the tile's
# clk_core pin and every clk_core sink of the band below the tile and its half channels. The tree builder then
# builds only the regions, so that it balances the tile's own insertion delay against the band's flops there,
# and the trunk stays as planned.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set trunk_master [$db findMaster sg13g2_buf_16]
set core [$block getCoreArea]
set core_bottom [expr {[$core yMin] / double($dbu)}]

set tile_boxes {}
set tile_centres {}
for {set tile 0} {$tile < 4} {incr tile} {
    set box [[$block findInst u_tile$tile] getBBox]
    lappend tile_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    lappend tile_centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set band_top [expr {[[[$block findInst u_tile0] getBBox] yMin] / double($dbu)}]
set branch_y [expr {($core_bottom + $band_top) / 2}]

proc trunk_cell {name x y input} {
    global block dbu trunk_master
    set inst [odb::dbInst_create $block $trunk_master $name]
    set row_height 3.78
    set site_width 0.48
    set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
    set x [expr {$site_width * round($x / $site_width)}]
    set y [expr {$core_bottom + $row_height * round(($y - $core_bottom) / $row_height)}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    set_dont_touch [get_cells $name]
    return $output
}

set root_net [[$block findBTerm clk_core] getNet]
set root_x [expr {[[[$block findBTerm clk_core] getBBox] xMin] / double($dbu)}]
set sinks [lmap iterm [$root_net getITerms] {set iterm}]

set root [trunk_cell clk_core_root $root_x [expr {$core_bottom + 8.0}] $root_net]
set node_x(west) [expr {([lindex $tile_centres 0] + [lindex $tile_centres 1]) / 2}]
set node_x(east) [expr {([lindex $tile_centres 2] + [lindex $tile_centres 3]) / 2}]
set region_nets {}
foreach side {west east} tiles {{0 1} {2 3}} {
    set repeater [trunk_cell clk_core_${side}_repeater [expr {($root_x + $node_x($side)) / 2}] $branch_y $root]
    set node [trunk_cell clk_core_${side}_node $node_x($side) $branch_y $repeater]
    foreach tile $tiles {
        lappend region_nets [trunk_cell clk_core_tile$tile [lindex $tile_centres $tile] $branch_y $node]
    }
}

# Each sink joins the region whose tile and half channels span its x.
set channel [expr {[lindex $tile_boxes 1 0] - [lindex $tile_boxes 0 1]}]
foreach iterm $sinks {
    lassign [$iterm getAvgXY] placed x y
    set x [expr {$x / double($dbu)}]
    set region 3
    for {set tile 0} {$tile < 3} {incr tile} {
        if {$x < [lindex $tile_boxes $tile 1] + $channel / 2} {
            set region $tile
            break
        }
    }
    $iterm disconnect
    $iterm connect [lindex $region_nets $region]
}
foreach net $region_nets {
    puts "CTS trunk region [$net getName]: [llength [$net getITerms]] pins"
}

# GATED BRANCHES
# The tree builder takes a clock gate's input as a leaf of its region and builds the tree behind the gate apart,
# so the gated registers come out later than the region's own by that tree's insertion delay (0.8 ns behind the
# band's in an early build). After the tree is built, each gate's clock input is moved up its region's tree to the
# buffer whose output leaves the gated registers nearest the region's ungated ones. A gate's registers are found
# by tracing its output through the buffers below it.
proc tree_buffers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                set output [[$inst findITerm X] getNet]
                lappend found $inst
                lappend next $output
            }
        }
        set nets $next
    }
    return $found
}

proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    foreach buffer [tree_buffers $net] {
        lappend nets [[$buffer findITerm X] getNet]
    }
    foreach current $nets {
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                continue
            }
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc clock_arrival {pin_name} {
    return [get_property [get_pins [string map {[ \\[ ] \\] \\ ""} $pin_name]] arrival_max_rise]
}

proc iterm_arrival {iterm} {
    return [clock_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

proc balance_gated_branches {region_nets} {
    set block [ord::get_db_block]
    estimate_parasitics -placement

    # Region buffers and the ungated leaves
    set buffers {}
    set leaves {}
    set region_gates {}
    foreach net $region_nets {
        foreach iterm [tree_sinks $net] {
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
                lappend region_gates [[$iterm getInst] getName]
            }
        }
        foreach buffer [tree_buffers $net] {
            set box [$buffer getBBox]
            lappend buffers [list $buffer [clock_arrival [$buffer getName]/X] [$box xMin] [$box yMin]]
        }
        foreach iterm [tree_sinks $net] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] ne "sg13g2_slgcp_1" && [$master getType] ne "BLOCK"} {
                set arrival [iterm_arrival $iterm]
                if {$arrival ne ""} {
                    lappend leaves $arrival
                }
            }
        }
    }
    set target [median $leaves]
    puts [format "CTS gated branches: %d buffers, %d ungated leaves, target %.2f ns" [llength $buffers] \
        [llength $leaves] $target]

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set gate [$inst getName]

        # Only the gates of the clk_core regions move, so that no gate changes its clock.
        if {$gate ni $region_gates} {
            continue
        }
        set input [clock_arrival $gate/CLK]
        set behind {}
        foreach iterm [tree_sinks [[$inst findITerm GCLK] getNet]] {
            set arrival [iterm_arrival $iterm]
            if {$arrival ne ""} {
                lappend behind $arrival
            }
        }
        if {![llength $behind] || $input eq ""} {
            continue
        }
        set insertion [expr {[median $behind] - $input}]
        set wanted [expr {$target - $insertion}]
        if {$insertion < 0.3 || $input - $wanted < 0.1} {
            continue
        }
        set gate_x [[$inst getBBox] xMin]
        set gate_y [[$inst getBBox] yMin]
        set best ""
        set best_cost 1e9
        foreach entry $buffers {
            lassign $entry buffer arrival x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
            set cost [expr {abs($arrival + 0.0005 * $distance - $wanted)}]
            if {$distance < 400 && $cost < $best_cost} {
                set best $buffer
                set best_arrival $arrival
                set best_cost $cost
            }
        }
        if {$best eq ""} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$best findITerm X] getNet]
        puts [format "CTS gate %s: input %.2f ns, its registers %.2f ns later, moved to %s at %.2f ns" $gate $input \
            $insertion [$best getName] $best_arrival]
    }
}
