source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $build/synth.v
link_design linnet_rwb
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# DIE
# The die is the frozen outline. Four tiles in a row with their channels fill the core's width, and the band
# below the tiles takes the rest of the height.
set tile_master [$db findMaster rwb_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]
if {abs($tile_width - $TILE_DIE_WIDTH) > 1e-3 || abs($tile_height - $TILE_DIE_HEIGHT) > 1e-3} {
    error "the tile's abstract is [format %.2f $tile_width] x [format %.2f $tile_height] um, not the frozen $TILE_DIE_WIDTH x $TILE_DIE_HEIGHT um"
}
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($TOP_CORE_MARGIN / $site_width)}]
set margin_y [expr {$row_height * ceil($TOP_CORE_MARGIN / $row_height)}]
set channel [expr {$site_width * floor($TILE_CHANNEL / $site_width)}]
set core_width [expr {4 * $tile_width + 3 * $channel}]
set die_width $TOP_DIE_WIDTH
set die_height $TOP_DIE_HEIGHT
set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
if {abs($core_width + 2 * $margin_x - $die_width) > 1e-3 || abs($core_height + 2 * $margin_y - $die_height) > 1e-3} {
    error "the die of $die_width x $die_height um does not hold four tiles with [format %.2f $channel] um channels on the row grid"
}
set band_height [expr {$core_height - $tile_height}]
puts "FLOORPLAN die [format %.2f $die_width] x [format %.2f $die_height] um, band [format %.2f $band_height] um tall, [format %.0f [expr {$band_height * $core_width}]] um2"

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# TILES
# Tile T stands T places from the west along the north edge, unmirrored.
set tile_bottom [expr {$core_top - $tile_height}]
for {set tile 0} {$tile < 4} {incr tile} {
    set x [expr {$core_left + $tile * ($tile_width + $channel)}]
    place_macro -macro_name u_tile$tile -location [list $x $tile_bottom] -orientation R0 -exact
    [$block findInst u_tile$tile] setPlacementStatus FIRM
}

# The top's cells stay out of the tiles' row, channels included, since no wire of the top can cross a tile.
create_blockage -region [list $core_left [expr {$tile_bottom - 1.0}] $core_right $core_top]

