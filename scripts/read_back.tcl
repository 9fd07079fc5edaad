source flow/settings.tcl

set level $::env(LEVEL)
set job $::env(JOB)
set root $::env(HANDOFF)
set views $root/$level
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc finish {what} {
    global failures level job
    if {$failures} {
        puts "FAIL $level $job: $failures faults in $what"
        exit 1
    }
    puts "PASS $level $job: $what"
    exit 0
}

proc need {files} {
    foreach file $files {
        if {![file exists $file] || [file size $file] == 0} {
            fail "missing or empty view $file"
        }
    }
    if {$::failures} {
        finish "files"
    }
}

# A command whose output holds a warning or an error has not read its whole input. The capture runs its body in
# a scope of its own and keeps an error to itself, so the command and its status pass through globals.
proc read_clean {args} {
    set ::read_command $args
    with_output_to_variable text {set ::read_status [catch {uplevel #0 $::read_command} ::read_message]}
    puts -nonewline $text
    if {$::read_status} {
        fail "[lindex $args 0] [file tail [lindex $args end]]: $::read_message"
        return
    }
    foreach line [split $text \n] {
        if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
            fail "[lindex $args 0] [file tail [lindex $args end]]: $line"
        }
    }
}

proc read_cells {corner} {
    global level root TECH_LEF SC_LEF LIB_FILES KIT SRAM_SP SRAM_2P CORNER_SUFFIX
    read_clean read_lef $TECH_LEF
    read_clean read_lef $SC_LEF
    read_clean read_liberty $LIB_FILES($corner)
    if {$level eq "rwb_tile"} {
        read_clean read_lef $KIT/sg13g2_sram/lef/$SRAM_SP.lef
        read_clean read_liberty $KIT/sg13g2_sram/lib/${SRAM_SP}_$CORNER_SUFFIX($corner).lib
    } else {
        read_clean read_lef $KIT/sg13g2_sram/lef/$SRAM_2P.lef
        read_clean read_liberty $KIT/sg13g2_sram/lib/${SRAM_2P}_$CORNER_SUFFIX($corner).lib
        read_clean read_lef $root/rwb_tile/rwb_tile.lef
        read_clean read_liberty $root/rwb_tile/rwb_tile_$corner.lib
    }
}

# TIMING
# The netlist with the parasitics and constraints of one corner and mode. The typical corner is read with the
# slow parasitics.
if {$job ne "pins"} {
    lassign [split $job .] mode corner
    set spef_corner [expr {$corner eq "fast" ? "fast" : "slow"}]
    set spef $views/$level.$spef_corner.spef
    set sdc $views/$level.$mode.$corner.sdc
    set files [list $views/$level.v $spef $sdc]
    if {$level ne "rwb_tile"} {
        lappend files $root/rwb_tile/rwb_tile.lef $root/rwb_tile/rwb_tile_$corner.lib
    }
    need $files

    read_cells $corner
    read_clean read_verilog $views/$level.v
    read_clean link_design $level
    read_clean read_spef $spef
    read_clean read_sdc $sdc

    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    puts $annotation
    # A driver whose net has no load has no wire, so the extraction leaves it out. Every other driver listed fails.
    set counts 0
    set unloaded 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found ([0-9]+) (partially )?unannotated drivers} $line -> count]} {
            incr counts
        } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
            set pin [get_pins -quiet $name]
            set loads {}
            if {[llength $pin] && [catch {
                set net [get_nets -quiet -of_objects $pin]
                set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
            }]} {
                set pin {}
            }
            if {[llength $pin] && [llength $net] && ![llength $loads]} {
                incr unloaded
            } else {
                fail "$level $mode $corner: driver $name has no parasitics"
            }
        }
    }
    if {$counts != 2} {
        fail "$level $mode $corner: the annotation report gives $counts of its 2 counts"
    }
    puts "CHECK $level $mode $corner: $unloaded drivers without a load and without parasitics"

    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "TIMING %s %s %s: setup %.3f ns, hold %.3f ns, parasitics %s" $level $mode $corner \
        [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [file tail $spef]]
    finish "netlist, parasitics and constraints read without a warning, every driver annotated"
}

