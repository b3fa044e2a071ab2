source [file join [file dirname [info script]] backend.tcl]

# capacity kept back from global routing for the detailed router, from the layout's settings
source $::env(FLOW_OUTLINE)
set layer_adjustments [env_or FLOW_LAYER_ADJUST $route_layer_adjustments]
set stop_after [env_or FLOW_ROUTE_STOP detailed]
set repair_args [env_or FLOW_REPAIR_ARGS {}]
set route_args [env_or FLOW_DROUTE_ARGS {}]
set setup_margin [env_or FLOW_SETUP_MARGIN 0.0]
set hold_margin [env_or FLOW_HOLD_MARGIN 0.05]
set wns_limit [env_or FLOW_ROUTE_WNS_LIMIT -0.1]
set force [env_or FLOW_ROUTE_FORCE 0]
set end_iteration [env_or FLOW_DROUTE_END_ITER 64]
set report $results/7_route_report.txt
file delete $report

set ::clock_tree_built 1
open_backend_stage 6_cts
read_backend_constraints
set block [ord::get_db_block]
set db [ord::get_db]

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# a diode beside each input, since the abstract that the chip reads has no antenna values
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [dbu 2])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 4])}]
    set diode [odb::dbInst_create $block [$db findMaster $diode_cell] port_diode_[incr diodes]]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
}
connect_supplies
detailed_placement
check_placement
append_report $report "route: $diodes port diodes"

# global route and repair
proc overflow_of {log} {
    set total 0
    foreach line [split $log "\n"] {
        if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line all overflow]} {
            set total $overflow
        }
    }
    return $total
}

proc route_globally {results name} {
    with_output_to_variable log {
        global_route -guide_file $results/$name.guide -congestion_iterations 50 \
            -congestion_report_file $results/${name}_congestion.rpt -allow_congestion -verbose
    }
    puts $log
    return [overflow_of $log]
}

set overflow [route_globally $results 7_1_groute]
estimate_parasitics -global_routing
report_corners "global route, overflow $overflow" $report

global_route -start_incremental
repair_design {*}$repair_args
repair_timing -setup -setup_margin $setup_margin {*}$repair_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_args
detailed_placement
connect_supplies
global_route -end_incremental

# fresh route for the guides
set overflow [route_globally $results 7_1_groute]
estimate_parasitics -global_routing
report_corners "global route after repair, overflow $overflow" $report
report_paths $report
save_stage 7_1_groute

# judge the global route; overflow always stops the stage, missed timing unless forced
if {$overflow > 0} {
    set message "route: global route has overflow $overflow with adjustments $layer_adjustments"
    if {!$force} {
        error $message
    }
    append_report $report "$message; routed in detail all the same"
}
set wns [worst_slack -max]
set hold [worst_slack -min]
if {$wns < $wns_limit || $hold < $wns_limit} {
    set message [format "route: global route has setup wns %.3f, hold wns %.3f (limit %.3f)" $wns $hold $wns_limit]
    if {!$force} {
        error $message
    }
    append_report $report "$message; routed in detail all the same"
}
if {$stop_after eq "global"} {
    append_report $report "route: stopped after global route"
    exit
}

# antenna repair
repair_antennas $diode_cell -ratio_margin 10
check_placement

# fill cells, no decap
filler_placement $fill_cells
connect_supplies
check_placement

detailed_route -output_drc $results/7_route_drc.rpt -droute_end_iter $end_iteration -verbose 1 {*}$route_args

set antennas [check_antennas -report_file $results/7_route_antenna.rpt]
set violations 0
if {[file exists $results/7_route_drc.rpt]} {
    set handle [open $results/7_route_drc.rpt]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $handle]]]
    close $handle
}
append_report $report "route: $violations router violations, $antennas antenna violations"

write_def $results/7_route.def
save_stage 7_route

# extracted timing, after the database is written, since extraction drops the router's patches
extract_corners $results/7_route
report_corners "detailed route, extracted" $report
report_paths $report
