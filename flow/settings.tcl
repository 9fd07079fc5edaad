# LIBRARIES
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2
set KIT $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
# The platform's technology LEF names the via rules that the sign-off reads the layout with.
set TECH_LEF $PLATFORM_DIR/lef/sg13g2_tech.lef
set SC_LEF $PLATFORM_DIR/lef/sg13g2_stdcell.lef
set LIB_FILES(slow) $PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set LIB_FILES(fast) $PLATFORM_DIR/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set LIB_FILES(typ) $PLATFORM_DIR/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set SRAM_SP RM_IHPSG13_1P_256x64_c2_bm_bist
set SRAM_2P RM_IHPSG13_2P_512x32_c2_bm_bist
set CORNER_SUFFIX(slow) slow_1p08V_125C
set CORNER_SUFFIX(fast) fast_1p32V_m55C
set CORNER_SUFFIX(typ) typ_1p20V_25C
set CORNERS {slow fast}
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl* sg13g2_sdfbbp_1}

# FLOORPLAN
set PLACE_SITE CoreSite
set CORE_UTILIZATION 62
set TILE_CORE_MARGIN 10.0
set TILE_CHANNEL 20.0
set TOP_CORE_MARGIN 30.0
set MACRO_PLACE_HALO 10.0
set BANK_FENCE_DENSITY 0.45
set BANK_CHANNEL_LANE 40.0
set IO_PLACER_H Metal3
set IO_PLACER_V Metal4
set IO_PIN_PITCH 0.96
# Flops grow from 49.0 to 63.5 um2 when they become scan flops, after the bank fences have been sized.
set SCAN_FLOP_GROWTH 14.52

# OUTLINE
# The die sizes are frozen for integration. They were derived once from the synthesized area at 62%, and a later
# synthesis changes the utilization, not the outline.
set TILE_DIE_WIDTH 1112.64
set TILE_DIE_HEIGHT 1848.42
set TOP_DIE_WIDTH 4570.08
set TOP_DIE_HEIGHT 2286.90

# POWER GRID
set PDN_RAIL_WIDTH 0.44
set PDN_M5_WIDTH 1.6
set PDN_M5_PITCH 105.84
set PDN_TM1_WIDTH 2.2
set PDN_TM1_PITCH 36.0
set PDN_TM1_CHANNEL_GAP 6.0
set PDN_TM2_WIDTH 4.0
set PDN_TM2_PITCH 50.0
set PDN_EVENT_M5_PITCH 20.0

# PLACEMENT
set PLACE_DENSITY 0.62
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 1
set CELL_PAD_IN_SITES 1

# CLOCK TREE
set CTS_CLUSTER_SIZE 8
set CTS_CLUSTER_DIAMETER 60
set CTS_BUF_LIST {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CTS_MAX_SKEW 0.15
set HOLD_SLACK_MARGIN 0.1
set SETUP_SLACK_MARGIN 0.0

# ROUTING
set MIN_ROUTING_LAYER Metal2
set MAX_ROUTING_LAYER Metal5
set LAYER_ADJUSTMENT {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set DIODE_CELL sg13g2_antennanp
# Decap cells break the kit's rule M1.b, so the rows are filled with plain fill cells alone.
set FILL_CELLS {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ANTENNA_ROUNDS 3