# EVENT-BUFFER SRAMS
# The tiles' pins are grouped about the middle of their south edges, and each lane runs straight north to its
# tile. The two SRAMs stand in the gaps between the pin groups of tiles 1 and 2 and of tiles 2 and 3, against
# the tiles, with their pins facing the band's logic to the south.
proc tile_pin_span {tile} {
    global block dbu
    set inst [$block findInst u_tile$tile]
    set origin [lindex [$inst getLocation] 0]
    set west 1e12
    set east -1e12
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$mterm getBBox]
        set west [expr {min($west, ($origin + [$box xMin]) / double($dbu))}]
        set east [expr {max($east, ($origin + [$box xMax]) / double($dbu))}]
    }
    return [list $west $east]
}
set event_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $SRAM_2P} {
        lappend event_srams [$inst getName]
    }
}
set event_srams [lsort -dictionary $event_srams]
if {[llength $event_srams] != 2} {
    error "expected two event-buffer SRAMs, found [llength $event_srams]"
}
set sram_master [$db findMaster $SRAM_2P]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_y [expr {$row_height * floor(($tile_bottom - $MACRO_PLACE_HALO - $sram_height - $core_bottom) / $row_height) + $core_bottom}]
foreach name $event_srams {west_tile east_tile} {1 2 2 3} {
    set gap_west [lindex [tile_pin_span $west_tile] 1]
    set gap_east [lindex [tile_pin_span $east_tile] 0]
    if {$gap_east - $gap_west < $sram_width + 2 * $MACRO_PLACE_HALO} {
        error "the gap between the pins of tiles $west_tile and $east_tile is [format %.1f [expr {$gap_east - $gap_west}]] um, too narrow for $name"
    }
    set x [expr {$site_width * round((($gap_west + $gap_east) / 2 - $sram_width / 2) / $site_width)}]
    place_macro -macro_name $name -location [list $x $sram_y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    set left $x
    set right [expr {$x + $sram_width}]
    set top [expr {$sram_y + $sram_height}]
    create_blockage -region [list [expr {$left - $MACRO_PLACE_HALO}] $sram_y $left $top]
    create_blockage -region [list $right $sram_y [expr {$right + $MACRO_PLACE_HALO}] $top]
    create_blockage -region [list [expr {$left - $MACRO_PLACE_HALO}] $top [expr {$right + $MACRO_PLACE_HALO}] $tile_bottom]
    create_blockage -region [list $left [expr {$sram_y - 2 * $MACRO_PLACE_HALO}] $right $sram_y] -max_density 50
}
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 30

# PINS
# South edge, west to east: each lane under its tile, at the x of the tile's pin so that it runs straight
# north, clk_core at the middle of the edge with clk_hit beside it, then clk_link and the link word east of lane 7.
# West edge, south to north, in the order of the integration notes, about the middle of the band.
proc place_south {pin x} {
    global IO_PLACER_V
    place_pin -pin_name $pin -layer $IO_PLACER_V -location [list $x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
}
for {set lane 0} {$lane < 8} {incr lane} {
    set tile [expr {$lane / 2}]
    set inst [$block findInst u_tile$tile]
    set local [expr {$lane % 2}]
    set pairs [list "hit_valid\[$lane\]" "hit_valid\[$local\]"]
    for {set bit 0} {$bit < 32} {incr bit} {
        lappend pairs "hit_data\[[expr {32 * $lane + $bit}]\]" "hit_data\[[expr {32 * $local + $bit}]\]"
    }
    set origin [lindex [$inst getLocation] 0]
    foreach {pin tile_pin} $pairs {
        set box [[[$inst getMaster] findMTerm $tile_pin] getBBox]
        place_south $pin [expr {($origin + ([$box xMin] + [$box xMax]) / 2.0) / $dbu}]
    }
}
set middle [expr {$IO_PIN_PITCH * round($die_width / 2 / $IO_PIN_PITCH)}]
place_south clk_core $middle
place_south clk_hit [expr {$middle + 4 * $IO_PIN_PITCH}]
set last_lane [[$block findBTerm "hit_data\[255\]"] getBBox]
set link_x [expr {$IO_PIN_PITCH * ceil(([$last_lane xMax] / double($dbu) + 20.0) / $IO_PIN_PITCH)}]
set link_pins [list clk_link link_valid link_first]
for {set bit 0} {$bit < 64} {incr bit} {
    lappend link_pins "link_data\[$bit\]"
}
foreach pin $link_pins {
    place_south $pin $link_x
    set link_x [expr {$link_x + $IO_PIN_PITCH}]
}

proc bus_bits {base width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$base\[$bit\]"
    }
    return $bits
}
set west_pins [concat {clk_bx trg_accept trg_bcr clk_cfg cfg_req cfg_write} [bus_bits cfg_addr 8] [bus_bits cfg_wdata 32] \
    cfg_ack [bus_bits cfg_rdata 32] {rst_core_n rst_hit_n rst_link_n rst_bx_n rst_cfg_n scan_en test_mode} \
    [bus_bits scan_in 23] [bus_bits scan_out 23]]
set west_pitch [expr {2 * 0.42}]
set pin_y [expr {0.42 * round(($core_bottom + $band_height / 2 - [llength $west_pins] * $west_pitch / 2) / 0.42)}]
foreach pin $west_pins {
    place_pin -pin_name $pin -layer $IO_PLACER_H -location [list 0.5 $pin_y] -pin_size {1.0 0.2} -force_to_die_boundary
    set pin_y [expr {$pin_y + $west_pitch}]
}
set placed_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
        incr placed_pins
    }
}
if {$placed_pins != [llength [$block getBTerms]]} {
    error "$placed_pins of [llength [$block getBTerms]] ports placed"
}

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "FLOORPLAN $swapped flops swapped for scan flops"

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "rwb_tile"} {
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
}
set band_top 0
foreach row [$block getRows] {
    set band_top [expr {max($band_top, [[$row getBBox] yMax])}]
}
set row_area [expr {$core_width * ($band_top / double($dbu) - $core_bottom)}]
puts "FLOORPLAN band utilization [format %.2f [expr {100 * $used / $row_area}]]% over its rows"

save_stage floorplan