# PINS
# The netlist's ports, the abstract's pins, each Liberty cell's pins and the pin list must name the same pins.
set libraries [lmap corner {slow typ fast} {set _ $views/${level}_$corner.lib}]
need [list $views/$level.v $views/$level.pg.v $views/$level.lef $views/$level.pins.tsv {*}$libraries]
read_cells slow
read_clean read_verilog $views/$level.v
read_clean link_design $level

proc compare {what reference other} {
    set missing [lmap pin [dict keys $reference] {if {[dict exists $other $pin]} continue; set pin}]
    set extra [lmap pin [dict keys $other] {if {[dict exists $reference $pin]} continue; set pin}]
    if {[llength $missing]} {
        fail "$what lacks [llength $missing] pins: [lrange [lsort -dictionary $missing] 0 9]"
    }
    if {[llength $extra]} {
        fail "$what has [llength $extra] pins that the netlist lacks: [lrange [lsort -dictionary $extra] 0 9]"
    }
    dict for {pin direction} $reference {
        if {[dict exists $other $pin] && [dict get $other $pin] ne $direction} {
            fail "$what gives $pin as [dict get $other $pin], the netlist as $direction"
        }
    }
    puts "CHECK $what: [dict size $other] pins"
}

set netlist {}
foreach bterm [[ord::get_db_block] getBTerms] {
    dict set netlist [$bterm getName] [string tolower [$bterm getIoType]]
}

# Supply ports of the netlist with supply pins, from its declarations ahead of the first wire or cell.
set stream [open $views/$level.pg.v]
set supplies {}
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*inout\s+([A-Za-z_0-9]+)\s*;} $line -> name]} {
        dict set supplies $name inout
    } elseif {[regexp {^\s*(wire|sg13g2_|RM_|rwb_)} $line]} {
        break
    }
}
close $stream
if {![dict size $supplies]} {
    fail "$level.pg.v: no supply port declared"
}

# Abstract
read_clean read_lef -library $views/$level.lef
set master [[ord::get_db] findMaster $level]
set abstract {}
set abstract_supplies {}
foreach mterm [$master getMTerms] {
    set direction [string tolower [$mterm getIoType]]
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set abstract_supplies [$mterm getName] $direction
    } else {
        dict set abstract [$mterm getName] $direction
    }
}
compare "$level.lef" $netlist $abstract
compare "$level.lef supply pins" $supplies $abstract_supplies

# Liberty, at every corner
foreach library $libraries {
    read_clean read_liberty $library
    set corner [regsub {.*_([a-z]+)\.lib$} $library {\1}]
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
        fail "[file tail $library] has no cell $level"
        continue
    }
    set liberty {}
    foreach pin [get_lib_pins -of_objects $cell] {
        dict set liberty [get_name $pin] [get_property $pin direction]
    }

    # A bus is listed beside its bits
    foreach pin [dict keys $liberty] {
        if {[string first {[} $pin] < 0 && [llength [dict filter $liberty key "$pin\\\[*"]]} {
            dict unset liberty $pin
        }
    }
    compare [file tail $library] $netlist $liberty
}

# Pin list
set stream [open $views/$level.pins.tsv]
gets $stream
set listed {}
set listed_supplies {}
set shapes {}
while {[gets $stream line] >= 0} {
    lassign [split $line \t] pin direction edge layer x y
    if {[dict exists $abstract_supplies $pin]} {
        dict set listed_supplies $pin $direction
        continue
    }
    dict set listed $pin $direction
    dict lappend shapes $pin [list $edge $layer $x $y]
}
close $stream
compare "$level.pins.tsv" $netlist $listed
compare "$level.pins.tsv supply pins" $supplies $listed_supplies

