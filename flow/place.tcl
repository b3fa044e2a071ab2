source [file join [file dirname [info script]] setup.tcl]

set step $::env(FLOW_PLACE_STEP)
source $::env(FLOW_OUTLINE)
set density $placement_density

if {$step eq "global"} {
    # a first timing-driven placement, which also drops the synthesis buffers, gives the scan chains their order
    open_stage 4_pdn
    read_constraints
    global_placement -timing_driven -routability_driven -density $density
    save_stage 5_1_global

} elseif {$step eq "final"} {
    open_stage 5_2_scan
    read_constraints
    source [file join [file dirname [info script]] spares.tcl]
    connect_supplies

    # scan_en is left free here so that it gets a buffer tree and its paths are timed
    unset_case_analysis [get_ports scan_en]
    check_constraints

    global_placement -incremental -timing_driven -routability_driven -density $density
    estimate_parasitics -placement
    repair_design
    detailed_placement

    # the paths before setup repair show where the logic itself is too deep
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint \
        -format end -digits 3 > $results/5_place_unrepaired.txt
    report_checks -path_delay max -group_path_count 10 -format full -fields {cap fanout} -digits 3 >> $results/5_place_unrepaired.txt
    report_worst_slack -max -digits 3 >> $results/5_place_unrepaired.txt
    report_tns -digits 3 >> $results/5_place_unrepaired.txt

    # setup repair on placed wires, so that long nets across the band get their buffers here
    # pins are not swapped and no logic is rebuilt, which keeps the equivalence check of this netlist quick.
    repair_timing -setup -skip_pin_swap
    detailed_placement
    connect_supplies
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }

    # scan_en must reach its thousands of scan flops through buffers
    set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
    set fanout [llength [$scan_enable getITerms]]
    if {$fanout > 8} {
        error "place: scan_en drives $fanout pins without a buffer tree"
    }

    # setup at the slow corner, with the derates and uncertainty of the constraints
    estimate_parasitics -placement
    set report $results/5_place_timing.txt
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
    report_worst_slack -max -digits 3 >> $report
    report_tns -digits 3 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_clock_gating placement $report
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_design_area

    write_verilog $results/5_place.v
    write_def $results/5_place.def
    save_stage 5_place

} else {
    error "place: unknown step '$step', expected global or final"
}
