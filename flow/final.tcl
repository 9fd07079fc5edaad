source flow/common.tcl
load_stage eco
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# CHECKS
global_connect
check_placement
set violations [check_antennas -report_file $build/reports/final.antenna.rpt]
puts "FINAL $violations nets with antenna violations"

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
report_stage final