# Each signal pin of the abstract has the shapes of the pin list, on the same layer and within 0.001 um, so the
# checks of position below hold for the abstract too.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set placed 0
foreach mterm [$master getMTerms] {
    set pin [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND} || ![dict exists $shapes $pin]} {
        continue
    }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set listed_shapes [dict get $shapes $pin]
    if {[llength $boxes] != [llength $listed_shapes]} {
        fail "$level.lef gives $pin [llength $boxes] shapes, the pin list [llength $listed_shapes]"
        continue
    }
    foreach box $boxes shape $listed_shapes {
        lassign $shape edge layer x y
        set box_layer [[$box getTechLayer] getName]
        set box_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set box_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
        if {$box_layer ne $layer || abs($box_x - $x) > 0.001 || abs($box_y - $y) > 0.001} {
            fail "$level.lef puts $pin on $box_layer at ([format %.3f $box_x], [format %.3f $box_y]) um, the pin list on $layer at ($x, $y) um"
        } else {
            incr placed
        }
    }
}
puts "CHECK $level.lef: $placed pin shapes where the pin list puts them"

# PIN ORDER
# Every signal pin is one shape on an edge. The top's order is read from the tables of the integration notes,
# section Pins and their order, with the bits of each bus counted upwards from west to east or from south to north.
set edges {}
dict for {pin list} $shapes {
    if {[llength $list] != 1} {
        fail "pin $pin has [llength $list] shapes"
        continue
    }
    lassign [lindex $list 0] edge layer x y
    if {$edge ni {north south east west}} {
        fail "pin $pin lies on no edge"
        continue
    }
    dict lappend edges $edge [list $pin $x $y]
}

# One table for each edge with pins, after a line such as "South edge, west to east:". Each row names a group and
# its pins, written as ``pin`` or as a range ``bus[first]`` to ``bus[last]``, and a row may go on in the next line
# with its first column blank. A line of the tables that does not read that way fails.
proc read_order {path} {
    set tables {}
    if {[catch {open $path} stream]} {
        fail "pin order: $stream"
        return {}
    }
    set lines [split [read $stream] \n]
    close $stream
    set section [lsearch -exact $lines "Pins and their order"]
    if {$section < 0} {
        fail "pin order: [file tail $path] has no section Pins and their order"
        return {}
    }
    set edge {}
    foreach line [lrange $lines [expr {$section + 2}] end] {
        if {[regexp {^=+$} $line]} {
            break
        }
        if {[regexp {^(South|North) edge, west to east:$|^(West|East) edge, south to north:$} $line -> first second]} {
            set edge [string tolower "$first$second"]
            set borders 0
            set rows {}
            continue
        }
        if {$edge eq ""} {
            continue
        }
        if {[regexp {^(=+) +=+$} $line -> first_column]} {
            incr borders
            set column [expr {[string length $first_column] + 1}]
            if {$borders == 3} {
                dict set tables $edge $rows
                set edge {}
            }
            continue
        }
        if {$borders != 2} {
            if {$borders == 0 && [string trim $line] ne ""} {
                fail "pin order: the $edge edge has no table after its heading ($line)"
                set edge {}
            }
            continue
        }
        if {[string trim $line] eq ""} {
            continue
        }
        set group [string trim [string range $line 0 [expr {$column - 1}]]]
        set text [string range $line $column end]
        if {$group ne ""} {
            lappend rows [list $group $text]
        } elseif {[llength $rows]} {
            lset rows end 1 "[lindex $rows end 1] $text"
        } else {
            fail "pin order: line not understood in the $edge edge table: $line"
        }
    }
    if {$edge ne ""} {
        fail "pin order: the $edge edge table has no end"
    }

    set order {}
    dict for {edge rows} $tables {
        set groups {}
        foreach row $rows {
            lassign $row group text
            set pins {}
            foreach item [split $text ,] {
                set item [string trim $item]
                if {[regexp {^``([A-Za-z_0-9]+(?:\[[0-9]+\])?)``$} $item -> pin]} {
                    lappend pins $pin
                } elseif {[regexp {^``([A-Za-z_0-9]+)\[([0-9]+)\]`` to ``([A-Za-z_0-9]+)\[([0-9]+)\]``$} $item -> \
                        bus first last_bus last] && $bus eq $last_bus && $first <= $last} {
                    for {set bit $first} {$bit <= $last} {incr bit} {
                        lappend pins "$bus\[$bit\]"
                    }
                } else {
                    fail "pin order: cannot read \"$item\" in row $group of the $edge edge table"
                }
            }
            lappend groups [list $group $pins]
        }
        dict set order $edge $groups
    }
    return $order
}

