# spare clusters for metal-only changes, placed on a grid over the standard-cell area and fixed there
# sourced by the placement stage after global placement; writes spares_grid.txt into the results

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set row_height 3.78
set site_width 0.48

# reach of a cluster: 200 um to every register, less 15 um for the cluster's own extent and for legalization
set reach 185.0
set cluster_margin 20.0

# keep-outs for clusters: macros, their halos, the channels and the pin strips
# Registers that global placement left over a macro or a halo are not counted, since legalization moves them out.
set keepouts {}
set hard_keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    lappend keepouts $rect
    if {![$blockage isSoft]} {
        lappend hard_keepouts $rect
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set rect [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        lappend keepouts $rect
        lappend hard_keepouts $rect
    }
}

proc inside {x y margin boxes} {
    global core_left core_bottom core_right core_top
    if {$x < $core_left + $margin || $x > $core_right - $margin || $y < $core_bottom + $margin || $y > $core_top - $margin} {
        return 1
    }
    foreach box $boxes {
        lassign $box left bottom right top
        if {$x > $left - $margin && $x < $right + $margin && $y > $bottom - $margin && $y < $top + $margin} {
            return 1
        }
    }
    return 0
}

proc free_for_cluster {x y} {
    global cluster_margin keepouts
    return [expr {![inside $x $y $cluster_margin $keepouts]}]
}

# the band between the stripe-store rows, and the gaps between the macros of each row
set south_row {}
set north_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] <= $core_bottom + 1e-6} {
        lappend south_row [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]]]
    } elseif {[microns [$box yMax]] >= $core_top - $row_height} {
        lappend north_row [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
    }
}
if {[llength $south_row] == 0 || [llength $north_row] == 0} {
    error "spares: no macro row along the south or north edge"
}
set halo 20.0
set band_bottom [expr {[tcl::mathfunc::max {*}[lmap macro $south_row {lindex $macro 2}]] + $halo}]
set band_top [expr {[tcl::mathfunc::min {*}[lmap macro $north_row {lindex $macro 2}]] - $halo}]
set band_height [expr {$band_top - $band_bottom}]
set core_width [expr {$core_right - $core_left}]

# rows and columns of the band: the fewest points whose cell diagonal stays within the reach
set best {}
for {set rows 2} {$rows <= 10} {incr rows} {
    set half_height [expr {$band_height / $rows / 2}]
    if {$half_height >= $reach} continue
    set columns [expr {int(ceil($core_width / (2 * sqrt($reach ** 2 - $half_height ** 2))))}]
    if {$best eq "" || $rows * $columns < [lindex $best 0]} {
        set best [list [expr {$rows * $columns}] $rows $columns]
    }
}
lassign $best count band_rows band_columns
set pitch_x [expr {$core_width / $band_columns}]
set pitch_y [expr {$band_height / $band_rows}]
set grid_reach [expr {hypot($pitch_x, $pitch_y) / 2}]

set points {}
set dropped 0
for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
        set x [expr {$core_left + ($column + 0.5) * $pitch_x}]
        set y [expr {$band_bottom + ($row + 0.5) * $pitch_y}]
        if {![free_for_cluster $x $y]} {
            incr dropped
            continue
        }
        lappend points [list $x $y grid]
    }
}

# gaps between the macros of each stripe-store row, the row's height less the halos
foreach macro_row [list $south_row $north_row] edge {south north} {
    set macro_row [lsort -real -index 0 $macro_row]
    foreach left [lrange $macro_row 0 end-1] right [lrange $macro_row 1 end] {
        set gap_left [expr {[lindex $left 1] + $halo}]
        set gap_right [expr {[lindex $right 0] - $halo}]
        if {$gap_right - $gap_left < 2 * $cluster_margin} continue
        if {$edge eq "south"} {
            set gap_bottom $core_bottom
            set gap_top $band_bottom
        } else {
            set gap_bottom $band_top
            set gap_top $core_top
        }
        set half_height [expr {($gap_top - $gap_bottom) / 2}]
        set count [expr {int(ceil(($gap_right - $gap_left) / (2 * sqrt($reach ** 2 - $half_height ** 2))))}]
        for {set index 0} {$index < $count} {incr index} {
            set x [expr {$gap_left + ($index + 0.5) * ($gap_right - $gap_left) / $count}]
            lappend points [list $x [expr {($gap_bottom + $gap_top) / 2}] gap]
        }
    }
}

