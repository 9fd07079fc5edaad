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
# The tree builder does not balance the trees behind the window contexts' clock gates against the rest of their
# region, so their registers came out 0.8 ns behind the band's. After the tree is built, each gate's clock input is
# moved up its region's tree to the buffer whose output leaves the gated registers nearest the region's own.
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

proc clock_arrival {pin_name} {
    return [get_property [get_pins [string map {[ \\[ ] \\]} $pin_name]] arrival_max_rise]
}

proc balance_gated_branches {region_nets} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set buffers {}
    foreach net $region_nets {
        lappend buffers {*}[tree_buffers $net]
    }
    set leaves {}
    foreach pin [get_pins -quiet [all_registers -clock clk_core -clock_pins]] {
        lappend leaves [get_property $pin arrival_max_rise]
    }
    set leaves [lsort -real $leaves]
    set target [lindex $leaves [expr {[llength $leaves] / 2}]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set gate [string map {\\ ""} [$inst getName]]
        set input [clock_arrival $gate/CLK]
        set behind {}
        set context [string range $gate 0 [string last .u_gate $gate]]
        foreach pin [get_pins -quiet [all_registers -clock clk_core -clock_pins]] {
            if {[string equal -length [string length $context] $context [get_full_name $pin]]} {
                lappend behind [get_property $pin arrival_max_rise]
            }
        }
        if {![llength $behind] || $input eq ""} {
            continue
        }
        set behind [lsort -real $behind]
        set insertion [expr {[lindex $behind [expr {[llength $behind] / 2}]] - $input}]
        set wanted [expr {$target - $insertion}]
        set gate_x [[$inst getBBox] xMin]
        set gate_y [[$inst getBBox] yMin]
        set best ""
        set best_cost 1e9
        foreach buffer $buffers {
            set arrival [clock_arrival [$buffer getName]/X]
            set x [[$buffer getBBox] xMin]
            set y [[$buffer getBBox] yMin]
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / 1000.0}]
            set cost [expr {abs($arrival + 0.0005 * $distance - $wanted)}]
            if {$distance < 400 && $cost < $best_cost} {
                set best $buffer
                set best_cost $cost
            }
        }
        if {$best eq "" || $insertion < 0.3} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [[$best findITerm X] getNet]
        puts [format "CTS gate %s: input %.2f ns, its registers %.2f ns later, moved to %s at %.2f ns" $gate $input \
            $insertion [$best getName] [clock_arrival [$best getName]/X]]
    }
}
