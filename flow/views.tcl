source flow/common.tcl

# One corner a session, since a view written with several corners loaded takes the slow clock-to-output. The
# constraints are read without a driving cell on the ports, which would be counted into every arc.
set corner $::env(CORNER)
set CORNERS [list $corner]
set ::rwb_abstract_views 1
load_stage $::env(VIEW_STAGE)
if {$::env(VIEW_STAGE) ne "place"} {
    set ::clock_tree_built 1
    read_sdc constraints/$level.func.sdc
}
if {$::env(VIEW_STAGE) in {route final eco}} {
    extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
} else {
    estimate_parasitics -placement
}

set views $build/views
file mkdir $views
write_timing_model -corner $corner -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
puts "VIEWS $level $corner from the $::env(VIEW_STAGE) stage"
