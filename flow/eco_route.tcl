if {![info exists ::env(FLOW_RESULTS)] || $::env(FLOW_RESULTS) eq ""} {
    set ::env(FLOW_RESULTS) build/eco/layout
}
source [file join [file dirname [info script]] backend.tcl]

set step [env_or FLOW_ECO_STEP route]
set base [env_or FLOW_ECO_BASE build/layout]
set report $results/eco_report.txt
set net_list $results/eco_nets.txt
set ::clock_tree_built 1

proc required_file {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
    if {![file isfile $::env($name)]} {
        error "eco: $name names $::env($name), which does not exist"
    }
    return $::env($name)
}

proc read_lines {path} {
    set handle [open $path]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

proc write_lines {path lines} {
    set handle [open $path w]
    puts $handle [join $lines "\n"]
    close $handle
}

# cells by name: master, location, orientation and status
proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $state
}

# every shape of every net, as a sorted list a net
proc wire_state {} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set state {}
    foreach net [[ord::get_db_block] getNets] {
        set items {}
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    lappend items [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
                } else {
                    lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend items [list special_via [$via getName] {*}[$box getViaXY]]
                } else {
                    lappend items [list special [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set state [$net getName] [lsort $items]
    }
    return $state
}

# centre-line length by layer and via count by lower layer, of a list of shapes
proc shape_totals {items} {
    set totals {}
    foreach item $items {
        if {[lindex $item 0] eq "via"} {
            set via [[ord::get_db_tech] findVia [lindex $item 1]]
            dict incr totals "vias [[$via getBottomLayer] getName]"
        } elseif {[lindex $item 0] ni {special special_via}} {
            lassign $item layer left bottom right top
            set long [expr {max($right - $left, $top - $bottom)}]
            set short [expr {min($right - $left, $top - $bottom)}]
            dict set totals "um $layer" [expr {[dict_or $totals "um $layer" 0] + [microns [expr {$long - $short}]]}]
        }
    }
    return $totals
}

proc dict_or {values key default} {
    if {[dict exists $values $key]} {
        return [dict get $values $key]
    }
    return $default
}

proc iterm_of {inst_name pin} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $inst_name has no pin $pin"
    }
    return $iterm
}

# Spare cells and tie nets are dont_touch, which refuses every connection, so it is lifted for the move alone.
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set objects [list $inst $net]
    if {[$iterm getNet] ne "NULL"} {
        lappend objects [$iterm getNet]
    }
    set kept [lmap object $objects {$object isDoNotTouch}]
    foreach object $objects {
        $object setDoNotTouch 0
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
    foreach object $objects flag $kept {
        $object setDoNotTouch $flag
    }
}

proc router_violations {path} {
    if {![file exists $path]} {
        error "eco: the router wrote no report $path"
    }
    return [llength [regexp -all -inline -line {^\s*violation type} [join [read_lines $path] "\n"]]]
}

