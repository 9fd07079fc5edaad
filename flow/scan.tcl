# SCAN FLOP SWAP
proc scan_master {name} {
    set map {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
    if {[dict exists $map $name]} {
        return [dict get $map $name]
    }
    return ""
}

# Each flop is rebuilt under the same name as the scan flop of the same drive, with its pins on the same nets, in
# the same fence, and scan enable on the scan_en port. Scan data stays open until the chains are stitched after
# placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set target [scan_master [[$inst getMaster] getName]]
        if {$target eq ""} {
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        set placed [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $target] $name]
        if {$group ne "NULL"} {
            $group addInst $scan
        }
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {$placed ne "NONE" && $placed ne "UNPLACED"} {
            $scan setLocation $x $y
            $scan setPlacementStatus $placed
        }
        incr swapped
    }
    return $swapped
}

# CLOCK DOMAINS
# The clock port behind a pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach pin {A CLK} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                set next [$input getNet]
                break
            }
        }
        set net $next
    }
    return ""
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdfrbp* [[$inst getMaster] getName]]
}

# A flop is the first stage of a synchronizer where its data comes, through buffers or inverters, from a flop of
# another clock or from a tie cell. Repair buffers some tie nets with pairs of inverters, twelve cells deep on the
# top's constant net, so the walk goes up to 64 cells.
proc first_stage {inst domain} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[string match sg13g2_*df* $master]} {
            return [expr {[clock_source [$source findITerm CLK]] ne $domain}]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 0
        }
        set net [[$source findITerm A] getNet]
    }
    return 0
}

# CHAIN STITCHING
# The flops of one clock are cut into chains by x, so that each chain covers a strip of the core, and each strip is
# walked in bands of rows, alternately east and west.
proc order_chain {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc split_by_x {flops count} {
    set keyed {}
    foreach inst $flops {
        lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set parts {}
    set total [llength $sorted]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $sorted $first $last]
    }
    return $parts
}

proc net_of_output {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

proc net_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

# The port's net is driven by the RTL's constant. A buffer there is kept as the port buffer and fed from the last
# flop. A tie cell is removed once nothing else reads it.
proc drive_scan_out {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set input [$driver findITerm A]
            set tie [$input getNet]
            $input disconnect
            $input connect $net
            remove_floating_ties $tie
            return
        }
    }
    $bterm disconnect
    $bterm connect $net
    remove_floating_ties $old
}

proc remove_floating_ties {net} {
    if {$net eq "NULL"} {
        return
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads || [llength [$net getBTerms]]} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {![llength [$net getITerms]]} {
        odb::dbNet_destroy $net
    }
}

# chains is a list of {clock count}, in the order of the scan ports. Returns {chain flops} pairs.
proc stitch_chains {chains band} {
    set block [ord::get_db_block]
    set domains {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            dict lappend domains [clock_source [$inst findITerm CLK]] $inst
        }
    }
    set port 0
    set lengths {}
    foreach {clock count} $chains {
        if {![dict exists $domains $clock]} {
            error "no scan flops on $clock"
        }
        foreach part [split_by_x [dict get $domains $clock] $count] {
            set chain [order_chain $part $band]
            if {[first_stage [lindex $chain end] $clock]} {
                for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
                    set candidate [lindex $chain $index]
                    if {![first_stage $candidate $clock]} {
                        set chain [concat [lreplace $chain $index $index] [list $candidate]]
                        break
                    }
                }
            }
            set previous [net_of_port "scan_in\[$port\]"]
            foreach inst $chain {
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $previous
                set previous [net_of_output $inst Q]
            }
            drive_scan_out "scan_out\[$port\]" $previous
            lappend lengths $port [llength $chain]
            incr port
        }
        dict unset domains $clock
    }
    if {[dict size $domains]} {
        error "scan flops left outside the chains on [dict keys $domains]"
    }
    return $lengths
}

# TILE CHAINS
# Tile T's chain c runs between the top's scan_in and scan_out at 7 + 4T + c. Its ends inside the tile are the
# tile's scan ports, so the top only joins them to its pins.
proc join_tile_chains {first per_tile} {
    set block [ord::get_db_block]
    for {set tile 0} {$tile < 4} {incr tile} {
        set inst [$block findInst u_tile$tile]
        for {set chain 0} {$chain < $per_tile} {incr chain} {
            set port [expr {$first + $per_tile * $tile + $chain}]
            set scan_in [$inst findITerm "scan_in\[$chain\]"]
            set net [net_of_port "scan_in\[$port\]"]
            if {[$scan_in getNet] ne $net} {
                $scan_in disconnect
                $scan_in connect $net
            }
            drive_scan_out "scan_out\[$port\]" [net_of_output $inst "scan_out\[$chain\]"]
        }
    }
}
