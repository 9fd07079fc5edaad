source flow/common.tcl
source flow/scan.tcl

read_libraries
read_verilog $build/synth.v
link_design rwb_tile
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TILE SHAPE
# The die is the frozen outline, and the core lies inside it on the site and row grid.
set site_width 0.48
set row_height 3.78
set margin_x [expr {$site_width * ceil($TILE_CORE_MARGIN / $site_width)}]
set margin_y [expr {$row_height * ceil($TILE_CORE_MARGIN / $row_height)}]
set die_width $TILE_DIE_WIDTH
set die_height $TILE_DIE_HEIGHT
set core_width [expr {$site_width * floor(($die_width - 2 * $margin_x) / $site_width + 1e-6)}]
set core_height [expr {$row_height * floor(($die_height - 2 * $margin_y) / $row_height + 1e-6)}]
if {abs($core_width + 2 * $margin_x - $die_width) > 1e-3 || abs($core_height + 2 * $margin_y - $die_height) > 1e-3} {
    error "the tile die of $die_width x $die_height um is off the site and row grid"
}
puts "FLOORPLAN tile die [format %.2f $die_width] x [format %.2f $die_height] um, core [format %.2f $core_width] x [format %.2f $core_height] um"

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

# TRACKS
# Metal1 to Metal5 are put on the cells' grid of 0.48 um across and 0.42 um up, not on the layers' pitches.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK SRAMS
# The four SRAMs stand turned by 90 degrees along the north edge, in two facing pairs against the west and east
# edges: bank 0 faces bank 1 across the west channel and bank 2 faces bank 3 across the east channel. Each
# channel holds the fences of its two banks and a lane for their buses south. The open region between the pairs
# joins the main logic over its full width.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $SRAM_SP} {
        lappend srams [$inst getName]
    }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
    error "expected four bank SRAMs, found [llength $srams]"
}
set sram_master [[ord::get_db] findMaster $SRAM_SP]
set sram_width [expr {[$sram_master getHeight] / double($dbu)}]
set sram_height [expr {[$sram_master getWidth] / double($dbu)}]
if {$core_height < $sram_height + 2 * $MACRO_PLACE_HALO} {
    error "the core is [format %.1f $core_height] um tall, too short for the turned SRAMs of [format %.1f $sram_height] um"
}

# BANK FENCES
# Each bank's logic is fenced against its SRAM's pin edge, over the SRAM's height, since nothing can cross an
# SRAM below Metal5 and the rest of the channel is left to the wires that run north to the SRAMs' far pins. The
# fence is as wide as the bank's cells need at the fence density, scan flops counted.
set bank_area [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^g_bank\\?\[([0-9])\\?\]\.u_bank/} [$inst getName] -> bank] && ![[$inst getMaster] isBlock]} {
        set master [$inst getMaster]
        dict incr bank_cells $bank
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[scan_master [$master getName]] ne ""} {
            set area [expr {$area + $SCAN_FLOP_GROWTH}]
        }
        dict set bank_area $bank [expr {[dict exists $bank_area $bank] ? [dict get $bank_area $bank] + $area : $area}]
    }
}
if {[dict size $bank_area] != 4} {
    error "found cells of [dict size $bank_area] banks, the netlist must keep rwb_bank apart"
}
set fence_width 0.0
dict for {bank area} $bank_area {
    set fence_width [expr {max($fence_width, $site_width * ceil($area / $BANK_FENCE_DENSITY / $sram_height / $site_width))}]
}
set channel [expr {2 * $fence_width + $BANK_CHANNEL_LANE}]

set sram_bottom [expr {$row_height * floor(($core_top - $sram_height - $core_bottom) / $row_height) + $core_bottom}]
set sram_left [list \
    $core_left \
    [expr {$core_left + $sram_width + $channel}] \
    [expr {$core_right - 2 * $sram_width - $channel}] \
    [expr {$core_right - $sram_width}]]