if {$step eq "route"} {
    set changes [required_file FLOW_ECO_CHANGES]
    set digest_file [required_file FLOW_ECO_BASE_SHA]
    set route_args [env_or FLOW_DROUTE_ARGS {}]
    set rounds [env_or FLOW_ECO_ANTENNA_ROUNDS 3]
    set rewired_limit [env_or FLOW_ECO_REWIRED_LIMIT 5]
    file delete $report $results/eco_drc.rpt $results/eco_antenna.rpt
    set started [clock seconds]

    # base: the routed DEF of the release, by its recorded digest
    set base_def $base/final.def
    set digests [lsearch -all -inline -not -regexp [read_lines $digest_file] {^\s*(#|$)}]
    if {[llength $digests] != 1} {
        error "eco: $digest_file holds [llength $digests] digest lines, expected one"
    }
    set expected [lindex [lindex $digests 0] 0]
    if {![regexp {^[0-9a-f]{64}$} $expected]} {
        error "eco: $digest_file holds no SHA-256 digest"
    }
    set actual [lindex [exec sha256sum $base_def] 0]
    if {$actual ne $expected} {
        error "eco: $base_def has SHA-256 $actual, the release's is $expected"
    }
    append_report $report "eco: base $base_def, SHA-256 $actual as recorded in $digest_file"

    read_db $base/9_final.odb
    read_corner_views
    read_dont_use
    read_tool_settings
    read_backend_constraints
    set block [ord::get_db_block]
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

    # the database must write exactly the recorded DEF
    write_def $results/eco_base.def
    if {[lindex [exec sha256sum $results/eco_base.def] 0] ne $expected} {
        error "eco: $base/9_final.odb does not write the recorded DEF"
    }
    file delete $results/eco_base.def

    set cells_before [cell_state]
    set wires_before [wire_state]

    # changes
    set created {}
    set touched {}
    set lost {}
    set moves 0
    set number 0
    foreach line [read_lines $changes] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} continue
        set fields [split $line "\t"]
        switch -- [lindex $fields 0] {
            create_net {
                if {[llength $fields] != 2} {
                    error "eco: $changes:$number: expected create_net <net>"
                }
                set name [lindex $fields 1]
                if {[$block findNet $name] ne "NULL"} {
                    error "eco: $changes:$number: net $name exists"
                }
                odb::dbNet_create $block $name
                dict set created $name 1
                dict set touched $name 1
            }
            connect {
                if {[llength $fields] != 4} {
                    error "eco: $changes:$number: expected connect <instance> <pin> <net>"
                }
                lassign $fields op inst_name pin net_name
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    error "eco: $changes:$number: no net $net_name"
                }
                if {[$net isSpecial]} {
                    error "eco: $changes:$number: $net_name is a supply net"
                }
                set iterm [iterm_of $inst_name $pin]
                if {[$iterm getNet] eq $net} {
                    error "eco: $changes:$number: $inst_name/$pin is on $net_name already"
                }
                if {[$iterm getNet] ne "NULL"} {
                    dict set touched [[$iterm getNet] getName] 1
                    dict set lost [[$iterm getNet] getName] 1
                }
                move_pin $iterm $net
                dict set touched $net_name 1
                incr moves
            }
            default {
                error "eco: $changes:$number: unknown change '[lindex $fields 0]'"
            }
        }
    }
    append_report $report "eco: [dict size $created] nets created, $moves pins moved, [dict size $touched] nets changed"

    # nets left without driver or load
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        set drivers 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            } else {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            } else {
                incr loads
            }
        }
        if {$drivers != 1 && $loads > 0} {
            error "eco: net $name has $drivers drivers"
        }
        if {$loads == 0} {
            append_report $report "eco: net $name is left without a load"
        }
    }

    # Every other net is held as special wiring while the router runs, since the router otherwise moves neighbours
    # of the changed nets to make room. The nets' own wires stay in the database and come back unchanged.
    proc hold_nets {skip} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        set held {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [dict exists $skip [$net getName]]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set swire [odb::dbSWire_create $net ROUTED]
            $shapes begin $wire
            while {[$shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                        [$shape yMax] NONE
                }
            }
            $wire detach
            $net setSpecial
            dict set held [$net getName] $wire
        }
        return $held
    }

    proc release_net {name wire} {
        set net [[ord::get_db_block] findNet $name]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }

    # Held wire on Metal1 or Metal2 over a pin can shut it in. The nets with wire over such a pin are let go, the
    # data nets first and the clock nets only where nothing else frees the pin.
    set access_layers {Metal1 Metal2}
    set access_margin [dbu [env_or FLOW_ECO_ACCESS_MARGIN 0.5]]

    # from the shapes taken before the change, since a detached wire can't be read
    proc wire_over {name windows} {
        global access_layers wires_before
        foreach item [dict get $wires_before $name] {
            if {[lindex $item 0] eq "via"} {
                lassign $item kind via_name left bottom
                set via [[ord::get_db_tech] findVia $via_name]
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                set box [$via getBBox]
                set right [expr {$left + [$box xMax] - [$box xMin]}]
                set top [expr {$bottom + [$box yMax] - [$box yMin]}]
            } else {
                lassign $item layer left bottom right top
                set layers [list $layer]
            }
            if {[llength [lmap layer $layers {expr {$layer in $access_layers ? 1 : [continue]}}]] == 0} continue
            foreach window $windows {
                lassign $window window_left window_bottom window_right window_top
                if {$left < $window_right && $right > $window_left && $bottom < $window_top && $top > $window_bottom} {
                    return 1
                }
            }
        }
        return 0
    }

    proc free_over_pins {pins} {
        global held freed access_margin report
        set windows {}
        foreach iterm $pins {
            set box [$iterm getBBox]
            lappend windows [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
                [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
        }
        set found {}
        dict for {name wire} $held {
            if {[wire_over $name $windows]} {
                lappend found $name
            }
        }
        set data [lmap name $found {
            expr {[[[ord::get_db_block] findNet $name] getSigType] eq "CLOCK" ? [continue] : $name}
        }]
        set chosen [expr {[llength $data] ? $data : $found}]
        foreach name $chosen {
            release_net $name [dict get $held $name]
            dict unset held $name
            dict set freed $name 1
        }
        append_report $report "eco: [llength $chosen] held nets let go over [llength $pins] pins without access: $chosen"
        return [llength $chosen]
    }

    # A net that lost a pin is routed anew; one that only gained pins keeps its wire and gets a branch.
    proc route_nets {names {anew 0}} {
        global block results route_args lost antenna_cure
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL" && ($anew || [dict exists $lost $name] || [env_or FLOW_ECO_KEEP_WIRES 1] == 0)} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        # the router cures antennas with metal bridges alone, since its other cures add cells; spare diodes follow below
        for {set attempt 1} {1} {incr attempt} {
            file delete $results/eco_drc.rpt
            with_output_to_variable log {
                set failed [catch {detailed_route -output_drc $results/eco_drc.rpt -verbose 1 $antenna_cure {*}$route_args} message]
            }
            puts $log
            if {!$failed} break
            set pins {}
            foreach {all inst_name pin_name} [regexp -all -inline {No access point for (\S+)/(\S+) } "$log\n$message"] {
                lappend pins [iterm_of $inst_name $pin_name]
            }
            if {[llength $pins] == 0 || $attempt > 3 || [free_over_pins [lsort -unique $pins]] == 0} {
                error $message
            }
        }
    }

    set antenna_cure [expr {[env_or FLOW_ECO_BRIDGES 1] ? "-bridge_antennas" : "-skip_antennas"}]
    set held {}
    set freed {}
    if {[env_or FLOW_ECO_HOLD 1]} {
        set held [hold_nets $touched]
        append_report $report "eco: [dict size $held] nets held as special wiring"
    }
    route_nets [dict keys $touched]

    # antenna cure with the clusters' unconnected diodes
    proc free_diodes {} {
        set found {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[regexp {^spare_[0-9]+_diode[0-9]$} [$inst getName]] && [[$inst findITerm A] getNet] eq "NULL"} {
                lappend found $inst
            }
        }
        return $found
    }

    # pins of a net that break an antenna rule
    proc antenna_pins {name} {
        global results
        check_antennas -net $name -report_file $results/eco_antenna_net.rpt
        set pins {}
        set pin ""
        foreach line [read_lines $results/eco_antenna_net.rpt] {
            if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line all inst_name pin_name]} {
                set pin [iterm_of $inst_name $pin_name]
            } elseif {[string match *VIOLATED* $line] && $pin ne "" && $pin ni $pins} {
                lappend pins $pin
            }
        }
        file delete $results/eco_antenna_net.rpt
        return $pins
    }

    proc nearest_diode {net diodes} {
        set best {}
        set best_distance 1e18
        set pins [antenna_pins [$net getName]]
        if {[llength $pins] == 0} {
            error "eco: the antenna report names no failing pin of [$net getName]"
        }
        foreach iterm $pins {
            lassign [[$iterm getInst] getLocation] x y
            foreach diode $diodes {
                lassign [$diode getLocation] dx dy
                set distance [expr {abs($x - $dx) + abs($y - $dy)}]
                if {$distance < $best_distance} {
                    set best $diode
                    set best_distance $distance
                }
            }
        }
        return [list $best [microns $best_distance]]
    }

    set diodes_used {}
    for {set round 1} {1} {incr round} {
        set failing {}
        foreach name [dict keys $touched] {
            if {[check_antennas -net $name] > 0} {
                lappend failing $name
            }
        }
        if {[llength $failing] == 0 || $round > $rounds} break
        set diodes [free_diodes]
        foreach name $failing {
            set net [$block findNet $name]
            lassign [nearest_diode $net $diodes] diode distance
            if {$diode eq ""} {
                error "eco: no free spare diode for $name"
            }
            move_pin [$diode findITerm A] $net
            set diodes [lsearch -all -inline -not -exact $diodes $diode]
            lappend diodes_used [list $name [$diode getName] $distance]
            append_report $report [format "antenna round %d: %s on %s, %.1f um from the failing pin" $round \
                [$diode getName] $name $distance]
        }
        # routed anew, so that the router leads the wire past the diode
        route_nets $failing 1
    }

    dict for {name wire} $held {
        release_net $name $wire
    }

    # checks against the base, the rules over the whole layout once the held nets have their own wires again
    set violations [router_violations $results/eco_drc.rpt]
    file delete $results/eco_drc_all.rpt
    detailed_route -check_only -output_drc $results/eco_drc_all.rpt -verbose 1
    if {![file exists $results/eco_drc_all.rpt]} {
        error "eco: the rule check of the whole layout wrote no report"
    }
    set violations_all [router_violations $results/eco_drc_all.rpt]
    append_report $report "eco: $violations_all violations in the rule check of the whole layout"
    set antennas [check_antennas -report_file $results/eco_antenna.rpt]
    set changed_antennas 0
    foreach name [dict keys $touched] {
        incr changed_antennas [check_antennas -net $name]
    }
    append_report $report "eco: $violations router violations, $antennas antenna violations ($changed_antennas on changed nets), [llength $diodes_used] spare diodes used"

    set cells_after [cell_state]
    set cell_faults {}
    dict for {name state} $cells_before {
        if {![dict exists $cells_after $name]} {
            lappend cell_faults "removed $name"
        } elseif {[dict get $cells_after $name] ne $state} {
            lappend cell_faults "changed $name: $state -> [dict get $cells_after $name]"
        }
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name]} {
            lappend cell_faults "added $name"
        }
    }
    append_report $report "eco: [dict size $cells_after] cells, [llength $cell_faults] added, removed, moved or resized"

    set wires_after [wire_state]
    set rewired {}
    set added {}
    set removed {}
    set held_layers {TopMetal1 TopVia1 TopMetal2 TopVia2}
    set held_faults {}
    dict for {name items} $wires_after {
        set old [dict_or $wires_before $name {}]
        if {[dict exists $touched $name]} {
            lappend added {*}$items
            lappend removed {*}$old
            foreach item $items {
                set layer [lindex $item [expr {[lindex $item 0] eq "via" ? 1 : 0}]]
                if {[lindex $item 0] eq "via"} {
                    set via [[ord::get_db_tech] findVia $layer]
                    set layer [[$via getTopLayer] getName]
                }
                if {$layer in $held_layers} {
                    lappend held_faults "$name on $layer"
                }
            }
        } elseif {$items ne $old} {
            lappend rewired $name
        }
    }
    set rewired_held [lmap name $rewired {expr {[dict exists $freed $name] ? [continue] : $name}}]
    append_report $report "eco: [llength $rewired] nets other than the changed ones rewired ([llength $rewired_held] of them held)[expr {[llength $rewired] ? ": [lrange $rewired 0 19]" : ""}]"

    # wire and vias by layer
    set totals_after [shape_totals $added]
    set totals_before [shape_totals $removed]
    set lines [list "wire of the changed nets by layer (after, before, added)"]
    foreach key [lsort [dict keys [dict merge $totals_before $totals_after]]] {
        set after [dict_or $totals_after $key 0]
        set before [dict_or $totals_before $key 0]
        lappend lines [format "  %-14s %10.1f %10.1f %+10.1f" $key $after $before [expr {$after - $before}]]
    }
    append_report $report [join $lines "\n"]
    set lines [list "nets routed: pins, wire length, shapes kept of those before"]
    foreach name [lsort [dict keys $touched]] {
        set net [$block findNet $name]
        set wire [$net getWire]
        set old [dict_or $wires_before $name {}]
        set kept 0
        foreach item [dict get $wires_after $name] {
            if {$item in $old} {
                incr kept
            }
        }
        lappend lines [format "  %-60s %3d pins %9.1f um %5d of %5d%s" $name [llength [$net getITerms]] \
            [expr {$wire eq "NULL" ? 0 : [microns [$wire getLength]]}] $kept [llength $old] \
            [expr {[dict exists $created $name] ? "  new" : ""}]]
    }
    append_report $report [join $lines "\n"]

    write_lines $net_list [lsort [dict keys $touched]]
    set lines {}
    foreach entry $diodes_used {
        lappend lines [join $entry "\t"]
    }
    write_lines $results/eco_diodes.txt $lines

    # outputs of the final stage
    write_def $results/final.def
    write_verilog -remove_cells $fill_cells $results/final.v
    save_stage 9_final

    set faults {}
    if {$violations > 0 || $violations_all > 0} {
        lappend faults "$violations router violations, $violations_all in the whole layout"
    }
    if {$antennas > 0} {
        lappend faults "$antennas antenna violations"
    }
    if {[llength $cell_faults] > 0} {
        lappend faults "cells changed: [lrange $cell_faults 0 9]"
    }
    if {[llength $held_faults] > 0} {
        lappend faults "held layers used: [lrange $held_faults 0 9]"
    }
    if {[llength $rewired_held] > 0} {
        lappend faults "held nets rewired: [lrange $rewired_held 0 9]"
    }
    if {[llength $rewired] > $rewired_limit} {
        lappend faults "[llength $rewired] other nets rewired, limit $rewired_limit"
    }

    # parasitics and timing with scan_en free, as in the flow
    extract_corners $results/final
    report_corners "eco, extracted" $report
    report_paths $report
    set nets [get_nets [lsort [dict keys $touched]]]
    foreach corner $corners {
        set lines [list "worst slack through the changed nets, $corner"]
        foreach delay {max min} {
            set paths [find_timing_paths -scenes $corner -path_delay $delay -through $nets]
            lappend lines [format "  %s %8.3f ns" [dict get {max setup min hold} $delay] \
                [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "nan"}]]
        }
        append_report $report [join $lines "\n"]
        append_report $report "worst paths through the changed nets, $corner"
        report_checks -scenes $corner -path_delay max -through $nets -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
        report_checks -scenes $corner -path_delay min -through $nets -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
        foreach name [lsort [dict keys $touched]] {
            report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -net [get_nets $name] -digits 3 >> $report
        }
    }
    append_report $report [format "eco: route stage took %d s" [expr {[clock seconds] - $started}]]

    if {[llength $faults] > 0} {
        file delete $results/9_final.odb
        append_report $report "eco: FAILED: [join $faults {; }]"
        error "eco: [join $faults {; }]"
    }

} elseif {$step eq "mode"} {
    set mode [env_or FLOW_ECO_MODE func]
    set ::env(SIGNOFF_MODE) $mode
    read_db $results/9_final.odb
    read_corner_views
    foreach corner $corners {
        read_spef -corner $corner $results/final_$corner.spef
    }
    read_constraints
    set names [lsearch -all -inline -not [read_lines $net_list] {}]
    set nets [get_nets $names]
    set lines [list "mode $mode"]
    foreach corner $corners {
        lappend lines [format "  %-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    append_report $report [join $lines "\n"]
    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -through $nets -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap} -digits 3 >> $report
        report_checks -scenes $corner -path_delay min -through $nets -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap} -digits 3 >> $report
    }

    # scan hops into and out of each used spare flop
    if {$mode eq "shift"} {
        set block [ord::get_db_block]
        foreach inst [$block getInsts] {
            if {![regexp {^spare_[0-9]+_flop[0-9]$} [$inst getName]]} continue
            set scan_in [[$inst findITerm SCD] getNet]
            set output [[$inst findITerm Q] getNet]
            if {$scan_in eq "NULL" || [regexp {^spare_[0-9]+_(low|high)[0-9]$} [$scan_in getName]]} continue
            set name [$inst getName]
            set next {}
            if {$output ne "NULL"} {
                foreach sink [tree_sinks $output] {
                    if {[[$sink getMTerm] getName] eq "SCD"} {
                        lappend next [get_pins [iterm_name $sink]]
                    }
                }
            }
            if {[llength $next] == 0} {
                append_report $report "scan hop out of $name: no scan input follows it"
            }
            set hops [list into [list -to [get_pins $name/SCD]]]
            if {[llength $next] > 0} {
                lappend hops out [list -from [get_pins $name/CLK] -to $next]
            }
            foreach {direction points} $hops {
                set line "scan hop $direction $name:"
                foreach corner $corners {
                    foreach delay {min max} {
                        set paths [find_timing_paths -scenes $corner -path_delay $delay {*}$points]
                        if {[llength $paths] == 0} {
                            error "eco: no timed path $direction $name at $corner"
                        }
                        set path [lindex $paths 0]
                        append line [format " %s %s %.3f" $corner [dict get {min hold max setup} $delay] \
                            [get_property $path slack]]
                    }
                }
                append line [format " (%s to %s)" [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
                append_report $report $line
                foreach corner $corners {
                    report_checks -scenes $corner -path_delay min {*}$points -format full_clock_expanded \
                        -digits 3 >> $report
                }
            }
        }
    }

} else {
    error "eco: unknown step '$step', expected route or mode"
}