# registers after global placement, and the distance from each to its nearest point
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL" || [$master findMTerm D] eq "NULL"} continue
    lassign [$inst getLocation] x y
    set x [expr {[microns $x] + [microns [$master getWidth]] / 2}]
    set y [expr {[microns $y] + [microns [$master getHeight]] / 2}]
    if {[inside $x $y 0.0 $hard_keepouts]} continue
    lappend registers [list $x $y [$inst getName]]
}
set distances {}
foreach register $registers {
    lassign $register x y
    set least 1e9
    foreach point $points {
        set least [expr {min($least, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
    }
    lappend distances $least
}

proc nearest_point {x y} {
    global points
    set nearest 1e9
    foreach point $points {
        set nearest [expr {min($nearest, hypot([lindex $point 0] - $x, [lindex $point 1] - $y))}]
    }
    return $nearest
}

proc add_point {x y kind} {
    global points registers distances
    lappend points [list $x $y $kind]
    set updated {}
    foreach register $registers least $distances {
        lappend updated [expr {min($least, hypot([lindex $register 0] - $x, [lindex $register 1] - $y))}]
    }
    set distances $updated
}

# registers beyond the reach: a point for the farthest, where it reaches most of the others left out, and at
# least half the reach from every other point
set candidate_step 20.0
while 1 {
    set farthest -1
    set farthest_distance $reach
    foreach register $registers least $distances {
        if {$least > $farthest_distance} {
            set farthest [lsearch -exact $distances $least]
            set farthest_distance $least
        }
    }
    if {$farthest < 0} break
    lassign [lindex $registers $farthest] register_x register_y
    set uncovered {}
    foreach register $registers least $distances {
        if {$least > $reach} {
            lappend uncovered [lrange $register 0 1]
        }
    }
    set best {}
    for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + $candidate_step}]} {
        for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + $candidate_step}]} {
            if {hypot($dx, $dy) > $reach} continue
            set x [expr {$register_x + $dx}]
            set y [expr {$register_y + $dy}]
            if {![free_for_cluster $x $y] || [nearest_point $x $y] < $reach / 2} continue
            set reached 0
            foreach position $uncovered {
                if {hypot([lindex $position 0] - $x, [lindex $position 1] - $y) <= $reach} {
                    incr reached
                }
            }
            if {$best eq "" || $reached > [lindex $best 0]} {
                set best [list $reached $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place within $reach um of the register at $register_x $register_y"
    }
    add_point [lindex $best 1] [lindex $best 2] cover
}

# one more cluster for each control unit, nearest the middle of its registers
set control_units {
    u_reg_file.*
    u_segment_ingest.*
    u_segment_ingest.u_block_order.*
    u_inverse_wavelet.u_wavelet_scheduler.*
    u_output_stage.*
}
foreach unit $control_units {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach register $registers {
        lassign $register x y name
        if {![string match $unit $name]} continue
        if {$unit eq "u_segment_ingest.*" && [string match u_segment_ingest.u_block_order.* $name]} continue
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    if {$count == 0} {
        error "spares: no register of the control unit $unit"
    }
    set middle_x [expr {$sum_x / $count}]
    set middle_y [expr {$sum_y / $count}]
    set best {}
    for {set dx -$reach} {$dx <= $reach} {set dx [expr {$dx + $candidate_step}]} {
        for {set dy -$reach} {$dy <= $reach} {set dy [expr {$dy + $candidate_step}]} {
            set x [expr {$middle_x + $dx}]
            set y [expr {$middle_y + $dy}]
            if {![free_for_cluster $x $y] || [nearest_point $x $y] < $reach / 2} continue
            if {$best eq "" || hypot($dx, $dy) < [lindex $best 0]} {
                set best [list [expr {hypot($dx, $dy)}] $x $y]
            }
        }
    }
    if {$best eq ""} {
        error "spares: no free place for a cluster near the middle of $unit"
    }
    add_point [lindex $best 1] [lindex $best 2] control
}

set worst_distance [tcl::mathfunc::max {*}$distances]

# cluster contents: rows of cells from the bottom row up, with the tie cell that each input takes
set cluster_rows {
    {{flop0 sg13g2_sdfrbpq_1} {flop1 sg13g2_sdfrbpq_1}}
    {{mux2 sg13g2_mux2_1} {xor2 sg13g2_xor2_1} {nand2 sg13g2_nand2_1} {nor2 sg13g2_nor2_1} {and2 sg13g2_and2_1}
     {or2 sg13g2_or2_1}}
    {{inv0 sg13g2_inv_1} {inv1 sg13g2_inv_1} {aoi21 sg13g2_a21oi_1} {oai21 sg13g2_o21ai_1} {buf0 sg13g2_buf_2}
     {buf1 sg13g2_buf_2}}
    {{gate sg13g2_slgcp_1} {tielo0 sg13g2_tielo} {tielo1 sg13g2_tielo} {tielo2 sg13g2_tielo} {tielo3 sg13g2_tielo}
     {tiehi0 sg13g2_tiehi} {diode0 sg13g2_antennanp} {diode1 sg13g2_antennanp}}
}
set ties {
    tielo0 {flop0/D flop0/SCD flop0/SCE flop1/D flop1/SCD flop1/SCE gate/GATE}
    tielo1 {nand2/A nand2/B nor2/A nor2/B and2/A and2/B or2/A or2/B}
    tielo2 {inv0/A inv1/A mux2/A0 mux2/A1 mux2/S xor2/A xor2/B}
    tielo3 {aoi21/A1 aoi21/A2 aoi21/B1 oai21/A1 oai21/A2 oai21/B1 buf0/A buf1/A}
    tiehi0 {flop0/RESET_B flop1/RESET_B}
}
set tie_output {sg13g2_tielo L_LO sg13g2_tiehi L_HI}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set db [ord::get_db]

# clusters numbered from the south-west, row by row
set points [lsort -command {apply {{a b} {
    set row_a [expr {round([lindex $a 1] / 50.0)}]
    set row_b [expr {round([lindex $b 1] / 50.0)}]
    if {$row_a != $row_b} { return [expr {$row_a - $row_b}] }
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
}}} $points]

set row_orients {}
foreach row [$block getRows] {
    dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}

set grid_file [open $results/spares_grid.txt w]
puts $grid_file "cluster x_um y_um kind"
set index 0
set spare_cells {}
foreach point $points {
    lassign $point x y kind
    set prefix [format spare_%02d $index]

    # each row of cells centred on the point, on a row and on sites
    set row [expr {round(($y - [llength $cluster_rows] * $row_height / 2 - $core_bottom) / $row_height)}]
    puts $grid_file [format "%s %.2f %.2f %s" $prefix $x $y $kind]
    foreach cells $cluster_rows {
        set row_width 0.0
        foreach cell $cells {
            set row_width [expr {$row_width + [microns [[$db findMaster [lindex $cell 1]] getWidth]]}]
        }
        set cell_x [expr {$core_left + round(($x - $row_width / 2 - $core_left) / $site_width) * $site_width}]
        set cell_y [expr {$core_bottom + $row * $row_height}]
        set orient [dict get $row_orients [dbu $cell_y]]
        foreach cell $cells {
            lassign $cell name master_name
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation [dbu $cell_x] [dbu $cell_y]
            $inst setPlacementStatus FIRM
            lappend spare_cells $inst
            set cell_x [expr {$cell_x + [microns [$master getWidth]]}]
        }
        incr row
    }

    # ties, at most eight inputs each, on nets named apart from the tie cells
    foreach {tie loads} $ties {
        set tie_inst [$block findInst ${prefix}_$tie]
        set net [odb::dbNet_create $block ${prefix}_[string map {tielo low tiehi high} $tie]]
        [$tie_inst findITerm [dict get $tie_output [[$tie_inst getMaster] getName]]] connect $net
        foreach load $loads {
            lassign [split $load /] name pin
            [[$block findInst ${prefix}_$name] findITerm $pin] connect $net
        }
    }

    # the gate on the tree and scan_en, the flops behind it
    set gate [$block findInst ${prefix}_gate]
    [$gate findITerm CLK] connect $clock_net
    [$gate findITerm SCE] connect $scan_enable
    set gated_clock [odb::dbNet_create $block ${prefix}_gclk]
    [$gate findITerm GCLK] connect $gated_clock
    foreach flop {flop0 flop1} {
        [[$block findInst ${prefix}_$flop] findITerm CLK] connect $gated_clock
    }
    incr index
}
close $grid_file

# repair and the tree leave the logic cells and the tie nets alone; the gate and flops stay free for the tree
foreach inst $spare_cells {
    if {![string match *_gate [$inst getName]] && ![string match *_flop? [$inst getName]]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [regexp {^spare_[0-9]+_(low|high)[0-9]$} [$net getName]]} {
            $net setDoNotTouch 1
        }
    }
}

set spare_area 0.0
foreach inst $spare_cells {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "spares: band %.2f to %.2f um, %d rows at %.2f um, %d columns at %.2f um, %.1f um from a point to its cell's corner" \
    $band_bottom $band_top $band_rows $pitch_y $band_columns $pitch_x $grid_reach]
set kinds {grid 0 gap 0 cover 0 control 0}
foreach point $points {
    dict incr kinds [lindex $point 2]
}
puts [format "spares: %d clusters, %d on the grid (%d dropped in keep-outs), %d in the row gaps, %d for registers out of reach, %d for control units" \
    [llength $points] [dict get $kinds grid] $dropped [dict get $kinds gap] [dict get $kinds cover] [dict get $kinds control]]
puts [format "spares: farthest register %.1f um from the nearest point, reach %.1f um" $worst_distance $reach]
puts [format "spares: %d cells, %.0f um2" [llength $spare_cells] $spare_area]
