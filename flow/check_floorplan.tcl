source [file join [file dirname [info script]] setup.tcl]

set floorplan_def $::env(CHECK_FLOORPLAN_DEF)
set placed_def $::env(CHECK_PLACED_DEF)
# outline, utilization, keep-outs and channels of the layout being checked
source $::env(FLOW_OUTLINE)
set frozen_die [list $die_width $die_height]
set main_chains 8
set faults 0

proc fault {message} {
    global faults
    puts "check_floorplan: FAULT $message"
    incr faults
}

proc note {message} {
    puts "check_floorplan: $message"
}

read_layout_views
read_timing_views
read_def $placed_def
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set middle [microns [$die xCenter]]

# outline
if {abs($die_width - 2 * $die_height) > 0.005 * $die_width} {
    fault [format "die %.2f x %.2f um is not twice as wide as tall" $die_width $die_height]
}
lassign $frozen_die frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.001 || abs($die_height - $frozen_height) > 0.001} {
    fault [format "die %.2f x %.2f um is not the frozen outline %.2f x %.2f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
lassign $die_area_range least_area most_area
set die_area [expr {$die_width * $die_height}]
if {$die_area < $least_area || $die_area > $most_area} {
    fault [format "die area %.0f um2, outside %.0f to %.0f um2" $die_area $least_area $most_area]
}

# utilization of the core by the synthesized netlist and the macros, before scan and repair
set handle [open $floorplan_def]
set text [read $handle]
close $handle
proc section {text name} {
    set start [string first "\n$name " $text]
    set end [string first "\nEND $name" $text]
    if {$start < 0 || $end < $start} {
        return ""
    }
    return [string range $text $start $end]
}
set components [section $text COMPONENTS]
if {$components eq ""} {
    error "check_floorplan: no components in $floorplan_def"
}
set start_area 0.0
foreach line [split $components "\n"] {
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    set found [$db findMaster $master]
    if {$found eq "NULL"} {
        error "check_floorplan: unknown master $master in $floorplan_def"
    }
    set start_area [expr {$start_area + [microns [$found getWidth]] * [microns [$found getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_utilization [expr {$start_area / $core_area}]
lassign $utilization_range lowest highest
if {$start_utilization < $lowest || $start_utilization > $highest} {
    fault [format "utilization of the core %.1f%%, outside %.0f%% to %.0f%%" \
        [expr {100 * $start_utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
note [format "die %.2f x %.2f um, utilization %.1f%% at the floorplan and %.1f%% placed" \
    $die_width $die_height [expr {100 * $start_utilization}] [expr {100 * $placed_area / $core_area}]]

# macros: orientation, rows, pairs
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
if {[dict size $macros] != 10} {
    fault "[dict size $macros] macros, expected 10"
}
proc macro {name} {
    global macros
    foreach key [dict keys $macros] {
        if {[string match $name $key]} {
            return [dict get $macros $key]
        }
    }
    fault "no macro $name"
    return ""
}
set row_height 3.78
foreach index {0 1 2 3 4 5} {
    set inst [macro "*u_stripe_store.u_ram$index.*"]
    if {$inst eq ""} continue
    set box [$inst getBBox]
    if {$index < 3} {
        if {[$inst getOrient] ne "R0" || [microns [$core yMax]] - [microns [$box yMax]] > $row_height} {
            fault "[$inst getName] is not on the north edge facing south ([$inst getOrient])"
        }
    } elseif {[$inst getOrient] ne "MX" || [$box yMin] != [$core yMin]} {
        fault "[$inst getName] is not on the south edge facing north ([$inst getOrient])"
    }
}
foreach {pattern half} {*u_segment_buffer.u_ram west *u_lifting_state.u_ram east} {
    set upper [macro "${pattern}0.*"]
    set lower [macro "${pattern}1.*"]
    if {$upper eq "" || $lower eq ""} continue
    set top [$upper getBBox]
    set bottom [$lower getBBox]
    if {[$upper getOrient] ne "MX" || [$lower getOrient] ne "R0" || [$top xMin] != [$bottom xMin] ||
            [microns [$top yMin]] - [microns [$bottom yMax]] > 2 * $row_height || [$top yMin] < [$bottom yMax]} {
        fault "[$upper getName] and [$lower getName] are not back to back with pins facing north and south"
    }
    set centre [microns [expr {([$top xMin] + [$top xMax]) / 2}]]
    if {($half eq "west") != ($centre < $middle)} {
        fault "[$upper getName] is not in the $half half"
    }
    if {$half eq "west" && [microns [$top xMin]] - [microns [$core xMin]] < 100.0} {
        fault "[$upper getName] is not set in from the west edge"
    }
}
foreach {name inst} $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        fault "$name is turned ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "$name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fault "$name is off the manufacturing grid"
    }
    foreach {other near_inst} $macros {
        set near [$near_inst getBBox]
        if {$other ne $name && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
                [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            fault "$name overlaps $other"
        }
    }
}

# keep-outs around the macros
set halo [expr {round($macro_halo * $units) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name macro_inst} $macros {
        set keep [$macro_inst getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
                [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
            if {[incr intruders] <= 5} {
                fault "[$inst getName] lies within the keep-out of $name"
            }
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] further cells lie within keep-outs"
}

# soft channels at both ends of each back-to-back pair
set margin [expr {round(0.01 * $units)}]
foreach pattern {*u_segment_buffer.u_ram *u_lifting_state.u_ram} pair {segment state} {
    set upper [macro "${pattern}0.*"]
    set lower [macro "${pattern}1.*"]
    if {$upper eq "" || $lower eq ""} continue
    set bottom [expr {[[$lower getBBox] yMin] - round($macro_halo * $units)}]
    set top [expr {[[$upper getBBox] yMax] + round($macro_halo * $units)}]
    set left [expr {[[$upper getBBox] xMin] - round($macro_halo * $units)}]
    set right [expr {[[$upper getBBox] xMax] + round($macro_halo * $units)}]
    lassign [dict get $channel_widths $pair] west_width east_width
    set west [expr {round($west_width * $units)}]
    set east [expr {round($east_width * $units)}]
    foreach {from to} [list [expr {$left - $west}] $left $right [expr {$right + $east}]] {
        set found 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= $from + $margin && [$box xMax] >= $to - $margin &&
                    [$box yMin] <= $bottom + $margin && [$box yMax] >= $top - $margin} {
                set found 1
            }
        }
        if {!$found} {
            fault [format "no soft channel from x %.2f to %.2f um beside [$upper getName]" \
                [microns $from] [microns $to]]
        }
    }
}

# pin sides
set south_boxes {}
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend south_boxes [list [microns [$box xMin]] [microns [$box xMax]]]
    }
}
set south_boxes [lsort -real -index 0 $south_boxes]
set band_bottom 0.0
set band_top $die_height
foreach inst [dict values $macros] {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        set band_bottom [expr {max($band_bottom, [microns [$box yMax]])}]
    } elseif {[microns [$core yMax]] - [microns [$box yMax]] <= $row_height} {
        set band_top [expr {min($band_top, [microns [$box yMin]])}]
    }
}
proc side {box} {
    global die
    set distances [list south [expr {[$box yMin] - [$die yMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        north [expr {[$die yMax] - [$box yMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    set best south
    foreach {name distance} $distances {
        if {$distance < [dict get $distances $best]} {
            set best $name
        }
    }
    return $best
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    fault "supply pin $name has a shape on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    if {[string match s_axis_* $name]} {
        set expected west
    } elseif {[string match m_axis_* $name]} {
        set expected east
    } else {
        set expected south
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fault "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge [side $box]
    if {$edge ne $expected} {
        fault "$name is on the $edge edge, expected $expected"
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} {
        fault "$name is on $layer"
    }
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$edge in {west east} && ($y < $band_bottom || $y > $band_top)} {
        fault "$name lies beside a macro row, outside the band"
    }
    if {$edge eq "south"} {
        set in_gap 0
        foreach left [lrange $south_boxes 0 end-1] right [lrange $south_boxes 1 end] {
            if {$x > [lindex $left 1] && $x < [lindex $right 0]} {
                set in_gap 1
            }
        }
        if {!$in_gap} {
            fault "$name is not in a gap of the south macro row"
        }
    }
    if {$name eq "clk"} {
        set nearest ""
        foreach left [lrange $south_boxes 0 end-1] right [lrange $south_boxes 1 end] {
            foreach end [list [lindex $left 1] [lindex $right 0]] {
                if {$nearest eq "" || abs($end - $middle) < abs($nearest - $middle)} {
                    set nearest $end
                }
            }
        }
        if {abs($x - $nearest) > 10.0} {
            fault [format "clk at x %.2f is not at the gap end nearest the middle (%.2f)" $x $nearest]
        }
    }
}

# routing layers: signal tracks on Metal1 to Metal5 on the cells' grid, TopMetal1 for the supply grid alone
set track_layers {}
foreach grid [$block getTrackGrids] {
    set layer [[$grid getTechLayer] getName]
    lappend track_layers $layer
    if {$layer eq "TopMetal1"} continue
    if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
        fault "routing tracks on $layer"
    }
    foreach {axis pitch} {X 0.48 Y 0.42} {
        set tracks [$grid getGrid$axis]
        set step [expr {[llength $tracks] > 1 ? [microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]] : 0}]
        if {abs($step - $pitch) > 1e-6} {
            fault "$layer has tracks every $step um along [string tolower $axis], expected $pitch"
        }
    }
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {$layer ni $track_layers} {
        fault "no routing tracks on $layer"
    }
}

set handle [open $placed_def]
set placed_text [read $handle]
close $handle
if {[string first TopMetal [section $placed_text NETS]] >= 0} {
    fault "signal wires run on TopMetal1 or TopMetal2"
}

# supply grid: nothing on TopMetal2, no straps on Metal2 to Metal4
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        fault "no supply net $net_name"
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                fault "$net_name has a shape on TopMetal2"
            } elseif {$layer in {Metal2 Metal3 Metal4} && max([microns [$box getDX]], [microns [$box getDY]]) > 10.0} {
                fault "$net_name has a strap on $layer"
            }
        }
    }
}

# scan: every flop is a scan flop on one of nine chains, traced through the buffers, hold delay cells and inverter
# pairs of repair
proc repeater_output {inst} {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $name] || [string match sg13g2_dlygate* $name]} {
        return [list X 0]
    }
    if {[string match sg13g2_inv_* $name]} {
        return [list Y 1]
    }
    return ""
}
proc scan_loads {net {inverted 0}} {
    set found {}
    set outputs {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
            lappend found [list $inst $inverted]
        } elseif {[$iterm isInputSignal] && [repeater_output $inst] ne ""} {
            lassign [repeater_output $inst] output flips
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lassign [scan_loads $next [expr {$inverted ^ $flips}]] more ports
                set found [concat $found $more]
                set outputs [concat $outputs $ports]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        lappend outputs [list [$bterm getName] $inverted]
    }
    return [list $found $outputs]
}
proc is_flop {master} {
    return [expr {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
}
set domain {}
foreach clock {clk reg_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domain [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
# spare flops for metal-only changes stay off the chains until a change uses them
set on_chain {}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    if {[regexp {^spare_[0-9]+_flop[0-9]$} [$inst getName]]} {
        incr spare_flops
        continue
    }
    incr flops
    if {[$master findMTerm SCD] eq "NULL"} {
        fault "[$inst getName] is not a scan flop"
    }
}
for {set chain 0} {$chain <= $main_chains} {incr chain} {
    set clock [expr {$chain < $main_chains ? "clk" : "reg_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while {1} {
        lassign [scan_loads $net] loads outputs
        if {![llength $loads]} break
        if {[llength $loads] > 1} {
            fault "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        lassign [lindex $loads 0] inst inverted
        set name [$inst getName]
        if {$inverted} {
            fault "chain $chain reaches $name inverted"
        }
        if {[dict exists $on_chain $name]} {
            fault "$name is on chains [dict get $on_chain $name] and $chain"
            break
        }
        dict set on_chain $name $chain
        if {![dict exists $domain $name] || [dict get $domain $name] ne $clock} {
            fault "$name on chain $chain is not clocked by $clock"
        }
        set last $inst
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {[list "scan_out\[$chain\]" 0] ni $outputs} {
        fault "chain $chain does not end at scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
        fault "chain $chain ends on the synchronizer stage [$last getName]"
    }
    note "chain $chain on $clock: $length flops"
}
note "$spare_flops spare flops on no chain"
if {[dict size $on_chain] != $flops} {
    fault "[expr {$flops - [dict size $on_chain]}] of $flops flops are on no chain"
}
foreach inst [$block getInsts] {
    if {![string match *first_stage* [$inst getName]] || ![is_flop [$inst getMaster]]} continue
    set readers {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend readers [[$iterm getInst] getName]
        }
    }
    if {[llength [lsort -unique $readers]] != 1} {
        fault "synchronizer stage [$inst getName] feeds [llength [lsort -unique $readers]] cells"
    }
}

if {$faults} {
    puts "check_floorplan: FAIL, $faults faults"
    exit 1
}
puts "check_floorplan: PASS"
exit 0
