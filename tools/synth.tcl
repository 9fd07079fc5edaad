set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

# LIBRARIES
# The standard cells come first, since the first library sets the units, and the SRAMs and hardened tiles last.
read_liberty $::env(SLOW_LIB)
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SYNTH_MACRO_LEFS) {
    read_lef $lef
}

# Scan flops are put in after the floorplan, and the plain clock gate is not testable.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
set_thread_count $::env(SYNTH_THREADS)

# REGISTERS
# Registers stay one to one with the RTL and hold its polarity, so the sign-off and the equivalence check can pair
# them by name. Constant and equal registers are kept too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
foreach file $::env(SYNTH_FILES) {
    lappend sources $file
}
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $top -ignore_assertions {*}$sources
if {[llength $::env(SYNTH_KEEP)]} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

# The regional clock gates are instantiated in the RTL and must survive even where an enable looks constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *]

# BUILD
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt
write_register_record $out/registers.tsv
write_netlist $out/synth.v

# SUMMARY
set cells 0
set buffers 0
set flops 0
set gates 0
set area 0.0
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
    if {![regexp {^\s+([0-9]+)\s+([0-9.]+)\s+(\S+)$} $line -> count cell_area name]} {
        continue
    }
    if {$name eq "cells"} {
        continue
    }
    incr cells $count
    set area [expr {$area + $cell_area}]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        incr buffers $count
    }
    if {[string match sg13g2_*df* $name]} {
        incr flops $count
    }
    if {[string match sg13g2_slgcp* $name]} {
        incr gates $count
    }
}
close $report
puts [format "SYNTH %d cells, %d without buffers, %d buffers, %d flops, %d clock gates, area %.0f um2" \
    $cells [expr {$cells - $buffers}] $buffers $flops $gates $area]
