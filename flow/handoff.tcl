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

    # Reference pins
    # Each port delay counts from one register's clock pin, where the budget counts from the mean arrival of its
    # clock. How far the two lie apart is written for the integration notes, on these parasitics and, where
    # HANDOFF_SIGNOFF_SPEF names sign-off's extraction of the corner, on that one too. The pin's arrival is taken
    # midway between its early and late arrival, which undoes the symmetric derates, as the mean does.
    set reference_start [clock seconds]
    array set reference {}
    array set referenced {}
    foreach line [split $text \n] {
        if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]} \
            $line -> direction clock pin port]} {
            lappend reference($clock) $pin
            lappend referenced($clock) $port
        }
    }
    proc offset {clock name} {
        set pin [get_pins -quiet $name]
        set early [expr {[llength $pin] == 1 ? [get_property $pin arrival_min_rise] : ""}]
        set late [expr {[llength $pin] == 1 ? [get_property $pin arrival_max_rise] : ""}]
        if {$early eq "" || $late eq "" || $late > 1e20} {
            puts "FAIL reference pin $name of $clock has no clock arrival"
            exit 1
        }
        return [list [expr {($early + $late) / 2.0}] [mean_clock_arrival $clock]]
    }

    set clocks [lsort [array names reference]]
    foreach clock $clocks {
        set pins [lsort -unique $reference($clock)]
        if {[llength $pins] != 1} {
            puts "FAIL the port delays of $clock name [llength $pins] reference pins: $pins"
            exit 1
        }
        set reference($clock) [lindex $pins 0]
        set handoff($clock) [offset $clock $reference($clock)]
        set signoff($clock) {- -}
    }
    set signoff_spef [expr {[info exists ::env(HANDOFF_SIGNOFF_SPEF)] ? $::env(HANDOFF_SIGNOFF_SPEF) : ""}]
    if {$signoff_spef ne "" && [file exists $signoff_spef]} {
        read_spef $signoff_spef
        foreach clock $clocks {
            set signoff($clock) [offset $clock $reference($clock)]
        }
    }

    set offsets [open $work/$level.$mode.$corner.reference.tsv w]
    foreach clock $clocks {
        set ports [lsort -unique $referenced($clock)]
        set groups [join [lsort -unique [lmap port $ports {regsub {_.*} $port {_*}}]] {, }]
        set figures [lmap value [concat $handoff($clock) $signoff($clock)] \
            {expr {$value eq "-" ? "-" : [format %.5f $value]}}]
        puts $offsets [join [list $level $mode $corner $clock $reference($clock) {*}$figures [llength $ports] \
            $groups] \t]
        puts "REFERENCE $level $mode $corner $clock: $reference($clock), arrival and mean [join $figures { }] ns,\
            [llength $ports] ports ($groups)"
    }
    close $offsets
    puts "VIEWS $level $mode $corner: constraints on [file tail $::env(HANDOFF_SPEF)],\
        reference pins in [expr {[clock seconds] - $reference_start}] s"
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
