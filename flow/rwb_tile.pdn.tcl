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
# Rails on Metal1 join TopMetal1 straps by stacked vias. Metal5 straps tie the TopMetal1 straps together across the
# SRAMs, and the TopMetal1 straps are the tile's supply pins, which the top joins from TopMetal2.
# Each Metal5 strap lies right over a rail of the same net, since the stacked vias from a rail to TopMetal1 cannot
# pass a strap of the other net. The first row has VSS at its foot.
set row_height 3.78
set first_row [lindex [[ord::get_db_block] getRows] 0]
if {[$first_row getOrient] ne "R0"} {
    error "the first row is [$first_row getOrient], so the Metal5 straps would lie over rails of the other net"
}
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $PDN_RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer Metal5 -width $PDN_M5_WIDTH -pitch $PDN_M5_PITCH -starts_with GROUND \
    -offset [expr {2 * $row_height - $PDN_M5_WIDTH / 2}] -spacing [expr {7 * $row_height - $PDN_M5_WIDTH}]
add_pdn_stripe -grid core -layer TopMetal1 -width $PDN_TM1_WIDTH -pitch $PDN_TM1_PITCH -offset [expr {$PDN_TM1_PITCH / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
# A Metal5 strap runs along its rail, so a full via array there would be a wall of Metal2 to Metal4 across the
# tile that no vertical wire can cross. A few cuts in one place tie each strap to its rail.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# BANK SRAM GRID
# Turned by 90 degrees, the SRAMs' Metal4 supply pins run east to west under the core grid's TopMetal1 straps,
# which join them by stacked vias. The straps' pitch is less than the 36.6 um over which a 2.2 um strap fits on
# the VDD! pins, so every SRAM gets straps on VDD!, VDDARRAY! and VSS! wherever it stands.
define_pdn_grid -name bank_sram -macro -cells $SRAM_SP -voltage_domains CORE -halo 2.0
add_pdn_connect -grid bank_sram -layers {Metal4 TopMetal1}

pdngen -failed_via_report $build/reports/pdn.vias.rpt

foreach net {VDD VSS} {
    catch {check_power_grid -net $net -floorplanning -error_file $build/reports/pdn.$net.rpt}
}

save_stage pdn
