# CLK_CORE TRUNK
# The trunk is placed here and the tree builder then builds only the regions below it. The builder would buffer a
# trunk again, and within a region it balances the tile's insertion delay and the gated trees against the band's
# ungated flops.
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
