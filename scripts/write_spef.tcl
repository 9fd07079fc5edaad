source flow/settings.tcl

set level $::env(LEVEL)
set database $::env(DATABASE)

# DESIGN
read_lef $TECH_LEF
read_lef $SC_LEF
if {$level eq "rwb_tile"} {
    read_lef $KIT/sg13g2_sram/lef/$SRAM_SP.lef
    set libs [list $KIT/sg13g2_sram/lib/${SRAM_SP}_$CORNER_SUFFIX(slow).lib]
} else {
    read_lef $KIT/sg13g2_sram/lef/$SRAM_2P.lef
    read_lef $::env(TILE_LEF)
    set libs [list $KIT/sg13g2_sram/lib/${SRAM_2P}_$CORNER_SUFFIX(slow).lib \
        [file dirname $::env(TILE_LEF)]/rwb_tile_slow.lib]
}
read_liberty $LIB_FILES(slow)
foreach lib $libs {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# PARASITICS
# A routed database is extracted with the platform's rules. Before routing, wires are estimated from the placement
# with the platform's layer resistance and capacitance, with the clocks propagated, since the estimate leaves out the
# nets of an ideal clock. Both corners take the same file.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
    write_spef $::env(SPEF)
    set source extracted
} else {
    source $PLATFORM_DIR/setRC.tcl
    estimate_parasitics -placement -spef_file $::env(SPEF)
    set source "placement estimate"
}
if {![file exists $::env(SPEF)] || [file size $::env(SPEF)] == 0} {
    puts "FAIL no parasitics written to $::env(SPEF)"
    exit 1
}
puts "SPEF $level [file tail $database], $source: $::env(SPEF), [file size $::env(SPEF)] bytes"
