source [file join [file dirname [info script]] setup.tcl]

set step $::env(FLOW_SCAN_STEP)
set main_chains 8
set band_height 15.12

proc net_of {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" ? "" : $net}]
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [net_of $iterm]
    if {$net eq ""} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# the gate behind a flop's clock pin, through buffers and inverters, or none for a flop on the root clock
proc clock_gate {inst} {
    set net [net_of [$inst findITerm CLK]]
    while {$net ne ""} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return ""
            }
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            return [$driver getName]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            error "scan: the clock of [$inst getName] comes from $master [$driver getName]"
        }
        set net [net_of [$driver findITerm A]]
    }
    error "scan: the clock of [$inst getName] has no driver"
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

if {$step eq "swap"} {
    open_stage 2_pins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]

    # each flop takes the kit's scan flop of the same kind and drive, with the same name and nets
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![is_flop $inst] || [is_scan_flop $inst]} continue
        set scan_master [$db findMaster [regsub {^sg13g2_} [$master getName] sg13g2_s]]
        if {$scan_master eq "NULL"} {
            error "scan: no scan flop for [$master getName] ([$inst getName])"
        }
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            set net [net_of $iterm]
            if {$net ne "" && ![$iterm isSpecial]} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SCE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops"

    # clock gates on scan_en
    # synthesis ties the test pin of the gates that it infers, and a tie cell that is left without loads is removed.
    set gates {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }
    set freed {}
    foreach gate $gates {
        set iterm [$gate findITerm SCE]
        set net [net_of $iterm]
        if {$net eq $scan_enable} continue
        if {$net ne ""} {
            $iterm disconnect
            dict set freed [$net getName] $net
        }
        $iterm connect $scan_enable
    }
    set ties_removed 0
    foreach net [dict values $freed] {
        if {[llength [$net getBTerms]]} continue
        set tie ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$tie ne "" && $loads == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
            incr ties_removed
        }
    }
    set off_scan_enable 0
    foreach gate $gates {
        if {[net_of [$gate findITerm SCE]] ne $scan_enable} {
            puts "scan: [$gate getName] has its test enable off scan_en"
            incr off_scan_enable
        }
    }
    if {$off_scan_enable} {
        error "scan: $off_scan_enable clock gates not on scan_en"
    }
    puts "scan: [llength $gates] clock gates on scan_en, $ties_removed tie cells removed"
    save_stage 3_scan

} elseif {$step eq "stitch"} {
    open_stage 5_1_global
    read_constraints
    set block [ord::get_db_block]
    set db [ord::get_db]

    # domains as the timer sees them, gated branches included
    set domain {}
    foreach clock {clk reg_clk} {
        foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
            set name [[sta::sta_to_db_inst $cell] getName]
            if {[dict exists $domain $name]} {
                error "scan: $name is clocked by both clocks"
            }
            dict set domain $name $clock
        }
    }
    set flops {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        if {![dict exists $domain [$inst getName]]} {
            error "scan: [$inst getName] is clocked by neither clock"
        }
        lappend flops $inst
    }

    # a synchronizer's first stage is followed by its own second stage, so that it feeds nothing else
    set follower {}
    set followed {}
    foreach inst $flops {
        if {![string match *first_stage* [$inst getName]]} continue
        set next {}
        foreach iterm [[output_net $inst Q] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && [is_scan_flop $load]} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} {
            error "scan: synchronizer stage [$inst getName] feeds [llength $next] flops"
        }
        dict set follower [$inst getName] [lindex $next 0]
        dict set followed [[lindex $next 0] getName] 1
    }

    # units of the chains: single flops, or a first stage with its second, each with the gate of its clock
    set gate_of {}
    foreach inst $flops {
        dict set gate_of [$inst getName] [clock_gate $inst]
    }
    set units {main {} register {}}
    foreach inst $flops {
        if {[dict exists $followed [$inst getName]]} continue
        set members [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend members [dict get $follower [$inst getName]]
        }
        lassign [location $inst] x y
        set group [expr {[dict get $domain [$inst getName]] eq "clk" ? "main" : "register"}]
        dict lappend units $group [list $x $y $members [dict get $gate_of [$inst getName]]]
    }

    # up the west half in bands and down the east half, so that both ends lie near the south edge
    proc snake {units band_height} {
        if {![llength $units]} { return {} }
        set xs [lsort -real [lmap unit $units { lindex $unit 0 }]]
        set split [lindex $xs [expr {[llength $xs] / 2}]]
        set ordered {}
        foreach half {west east} {
            set part {}
            foreach unit $units {
                if {([lindex $unit 0] < $split) == ($half eq "west")} {
                    lappend part $unit
                }
            }
            set bands {}
            foreach unit $part {
                dict lappend bands [expr {int(floor([lindex $unit 1] / $band_height))}] $unit
            }
            set keys [lsort -integer [dict keys $bands]]
            if {$half eq "east"} {
                set keys [lreverse $keys]
            }
            set flip 0
            foreach key $keys {
                set row [lsort -real -index 0 [dict get $bands $key]]
                if {$flip} {
                    set row [lreverse $row]
                }
                set ordered [concat $ordered $row]
                set flip [expr {!$flip}]
            }
        }
        return $ordered
    }

    # a run of units at the mean of their locations
    proc piece {units} {
        set x 0.0
        set y 0.0
        foreach unit $units {
            set x [expr {$x + [lindex $unit 0]}]
            set y [expr {$y + [lindex $unit 1]}]
        }
        set count [llength $units]
        return [list [expr {$x / $count}] [expr {$y / $count}] $units]
    }

    # the units behind one gate stay together, in their own snake order, and ungated units stay single
    proc gate_groups {units band_height} {
        set gated {}
        set groups {}
        foreach unit $units {
            set gate [lindex $unit 3]
            if {$gate eq ""} {
                lappend groups [piece [list $unit]]
            } else {
                dict lappend gated $gate $unit
            }
        }
        dict for {gate members} $gated {
            lappend groups [piece [snake $members $band_height]]
        }
        return $groups
    }

    # eight chains on clk in strips of equal length from west to east, one on reg_clk
    # a gate group is cut only where a chain ends, and the groups of a chain are ordered by their centres.
    set chains {}
    set main_groups [lsort -real -index 0 [gate_groups [dict get $units main] $band_height]]
    set total 0
    foreach unit [dict get $units main] {
        incr total [llength [lindex $unit 2]]
    }
    set pieces {}
    set counted 0
    set chain 0
    foreach group $main_groups {
        set run {}
        foreach unit [lindex $group 2] {
            lappend run $unit
            incr counted [llength [lindex $unit 2]]
            if {$counted >= ($chain + 1) * double($total) / $main_chains && $chain < $main_chains - 1} {
                lappend pieces [piece $run]
                lappend chains [snake $pieces $band_height]
                set run {}
                set pieces {}
                incr chain
            }
        }
        if {[llength $run]} {
            lappend pieces [piece $run]
        }
    }
    lappend chains [snake $pieces $band_height]
    lappend chains [snake [gate_groups [dict get $units register] $band_height] $band_height]
    if {[llength $chains] != $main_chains + 1} {
        error "scan: [llength $chains] chains made, expected [expr {$main_chains + 1}]"
    }

    # stitching
    set buffer [$db findMaster sg13g2_buf_2]
    set handle [open $::env(FLOW_RESULTS)/scan_chains.txt w]
    puts $handle "chain\tclock\tposition\tflop"
    set index 0
    foreach chain $chains {
        set previous [port_net "scan_in\[$index\]"]
        set position 0
        set clock [expr {$index < $main_chains ? "clk" : "reg_clk"}]
        set hops 0
        set previous_gate ""
        set span 0.0
        set previous_location {}
        foreach run $chain {
            # a run enters at whichever end lies nearer the flop before it
            set run_units [lindex $run 2]
            if {[llength $previous_location] && [distance [lindex $run_units end] $previous_location] <
                [distance [lindex $run_units 0] $previous_location]} {
                set run_units [lreverse $run_units]
            }
            foreach unit $run_units {
                foreach inst [lindex $unit 2] {
                    set gate [dict get $gate_of [$inst getName]]
                    if {$position > 0 && $gate ne $previous_gate} {
                        incr hops
                    }
                    set previous_gate $gate
                    set here [location $inst]
                    if {[llength $previous_location]} {
                        set span [expr {$span + [distance $here $previous_location]}]
                    }
                    set previous_location $here
                    [$inst findITerm SCD] connect $previous
                    set previous [output_net $inst Q]
                    puts $handle "$index\t$clock\t$position\t[$inst getName]"
                    incr position
                }
            }
        }

        # the scan output leaves its tie cell for a buffer from the chain's last flop
        set out_net [port_net "scan_out\[$index\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            } else {
                error "scan: scan_out\[$index\] is driven by [$tie getName]"
            }
        }
        set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$index"]
        [$out_buffer findITerm A] connect $previous
        [$out_buffer findITerm X] connect $out_net
        puts [format "scan: chain %d on %s with %d flops, %d hops between gates, %.0f um between flops" \
            $index $clock $position $hops $span]
        incr index
    }
    close $handle
    write_verilog $results/5_2_scan.v
    save_stage 5_2_scan

} else {
    error "scan: unknown step '$step', expected swap or stitch"
}
