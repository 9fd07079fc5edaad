source flow/common.tcl

set stage $::env(STAGE)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef [macro_lefs] {
    read_lef $lef
}
read_def $build/$stage.def
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / 1600.0}] -display_option [list Nets/Signal [expr {$stage in {route final}}]] $::env(IMAGE)