proc order {edge axis expected} {
    global edges
    set placed {}
    if {[dict exists $edges $edge]} {
        set placed [lmap entry [lsort -real -index $axis [dict get $edges $edge]] {lindex $entry 0}]
    }
    if {$placed ne $expected} {
        for {set index 0} {$index < max([llength $placed], [llength $expected])} {incr index} {
            if {[lindex $placed $index] ne [lindex $expected $index]} {
                break
            }
        }
        set found [expr {$index < [llength $placed] ? [lindex $placed $index] : "past the last pin"}]
        set given [expr {$index < [llength $expected] ? [lindex $expected $index] : "no more pins"}]
        fail "$edge edge: pin [expr {$index + 1}] is $found, the pin order gives $given"
        return
    }
    puts "CHECK $edge edge: [llength $placed] pins in order"
}

if {$level eq "linnet_rwb"} {
    set notes $::env(NOTES)
    set groups [read_order $notes]
    foreach edge {south west} {
        if {![dict exists $groups $edge]} {
            fail "pin order: [file tail $notes] gives no table for the $edge edge"
        }
    }
    set lanes {}
    foreach edge {south west north east} axis {1 2 1 2} {
        set expected {}
        if {[dict exists $groups $edge]} {
            foreach group [dict get $groups $edge] {
                lassign $group name pins
                lappend expected {*}$pins
                if {[regexp {^lane ([0-9]+)$} $name -> lane]} {
                    dict set lanes $lane $pins
                }
            }
            puts "CHECK pin order of the $edge edge: [llength $expected] pins in [llength [dict get $groups $edge]] groups of [file tail $notes]"
        }
        order $edge $axis $expected
    }

    # Lanes 2T and 2T+1 under tile T
    set stream [open $views/$level.blocks.tsv]
    gets $stream
    set tiles {}
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] instance cell x0 y0 x1 y1
        if {$cell eq "rwb_tile"} {
            dict set tiles $instance [list $x0 $x1]
        }
    }
    close $stream
    set position {}
    foreach entry [dict get $edges south] {
        dict set position [lindex $entry 0] [lindex $entry 1]
    }
    for {set lane 0} {$lane < 8} {incr lane} {
        set tile u_tile[expr {$lane / 2}]
        if {![dict exists $lanes $lane]} {
            fail "pin order: no row for lane $lane"
            continue
        }
        if {![dict exists $tiles $tile]} {
            fail "no tile $tile in $level.blocks.tsv"
            continue
        }
        lassign [dict get $tiles $tile] x0 x1
        foreach pin [dict get $lanes $lane] {
            if {[dict exists $position $pin] && ([dict get $position $pin] < $x0 || [dict get $position $pin] > $x1)} {
                fail "lane $lane pin $pin at x [dict get $position $pin] um is not under $tile ($x0 to $x1 um)"
                break
            }
        }
    }

    # clk_core at the middle of the south edge, within 2 um
    set middle [expr {[$master getWidth] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {[dict exists $position clk_core] && abs([dict get $position clk_core] - $middle) > 2.0} {
        fail "clk_core at x [dict get $position clk_core] um, the middle of the edge is at $middle um"
    }
}
finish "pins of the netlist, abstract, Liberty at three corners and pin list agree, and lie in order"
