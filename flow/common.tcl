set level $::env(LEVEL)
set build build/$level
source flow/settings.tcl

proc macro_lefs {} {
    global level KIT SRAM_SP SRAM_2P
    if {$level eq "rwb_tile"} {
        return [list $KIT/sg13g2_sram/lef/$SRAM_SP.lef]
    }
    return [list $KIT/sg13g2_sram/lef/$SRAM_2P.lef build/rwb_tile/views/rwb_tile.lef]
}

proc macro_libs {corner} {
    global level KIT SRAM_SP SRAM_2P CORNER_SUFFIX
    if {$level eq "rwb_tile"} {
        return [list $KIT/sg13g2_sram/lib/${SRAM_SP}_$CORNER_SUFFIX($corner).lib]
    }
    return [list $KIT/sg13g2_sram/lib/${SRAM_2P}_$CORNER_SUFFIX($corner).lib build/rwb_tile/views/rwb_tile_$corner.lib]
}

proc read_libraries {} {
    global TECH_LEF SC_LEF LIB_FILES CORNERS
    read_lef $TECH_LEF
    read_lef $SC_LEF
    foreach lef [macro_lefs] {
        read_lef $lef
    }
    define_corners {*}$CORNERS
    foreach corner $CORNERS {
        read_liberty -corner $corner $LIB_FILES($corner)
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    global level PLATFORM_DIR DONT_USE_CELLS
    read_sdc constraints/$level.func.sdc
    source $PLATFORM_DIR/setRC.tcl
    set_dont_use $DONT_USE_CELLS
}

proc load_stage {stage} {
    global build
    read_libraries
    read_db $build/$stage.odb
    read_constraints
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
    write_verilog $build/$stage.v
}

# The antenna repair fills the gaps beside the diodes it places with cells of its own choice, decap cells among them,
# which the kit's rule M1.b does not allow and the equivalence check counts as logic. They are removed, and the
# caller fills their gaps again with FILL_CELLS.
proc remove_decaps {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "FILL $removed decap cells removed"
    return $removed
}

# Worst and total slack by capturing clock, setup and hold.
proc clock_summary {} {
    set lines [list [format "%-10s %10s %10s %8s %10s %10s" clock setup_wns setup_tns failing hold_wns hold_tns]]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set row [list $name]
        foreach side {max min} {
            set worst ""
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                set capture [get_property $end endpoint_clock]
                if {$capture eq "" || [get_name $capture] ne $name} {
                    continue
                }
                set slack [get_property $end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            if {$worst eq ""} {
                set worst -
            } else {
                set worst [format %.3f $worst]
            }
            lappend row $worst [format %.3f $total]
            if {$side eq "max"} {
                lappend row $failing
            }
        }
        lappend lines [format "%-10s %10s %10s %8s %10s %10s" {*}$row]
    }
    return [join $lines \n]
}

proc report_stage {stage} {
    global build
    set reports $build/reports
    file mkdir $reports
    set summary [open $reports/$stage.clocks.rpt w]
    puts $summary [clock_summary]
    close $summary
    report_design_area > $reports/$stage.area.rpt
    report_worst_slack -max > $reports/$stage.slack.rpt
    report_tns >> $reports/$stage.slack.rpt
    foreach clock [all_clocks] {
        set name [get_name $clock]
        report_checks -path_delay max -group_path_count 5 -to [all_registers -clock $name -data_pins] \
            > $reports/$stage.$name.max.rpt
    }
    report_checks -path_delay max -group_path_count 20 -format end > $reports/$stage.ends.rpt
    report_checks -path_delay max -group_path_count 10 > $reports/$stage.max.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.drv.rpt
    report_checks -path_delay min -group_path_count 20 -format end > $reports/$stage.min.rpt
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set table [open $reports/$stage.latency.rpt w]
        puts $table [clock_latency_table]
        close $table
    }
}

# Clock arrival at every register and macro clock pin, by clock and region, late at the slow corner and early at
# the fast one. A region is the pin's top instance, or the tile or bank it lies in.
proc clock_latency_table {} {
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set pins [get_pins -quiet [all_registers -clock $name -clock_pins]]
        foreach inst [get_cells -quiet -filter "is_macro == 1" *] {
            foreach pin [get_pins -quiet -of_objects $inst -filter "is_clock == 1"] {
                if {[lsearch -exact [get_name [get_property $pin clocks]] $name] >= 0} {
                    lappend pins $pin
                }
            }
        }
        array unset late
        array unset early
        foreach pin $pins {
            set path [get_full_name $pin]
            set region top
            if {![regexp {^(g_bank\[[0-9]\]|g_lane\[[0-9]\]|u_tile[0-9])} $path -> region]} {
                regexp {^([^./]+)\.[^/]*/} $path -> region
            }
            set max [get_property $pin arrival_max_rise]
            set min [get_property $pin arrival_min_rise]
            if {$max eq "" || $min eq ""} {
                continue
            }
            lappend late($region) $max
            lappend early($region) $min
        }
        set all_late {}
        set all_early {}
        foreach region [lsort [array names late]] {
            set sorted_late [lsort -real $late($region)]
            set sorted_early [lsort -real $early($region)]
            lappend all_late {*}$late($region)
            lappend all_early {*}$early($region)
            lappend rows [format "%-9s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $name $region [llength $sorted_late] \
                [lindex $sorted_late 0] [lindex $sorted_late end] [lindex $sorted_early 0] [lindex $sorted_early end]]
        }
        if {[llength $all_late]} {
            set all_late [lsort -real $all_late]
            set all_early [lsort -real $all_early]
            lappend rows [format "%-9s %-24s %6d %8.3f %8.3f %8.3f %8.3f" $name ALL [llength $all_late] \
                [lindex $all_late 0] [lindex $all_late end] [lindex $all_early 0] [lindex $all_early end]]
        }
    }
    set header [format "%-9s %-24s %6s %8s %8s %8s %8s" clock region pins slow_min slow_max fast_min fast_max]
    return [join [concat [list $header] $rows] \n]
}
