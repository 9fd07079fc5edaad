source flow/common.tcl
load_stage cts
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
foreach {layer adjustment} $LAYER_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $adjustment
}

# BLOCK ANTENNAS
# The tile's abstract carries no antenna figures, so the checks cannot see the metal on either side of its edge. A
# diode stands beside each of its input pins and beside each gate that one of its outputs drives.
proc place_diode {name net x y} {
    global DIODE_CELL
    set block [ord::get_db_block]
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $DIODE_CELL] $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
set diodes 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "rwb_tile"} {
        continue
    }
    set bottom [[$inst getBBox] yMin]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {[$iterm isInputSignal]} {
            place_diode block_diode_$diodes $net $x [expr {$bottom - 10000}]
            incr diodes
            continue
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                place_diode block_diode_$diodes $net [[[$load getInst] getBBox] xMin] [[[$load getInst] getBBox] yMin]
                incr diodes
            }
        }
    }
}
if {$diodes} {
    global_connect
    detailed_placement
    puts "ROUTE $diodes diodes beside the tiles' pins and the gates they drive"
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/route.congestion.rpt

# TIMING REPAIR
# Scan enable is left free as in the clock tree stage, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN
repair_timing -hold -hold_margin $HOLD_SLACK_MARGIN
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement
global_route -congestion_report_file $build/reports/route.congestion.rpt

# ANTENNAS AND FILL
# Diodes go in on the global routes, and the rows are filled before detailed routing so that the fill is routed
# around like any other cell.
repair_antennas $DIODE_CELL
check_placement
filler_placement $FILL_CELLS
if {[remove_decaps]} {
    filler_placement $FILL_CELLS
}

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route.drc.rpt
for {set round 0} {$round < $ANTENNA_ROUNDS} {incr round} {
    set violations [check_antennas -report_file $build/reports/route.antenna.rpt]
    puts "ROUTE antenna round $round: $violations nets with violations"
    if {$violations == 0} {
        break
    }
    remove_fillers
    repair_antennas $DIODE_CELL
    detailed_placement
    filler_placement $FILL_CELLS
    if {[remove_decaps]} {
        filler_placement $FILL_CELLS
    }
    detailed_route -output_drc $build/reports/route.drc.rpt
}

if {[remove_decaps]} {
    filler_placement $FILL_CELLS
}
estimate_parasitics -global_routing
report_stage route
save_stage route
