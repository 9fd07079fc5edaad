source flow/common.tcl
load_stage floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 join TopMetal1 straps in the band, and TopMetal2 straps run over the whole die, band and tiles,
# as the block's supply pins. TopMetal2 runs east to west, so only TopMetal1 in the channels between the tiles
# ties the band's straps to those over the tiles. The TopMetal1 pitch therefore divides the tiles' pitch, and
# each channel gets a VDD and a VSS strap about its middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set tile_pitch [expr {([lindex [[$block findInst u_tile1] getLocation] 0] - [lindex [[$block findInst u_tile0] getLocation] 0]) / double($dbu)}]
set channel_middle [expr {([[[$block findInst u_tile0] getBBox] xMax] + [[[$block findInst u_tile1] getBBox] xMin]) / 2.0 / $dbu}]
set tm1_pitch [expr {0.01 * round(100 * $tile_pitch / round($tile_pitch / $PDN_TM1_PITCH))}]
set tm1_step [expr {$PDN_TM1_WIDTH + $PDN_TM1_CHANNEL_GAP}]
set tm1_offset [expr {0.01 * round(100 * fmod($channel_middle - $tm1_step / 2 - $core_left, $tm1_pitch))}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $tm1_pitch -offset $tm1_offset \
    -spacing $PDN_TM1_CHANNEL_GAP -starts_with POWER
add_pdn_stripe -grid core -layer TopMetal2 -width $PDN_TM2_WIDTH -pitch $PDN_TM2_PITCH -offset [expr {$PDN_TM2_PITCH / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# TILE GRID
# The tiles bring their own grid with supply pins on TopMetal1, which the TopMetal2 straps join from above.
define_pdn_grid -name tile -macro -cells rwb_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {TopMetal1 TopMetal2}

# EVENT-BUFFER SRAM GRID
# The SRAMs' Metal4 supply pins run north to south, which TopMetal1 cannot join. Metal5 straps cross them and
# meet the TopMetal1 straps of the core grid above.
define_pdn_grid -name event_sram -macro -cells $SRAM_2P -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid event_sram -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_EVENT_M5_PITCH -offset 4.0
add_pdn_connect -grid event_sram -layers {Metal4 Metal5}
add_pdn_connect -grid event_sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build/reports/pdn.vias.rpt

foreach net {VDD VSS} {
    catch {check_power_grid -net $net -floorplanning -error_file $build/reports/pdn.$net.rpt}
}

save_stage pdn
