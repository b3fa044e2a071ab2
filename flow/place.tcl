source [file join [file dirname [info script]] setup.tcl]

set step $::env(FLOW_PLACE_STEP)
source $::env(FLOW_OUTLINE)
set density $placement_density

if {$step eq "global"} {
    # a first timing-driven placement, which also drops the synthesis buffers, gives the scan chains their order
    open_stage 4_pdn
    read_constraints
    global_placement -timing_driven -routability_driven -density $density

    # The memory test controller is kept beside the coefficient writer, in the band's middle, from where its
    # broadcast reaches the collars of both macro rows. Left free, its register bus pulls it south to the register
    # file. The box is centred on the writer's registers after the first placement.
    set block [ord::get_db_block]
    set x_sum 0
    set y_sum 0
    set writer_registers 0
    set controller {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match {u_coefficient_writer.*} $name]} {
            set box [$inst getBBox]
            incr x_sum [$box xCenter]
            incr y_sum [$box yCenter]
            incr writer_registers
        } elseif {[string match {u_memory_test.*} $name]} {
            lappend controller $inst
        }
    }
    if {$writer_registers == 0 || [llength $controller] == 0} {
        error "place: no coefficient writer or memory test controller instance"
    }
    set core [$block getCoreArea]
    set half [dbu [expr {$memory_test_box / 2.0}]]
    set x_centre [expr {min(max($x_sum / $writer_registers, [$core xMin] + $half), [$core xMax] - $half)}]
    set y_centre [expr {min(max($y_sum / $writer_registers, [$core yMin] + $half), [$core yMax] - $half)}]
    set region [odb::dbRegion_create $block memory_test]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {$x_centre - $half}] [expr {$y_centre - $half}] \
        [expr {$x_centre + $half}] [expr {$y_centre + $half}]
    set group [odb::dbGroup_create $region memory_test]
    foreach inst $controller {
        $group addInst $inst
    }
    puts [format "place: %d controller instances in a %.0f um box centred on %d writer registers at %.1f %.1f um" \
        [llength $controller] $memory_test_box $writer_registers [microns $x_centre] [microns $y_centre]]
    global_placement -incremental -timing_driven -routability_driven -density $density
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
