source flow/common.tcl

set stage $::env(STAGE)
set outline [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE)}]
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef [macro_lefs] {
    read_lef $lef
}
read_def $build/$stage.def

# The supply straps hide the cells once they are placed, so they are drawn only for the floorplan and the grid.
# OUTLINE=1 leaves the signal wires out too, so that the macros and the band's cells stand apart.
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set supplies [expr {$stage in {floorplan pdn}}]
set signals [expr {$stage in {route final} && !$outline}]
save_image -resolution [expr {$width / 800.0}] \
    -display_option [list Nets/Signal $signals] \
    -display_option [list Nets/Power $supplies] -display_option [list Nets/Ground $supplies] $::env(IMAGE)
