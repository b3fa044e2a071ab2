source [file join [file dirname [info script]] setup.tcl]

set corners {slow fast}
set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C}
# the kit characterizes the SRAMs at -55 C for the fast corner
set sram_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode_cell sg13g2_antennanp
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# both corners in one session
proc read_corner_views {} {
    global cell_dir macro_masters corners corner_suffix sram_suffix
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner $cell_dir/sg13g2_stdcell_[dict get $corner_suffix $corner].lib
        foreach master $macro_masters {
            read_liberty -corner $corner [macro_view $master lib _[dict get $sram_suffix $corner].lib]
        }
    }
}

proc read_dont_use {} {
    global cell_dir
    set handle [open $cell_dir/dont_use.txt]
    set names [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    set_dont_use $names
}

proc open_backend_stage {name} {
    global results
    read_db $results/$name.odb
    read_corner_views
    read_dont_use
    read_tool_settings
}

# scan_en is left free so that shift paths are timed and repaired too, and hold between the clocks, which shift and
# capture time, is repaired in func
proc read_backend_constraints {} {
    set ::layout_test_hold 1
    read_constraints
    unset_case_analysis [get_ports scan_en]
}

proc clock_port_nets {} {
    set nets {}
    foreach name {clk reg_clk} {
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend nets [$bterm getNet]
        }
    }
    return $nets
}

# sram clock pins and their nets
proc sram_clock_pins {} {
    set clock_nets [clock_port_nets]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
            set net [[$inst findITerm GCLK] getNet]
            if {$net ne "NULL"} {
                lappend clock_nets $net
            }
        }
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && $net in $clock_nets} {
                lappend found $iterm $net
            }
        }
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# mean rising latency at a pin
proc pin_latency {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text all early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    error "no rising clock arrival at $pin in corner $corner"
}

# worst slacks by corner
proc report_corners {title report} {
    global corners
    set lines [list "$title"]
    foreach corner $corners {
        lappend lines [format "  %-5s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $corner \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
    }
    set handle [open $report a]
    puts $handle [join $lines "\n"]
    close $handle
    puts [join $lines "\n"]
}

proc report_paths {report} {
    global corners
    foreach corner $corners {
        report_checks -scenes $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
        report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 3 >> $report
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_design_area >> $report
}

proc append_report {report text} {
    set handle [open $report a]
    puts $handle $text
    close $handle
    puts $text
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

# tree cells below a net
proc tree_cells {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
            lappend found $inst {*}[tree_cells [output_net $inst]]
        }
    }
    return $found
}

# tree sinks below a net
proc tree_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[tree_sinks [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# extraction by corner
# The slow corner counts 12% more capacitance and the fast one 12% less, as the sign-off corners do.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set capacitance_scale {slow 1.12 fast 0.88}

proc extract_corners {stem} {
    global extraction_rules capacitance_scale corners
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $stem.spef
    set handle [open $stem.spef]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        set scale [dict get $capacitance_scale $corner]
        if {![regsub {\*C_UNIT\s+1\s+PF} $text "*C_UNIT $scale PF" scaled]} {
            error "extract: $stem.spef has no capacitance unit of 1 PF"
        }
        set handle [open ${stem}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
        read_spef -corner $corner ${stem}_$corner.spef
    }
}
