source flow/common.tcl

set stage $::env(STAGE)
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef [macro_lefs] {
    read_lef $lef
}
read_def $build/$stage.def

# The supply straps hide the cells once they are placed, so they are drawn only for the floorplan and the grid.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set supplies [expr {$stage in {floorplan pdn}}]
save_image -resolution [expr {$width / 800.0}] \
    -display_option [list Nets/Signal [expr {$stage in {route final}}]] \
    -display_option [list Nets/Power $supplies] -display_option [list Nets/Ground $supplies] $::env(IMAGE)
