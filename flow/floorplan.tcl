source [file join [file dirname [info script]] setup.tcl]

read_layout_views
read_timing_views
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_constraints

# enables of the synthesized netlist against the early gate clock, before any wire is placed
file delete $results/1_floorplan_gating.txt
report_clock_gating synthesis $results/1_floorplan_gating.txt
check_constraints

set block [ord::get_db_block]
set row_height 3.78
set site_width 0.48

# outline, macro spacing, keep-outs and channels of the layout being built
source $::env(FLOW_OUTLINE)
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

# starting utilization of this netlist in the core
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# macros by master and instance path
proc macros_of {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set stripe_macros [macros_of RM_IHPSG13_1P_512x64* *u_stripe_store.u_ram*]
set segment_macros [macros_of RM_IHPSG13_2P_512x32* *u_segment_buffer.u_ram*]
set state_macros [macros_of RM_IHPSG13_1P_512x64* *u_lifting_state.u_ram*]
if {[llength $stripe_macros] != 6 || [llength $segment_macros] != 2 || [llength $state_macros] != 2} {
    error "floorplan: expected 6 stripe, 2 segment and 2 lifting-state macros"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

proc snap_down {value origin step} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}]
}

# orientation first, then the lower left corner of the placed outline
proc put_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-48s %-4s at %9.2f %9.2f" [$inst getName] $orient $x $y]
}

# stripe-store rows: level 1 along the north edge facing south, levels 2 to 5 along the south edge facing north
set stripe_width [microns [[[lindex $stripe_macros 0] getMaster] getWidth]]
set stripe_height [microns [[[lindex $stripe_macros 0] getMaster] getHeight]]
set columns [list $core_left \
    [snap_down [expr {($core_left + $core_right - $stripe_width) / 2}] $core_left $site_width] \
    [snap_down [expr {$core_right - $stripe_width}] $core_left $site_width]]
set north_y [snap_down [expr {$core_top - $stripe_height}] $core_bottom $row_height]
foreach inst [lrange $stripe_macros 0 2] x $columns {
    put_macro $inst $x $north_y R0
}
foreach inst [lrange $stripe_macros 3 5] x $columns {
    put_macro $inst $x $core_bottom MX
}

# back-to-back pairs in the band, segment buffer in the west half and lifting state in the east half
set band_bottom [expr {$core_bottom + $stripe_height}]
set band_top $north_y
set band_middle [expr {($band_bottom + $band_top) / 2}]
foreach pair [list $segment_macros $state_macros] centre [list \
        [expr {$core_left + ($core_right - $core_left) / 4}] \
        [expr {$core_left + 3 * ($core_right - $core_left) / 4}]] {
    set width [microns [[[lindex $pair 0] getMaster] getWidth]]
    set height [microns [[[lindex $pair 0] getMaster] getHeight]]
    set x [snap_down [expr {$centre - $width / 2}] $core_left $site_width]
    set upper_y [snap_down [expr {$band_middle + $pair_gap / 2}] $core_bottom $row_height]
    set lower_y [snap_down [expr {$upper_y - $pair_gap - $height}] $core_bottom $row_height]
    put_macro [lindex $pair 0] $x $upper_y MX
    put_macro [lindex $pair 1] $x $lower_y R0
}

# macros must sit inside the core without overlap
set placed [concat $stripe_macros $segment_macros $state_macros]
foreach inst $placed {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < $core_left - 1e-6 || [microns [$box yMin]] < $core_bottom - 1e-6 ||
            [microns [$box xMax]] > $core_right + 1e-6 || [microns [$box yMax]] > $core_top + 1e-6} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        set near [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
                [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst $placed {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    set core [$block getCoreArea]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# channels at the ends of the back-to-back pairs
# The lower macro of a pair faces south, but the logic that it feeds lies north and west of the pair, so its
# buses climb past the pair's ends on Metal2 and Metal4. Soft blockages keep the placer's cells out of those
# channels, and repair and clock buffers can still be legalized into them.
foreach pair [list $segment_macros $state_macros] widths [list [dict get $channel_widths segment] [dict get $channel_widths state]] {
    lassign $widths west_width east_width
    set top [[lindex $pair 0] getBBox]
    set bottom [[lindex $pair 1] getBBox]
    set channel_bottom [expr {[microns [$bottom yMin]] - $macro_halo}]
    set channel_top [expr {[microns [$top yMax]] + $macro_halo}]
    set pair_left [expr {[microns [$top xMin]] - $macro_halo}]
    set pair_right [expr {[microns [$top xMax]] + $macro_halo}]
    set strip_left [expr {$pair_left - $west_width}]
    set strip_right [expr {$pair_right + $east_width}]
    foreach {left right} [list $strip_left $pair_left $pair_right $strip_right] {
        set blockage [odb::dbBlockage_create $block [dbu $left] [dbu $channel_bottom] [dbu $right] [dbu $channel_top]]
        $blockage setSoft
    }
    puts [format "floorplan: channels of %.1f and %.1f um at the west and east ends of %s, y %.2f to %.2f" \
        $west_width $east_width [[lindex $pair 0] getName] $channel_bottom $channel_top]

    # the lower macro's buses turn west and east right in front of its pins, so cells keep off a strip there too
    set strip [odb::dbBlockage_create $block [dbu $strip_left] [dbu [expr {$channel_bottom - $pin_strip_height}]] \
        [dbu $strip_right] [dbu $channel_bottom]]
    $strip setSoft
    puts [format "floorplan: strip of %.1f um in front of the pins of %s" $pin_strip_height [[lindex $pair 1] getName]]

    # where the band above a pair is narrow, the upper macro's buses turn just as close in front of its pins
    if {$upper_pin_strip_height > 0} {
        set strip [odb::dbBlockage_create $block [dbu $strip_left] [dbu $channel_top] \
            [dbu $strip_right] [dbu [expr {$channel_top + $upper_pin_strip_height}]]]
        $strip setSoft
        puts [format "floorplan: strip of %.1f um in front of the pins of %s" $upper_pin_strip_height \
            [[lindex $pair 0] getName]]
    }
}

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
# TopMetal1 tracks serve the supply straps alone
make_tracks TopMetal1

# signals stay on Metal5 and below, Metal1 only inside the cells
$block setMinRoutingLayer [[[$block getTech] findLayer Metal2] getRoutingLevel]
$block setMaxRoutingLayer [[[$block getTech] findLayer Metal5] getRoutingLevel]

write_def $results/1_floorplan.def
save_stage 1_floorplan
