source flow/common.tcl

set job $::env(HANDOFF_JOB)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
file mkdir $out $work

# LAYOUT VIEWS
if {$job eq "layout"} {
    set CORNERS slow
    read_libraries
    read_db $build/final.odb

    write_verilog $out/$level.v
    write_verilog -include_pwr_gnd $out/$level.pg.v
    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    # Pin list
    # Each pin shape with the die edge that it touches. The supply pins lie inside the die and have no edge.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set pins [open $out/$level.pins.tsv w]
    puts $pins [join {pin direction edge layer x_um y_um} \t]
    set count 0
    foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edge -
                if {[$box xMin] <= [$die xMin]} {
                    set edge west
                } elseif {[$box xMax] >= [$die xMax]} {
                    set edge east
                } elseif {[$box yMin] <= [$die yMin]} {
                    set edge south
                } elseif {[$box yMax] >= [$die yMax]} {
                    set edge north
                }
                set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]
                set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
                puts $pins [join [list [$bterm getName] [string tolower [$bterm getIoType]] $edge \
                    [[$box getTechLayer] getName] $x $y] \t]
                incr count
            }
        }
    }
    close $pins

    # Macro placement
    set blocks [open $out/$level.blocks.tsv w]
    puts $blocks [join {instance cell x0_um y0_um x1_um y1_um} \t]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        puts $blocks [join [list [$inst getName] [[$inst getMaster] getName] \
            {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {$value / double($dbu)}]}]] \t]
    }
    close $blocks

    # Parasitics
    # The rules hold one model. It is written once here, and the corners' files are scaled from it.
    extract_parasitics -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules
    write_spef $work/$level.nominal.spef
    puts "VIEWS $level layout: netlists, abstract, $count pin shapes, nominal parasitics"
    exit
}

# TIMING VIEWS
# One corner a session, since a view written with several corners loaded takes the slow clock-to-output.
set corner $job
set mode $::env(HANDOFF_MODE)
set CORNERS [list $corner]
read_libraries
read_db $build/final.odb
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1

if {$::env(HANDOFF_VIEW) eq "sdc"} {
    read_sdc constraints/$level.$mode.sdc
    write_sdc -digits 6 $work/$level.$mode.$corner.sdc

    # The units go first, so that a timer whose libraries count in other units stops at once.
    set written [open $work/$level.$mode.$corner.sdc]
    set text [read $written]
    close $written
    set sdc [open $out/$level.$mode.$corner.sdc w]
    puts $sdc "set_units -time ns -capacitance pF"
    puts -nonewline $sdc $text
    close $sdc
    puts "VIEWS $level $mode $corner: constraints on [file tail $::env(HANDOFF_SPEF)]"
    exit
}

# The model is timed from the written constraints without the driving cell on the clock ports, which would be
# counted into every arc of the model.
set sdc [open $out/$level.func.$corner.sdc]
set lines [split [read $sdc] \n]
close $sdc
set clock_ports {}
foreach line $lines {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
        lappend clock_ports $port
    }
}
set kept {}
set dropped 0
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{([^\}]+)\}\]$} $line -> port] && $port in $clock_ports} {
        incr dropped
        continue
    }
    lappend kept $line
}
if {$dropped != [llength $clock_ports]} {
    puts "FAIL $dropped driving cells found for the clock ports $clock_ports"
    exit 1
}
set sdc [open $work/$level.views.$corner.sdc w]
puts $sdc [join $kept \n]
close $sdc
read_sdc $work/$level.views.$corner.sdc
write_timing_model -corner $corner -library_name ${level}_$corner $out/${level}_$corner.lib
puts "VIEWS $level $corner: timing model on [file tail $::env(HANDOFF_SPEF)], no driving cell on [join $clock_ports {, }]"
