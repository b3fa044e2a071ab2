set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results $::env(FLOW_RESULTS)
set cell_dir $::env(FLOW_CELLS)
set sdc_file $::env(FLOW_SDC)
set design htj2k_decoder
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $results

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# the views that sign-off reads: the flow platform's, and the kit's for a macro that the platform lacks
proc macro_view {master folder suffix} {
    global kit platform
    foreach root [list $platform $kit/sg13g2_sram] {
        if {[file exists $root/$folder/$master$suffix]} {
            return $root/$folder/$master$suffix
        }
    }
    error "no $folder view of $master"
}

proc read_layout_views {} {
    global platform macro_masters
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef [macro_view $master lef .lef]
    }
}

proc read_timing_views {} {
    global cell_dir macro_masters
    read_liberty $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach master $macro_masters {
        read_liberty [macro_view $master lib _slow_1p08V_125C.lib]
    }
}

# the stage fails on any object that the constraints name but the design lacks
proc read_constraints {} {
    global sdc_file
    with_output_to_variable messages { read_sdc $sdc_file }
    puts -nonewline $messages
    if {[regexp {WARNING|ERROR} $messages]} {
        error "constraints: $sdc_file does not read cleanly"
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

# the stage fails on an unconstrained endpoint, a port without a delay or an unclocked register
proc check_constraints {} {
    with_output_to_variable messages { check_setup -verbose }
    puts -nonewline $messages
    if {[string trim $messages] ne ""} {
        error "constraints: check_setup is not clean"
    }
}

# settings that only the layout tool in use takes, from its own file
proc read_tool_settings {} {
    set file [env_or FLOW_TOOL_SETTINGS ""]
    if {$file ne ""} {
        uplevel #0 [list source $file]
    }
}

proc open_stage {name} {
    global results
    read_db $results/$name.odb
    read_timing_views
    read_tool_settings
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
}

# supplies of cells and macros
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}
    global_connect
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set_thread_count $::env(FLOW_THREADS)

# setup of the enables at the clock gates
proc report_clock_gating {title report} {
    set gates [get_cells -quiet -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"]
    if {[llength $gates] == 0} {
        error "$title: no clock gate in the design"
    }
    set pins [get_pins -of_objects $gates -filter "name == GATE"]
    set worst 1e9
    set negative 0
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack > 1e29} continue
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            incr negative
        }
    }
    set line [format "clock gating %s: %d gates, worst enable setup slack %.3f ns, %d below zero" $title \
        [llength $gates] $worst $negative]
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
    report_checks -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
}