foreach name $srams x $sram_left orientation {R90 R270 R90 R270} {
    set x [expr {$site_width * floor(($x - $core_left) / $site_width) + $core_left}]
    place_macro -macro_name $name -location [list $x $sram_bottom] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x 2.4 -halo_width_y 3.78 -row_min_width 30
puts "FLOORPLAN bank channels [format %.2f $channel] um wide, fences [format %.2f $fence_width] um, SRAMs from y [format %.2f $sram_bottom]"

foreach name $srams bank {0 1 2 3} {
    set box [[$block findInst $name] getBBox]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    if {[[$block findInst $name] getOrient] eq "R90"} {
        set left [expr {[$box xMax] / double($dbu)}]
        set right [expr {$left + $fence_width}]
    } else {
        set right [expr {[$box xMin] / double($dbu)}]
        set left [expr {$right - $fence_width}]
    }
    set region [odb::dbRegion_create $block bank$bank]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region bank$bank]
    foreach inst [$block getInsts] {
        if {[regexp {^g_bank\\?\[([0-9])\\?\]\.u_bank/} [$inst getName] -> owner] && $owner == $bank
            && ![[$inst getMaster] isBlock]} {
            $group addInst $inst
        }
    }
    puts "FLOORPLAN bank $bank fence [format %.2f $fence_width] um wide for [format %.0f [dict get $bank_area $bank]] um2 of [dict get $bank_cells $bank] cells"
}

# Halos keep cells out of the slivers beside the SRAMs, on the three sides without pins.
foreach name $srams {
    set box [[$block findInst $name] getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set right [expr {[$box xMax] / double($dbu)}]
    set bottom [expr {[$box yMin] / double($dbu)}]
    set top [expr {[$box yMax] / double($dbu)}]
    create_blockage -region [list $left [expr {$bottom - $MACRO_PLACE_HALO}] $right $bottom]
    if {[[$block findInst $name] getOrient] eq "R90" && $left > $core_left} {
        create_blockage -region [list [expr {max($left - $MACRO_PLACE_HALO, $core_left)}] $bottom $left $top]
    } elseif {[[$block findInst $name] getOrient] eq "R270" && $right < $core_right} {
        create_blockage -region [list $right $bottom [expr {min($right + $MACRO_PLACE_HALO, $core_right)}] $top]
    }
}

# PINS
# Every port is on the south edge, grouped about its middle in the order of the tile's port table, so that the
# top's registers for each tile sit in a short row below it. The two lanes keep their 33 pins together, valid bit
# first, as the top's lane pins do, so that each lane crosses the band in a straight bus.
set lanes {}
foreach lane {0 1} {
    lappend lanes "hit_valid\[$lane\]"
    for {set bit [expr {32 * $lane}]} {$bit < 32 * $lane + 32} {incr bit} {
        lappend lanes "hit_data\[$bit\]"
    }
}
set port_order [concat {clk_core clk_hit rst_core_n rst_hit_n scan_en test_mode scan_in scan_out tile_id} $lanes {
    bin_crossing bin_restart bin_free_valid bin_free_index bin_free_turn cfg_accept cfg_pileup
    win_claim_valid win_claim_id win_claim_first win_claim_width
    win_size_valid win_size_id win_size_hits win_size_flags win_start_valid win_start_id
    rd_valid rd_id rd_data rd_credit stat_sel stat_data
}]
proc port_bits {block base} {
    if {[string match {*\[*} $base]} {
        return [list $base]
    }
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {$name eq $base} {
            lappend bits [list -1 $name]
        } elseif {[regexp "^$base\\\[(\[0-9\]+)\\\]\$" $name -> index]} {
            lappend bits [list $index $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}
set pins {}
foreach base $port_order {
    set bits [port_bits $block $base]
    if {![llength $bits] || [$block findBTerm [lindex $bits 0]] eq "NULL"} {
        error "port $base not found"
    }
    lappend pins {*}$bits
}
if {[llength $pins] != [llength [$block getBTerms]]} {
    error "[llength [$block getBTerms]] ports, but [llength $pins] in the pin order"
}
set pin_x [expr {$IO_PIN_PITCH * round(($die_width - [llength $pins] * $IO_PIN_PITCH) / 2 / $IO_PIN_PITCH)}]
foreach pin $pins {
    place_pin -pin_name $pin -layer $IO_PLACER_V -location [list $pin_x 0.5] -pin_size {0.2 1.0} -force_to_die_boundary
    set pin_x [expr {$pin_x + $IO_PIN_PITCH}]
}

# SCAN FLOPS
set swapped [swap_scan_flops]
puts "FLOORPLAN $swapped flops swapped for scan flops"

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts "FLOORPLAN utilization [format %.2f [expr {100 * $used / ($core_width * $core_height)}]]%"

save_stage floorplan
