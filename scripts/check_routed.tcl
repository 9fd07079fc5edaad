source flow/common.tcl
set database $::env(DATABASE)
set reports $::env(OUT)
file mkdir $reports
set failures 0

proc verdict {check ok text} {
    global failures
    if {$ok} {
        puts "PASS $check: $text"
    } else {
        puts "FAIL $check: $text"
        incr failures
    }
}

proc lines_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return [lsearch -all -inline -not [split $text \n] {}]
}

# DESIGN
read_libraries
read_db $database
set block [ord::get_db_block]

# CONSTRAINTS READ
# An object query that matches nothing, or a command left with an empty list, is only a warning to the reader, so
# the warnings given while the constraints are read are searched for them.
set ::clock_tree_built 1
utl::teeStringBegin
read_constraints
set warnings [lsearch -all -inline -regexp [split [utl::teeStringEnd] \n] {WARNING.*(not found|nothing)}]
set text "[llength $warnings] warnings of an object not found or a list left empty in constraints/$level.func.sdc"
if {[llength $warnings]} {
    append text " ([join [lrange $warnings 0 2] {; }])"
}
verdict constraints [expr {[llength $warnings] == 0}] $text

# PLACEMENT
# check_placement stops the script on a fault, so it runs caught and its report is kept.
set placement_failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
verdict placement [expr {!$placement_failed}] \
    [expr {$placement_failed ? "illegal placement ($message), faults in $reports/placement.rpt" : "every cell is placed legally"}]

# MACROS
# Inside the die, placed or fixed, on the manufacturing grid, in an orientation that the LEF allows, and clear of
# every other macro.
set grid [[ord::get_db_tech] getManufacturingGrid]
set die [$block getDieArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name lies outside the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at ($x, $y) is off the manufacturing grid of $grid"
    }
    set allowed {R0}
    if {[$master getSymmetryX]} {
        lappend allowed MX
    }
    if {[$master getSymmetryY]} {
        lappend allowed MY
    }
    if {[$master getSymmetryX] && [$master getSymmetryY]} {
        lappend allowed R180
    }
    if {[$master getSymmetryR90]} {
        lappend allowed R90
        if {[$master getSymmetryX] && [$master getSymmetryY]} {
            lappend allowed R270 MXR90 MYR90
        }
    }
    if {[$inst getOrient] ni $allowed} {
        lappend faults "$name is [$inst getOrient], and its LEF allows $allowed"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend faults "[$first getName] overlaps [$second getName]"
        }
    }
}
verdict macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
    "[llength $macros] macros, [llength $faults] faults[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

# SUPPLIES
# Every supply pin of every instance is on a supply net, and each supply net is one connected grid.
set open_pins {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply [expr {[llength $open_pins] == 0}] \
    "[llength $open_pins] supply pins off a supply net[expr {[llength $open_pins] ? " ([join [lrange $open_pins 0 4] {, }])" : ""}]"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set grid_failed [catch {check_power_grid -net $name -error_file $reports/grid.$name.rpt} message]
    verdict grid [expr {!$grid_failed}] \
        [expr {$grid_failed ? "$name is not one connected grid ($message), faults in $reports/grid.$name.rpt" : "$name is connected"}]
}

# ROUTING
# A signal net with two or more pins must have wires.
set unrouted {}
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    } else {
        incr routed
    }
}
verdict routing [expr {$routed > 0 && [llength $unrouted] == 0}] \
    "$routed nets routed, [llength $unrouted] unrouted[expr {[llength $unrouted] ? " ([join [lrange $unrouted 0 4] {, }])" : ""}]"

# DESIGN RULES
# The router's rule check, run again on the final wires.
drt::check_drc -output_file $reports/drc.rpt
set markers 0
set category [$block findMarkerCategory DRC]
if {$category ne "NULL"} {
    set markers [$category getMarkerCount]
}
verdict drc [expr {$markers == 0}] "$markers router rule violations"

set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
verdict antenna [expr {$antenna_nets == 0}] "$antenna_nets nets with antenna violations"

# CONSTRAINTS
# An input port that drives nothing is listed as a separate endpoint. It is an unread input, not an untimed
# path, so it is counted apart.
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt
set stated 0
set unconstrained {}
set unread {}
set unparsed {}
foreach line [lines_of $reports/unconstrained.rpt] {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) unconstrained endpoints?\.$} $line -> count]} {
        incr stated $count
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set port [$block findBTerm $name]
        if {$port ne "NULL" && [$port getIoType] eq "INPUT" && [llength [[$port getNet] getITerms]] == 0} {
            lappend unread $name
        } else {
            lappend unconstrained $name
        }
    } else {
        lappend unparsed $line
    }
}
set listed [expr {[llength $unconstrained] + [llength $unread]}]
set text "[llength $unconstrained] unconstrained endpoints"
if {[llength $unconstrained]} {
    append text " ([join [lrange $unconstrained 0 4] {, }])"
}
append text ", [llength $unread] unread inputs, $stated listed, [llength $unparsed] lines not understood"
verdict constrained [expr {[llength $unconstrained] == 0 && [llength $unparsed] == 0 && $listed == $stated}] $text

# EXTRACTION
# The extraction walks each net's wires from pin to pin, so it warns of a net whose metal misses one of its pins
# (a net routed to only some of them) and of metal that touches another net's. Any warning or error line that it
# gives fails.
with_output_to_variable extraction {extract_parasitics -for_timing -ext_model_file $PLATFORM_DIR/IHP_rcx_patterns.rules}
puts -nonewline $extraction
set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $extraction]
verdict extraction [expr {[llength $messages] == 0}] \
    "[llength $messages] warnings or errors of the extraction[expr {[llength $messages] ? " ([join [lrange $messages 0 2] {; }])" : ""}]"

# SLACK
# On the wires extracted from the final layout, over both corners, in the functional mode.
set setup [worst_slack -max]
set hold [worst_slack -min]
verdict slack [expr {$setup >= 0 && $hold >= 0}] \
    "setup [format %+.3f $setup] ns, hold [format %+.3f $hold] ns"

puts "routed checks: $failures failed"
exit [expr {$failures > 0}]
