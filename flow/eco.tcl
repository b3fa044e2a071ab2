source [file join [file dirname [info script]] backend.tcl]

set source_stage [env_or FLOW_ECO_FROM 7_route]
set repair_args [env_or FLOW_REPAIR_ARGS {}]
set route_args [env_or FLOW_DROUTE_ARGS {}]
set setup_margin [env_or FLOW_ECO_SETUP_MARGIN 0.02]
set hold_margin [env_or FLOW_ECO_HOLD_MARGIN 0.03]
set rounds [env_or FLOW_ECO_ROUNDS 2]
set report $results/8_eco_report.txt
file delete $report $results/8_eco_drc.rpt

set ::clock_tree_built 1
open_backend_stage $source_stage
read_backend_constraints
set block [ord::get_db_block]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

proc timing_met {} {
    return [expr {[worst_slack -max] >= $::setup_margin && [worst_slack -min] >= $::hold_margin}]
}

# state before repair
proc snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]
    }
    return [list $cells $nets]
}

proc touched_nets {before} {
    lassign $before cells nets
    set touched {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [dict get $cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort [lmap iterm [$net getITerms] {iterm_name $iterm}]]} {
            dict set touched $name 1
        }
    }
    return [dict keys $touched]
}

extract_corners $results/8_eco_0
report_corners "routed, extracted" $report
report_paths $report

for {set round 1} {$round <= $rounds && ![timing_met]} {incr round} {
    remove_fillers
    set before [snapshot]
    global_route -start_incremental

    # only new and resized cells move
    # Cells are kept by name, since repair removes some.
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed [$inst getName]
        }
    }
    repair_timing -setup -setup_margin $setup_margin {*}$repair_args
    repair_timing -hold -hold_margin $hold_margin {*}$repair_args
    set changed [dict keys [dict filter [lindex [snapshot] 0] script {name value} {
        expr {![dict exists [lindex $before 0] $name] || [lindex [dict get [lindex $before 0] $name] 0] ne [lindex $value 0]}
    }]]
    set moving {}
    foreach name $changed {
        dict set moving $name 1
    }
    set locked {}
    foreach name $placed {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && ![dict exists $moving $name]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    connect_supplies

    set touched [touched_nets $before]
    foreach name $touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    append_report $report "eco round $round: [llength $changed] cells new or resized, [llength $touched] nets routed again"

    repair_antennas $diode_cell -ratio_margin 10
    detailed_route -output_drc $results/8_eco_drc.rpt -verbose 1 {*}$route_args
    filler_placement $fill_cells
    connect_supplies
    check_placement

    set antennas [check_antennas -report_file $results/8_eco_antenna.rpt]
    set handle [open $results/8_eco_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
    append_report $report "eco round $round: $violations router violations, $antennas antenna violations"

    # written ahead of extraction, which drops the router's patches
    write_def $results/8_eco.def
    save_stage 8_eco
    set saved 1

    extract_corners $results/8_eco_$round
    report_corners "eco round $round, extracted" $report
}
report_paths $report

if {![info exists saved]} {
    append_report $report "eco: the routed database is taken unchanged"
    file copy -force $results/$source_stage.def $results/8_eco.def
    file copy -force $results/$source_stage.odb $results/8_eco.odb

    # a copy keeps the source's date, which would leave the stage older than its inputs
    file mtime $results/8_eco.def [clock seconds]
    file mtime $results/8_eco.odb [clock seconds]
}
