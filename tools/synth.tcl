# gatesyn tools/synth.tcl OUT_DIR CELL_DIR SOURCES..
lassign $argv out_dir cell_dir
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set threads [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]
file mkdir $out_dir

# approved cells and macros
set dont_use {}
set handle [open $cell_dir/dont_use.txt]
foreach name [split [read $handle] "\n"] {
    if {$name ne ""} { lappend dont_use $name }
}
close $handle
read_liberty -dont_use $dont_use $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib

# macro views as sign-off finds them: the flow platform's first, then the kit's
proc macro_view {master folder suffix} {
    foreach root [list $::platform $::kit/sg13g2_sram] {
        if {[file exists $root/$folder/$master$suffix]} {
            return $root/$folder/$master$suffix
        }
    }
    error "no $folder view of $master"
}
foreach master $macro_masters {
    read_liberty [macro_view $master lib _slow_1p08V_125C.lib]
}

# wires of the process
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
foreach master $macro_masters {
    read_lef -library [macro_view $master lef .lef]
}

# design
read_rtl -top htj2k_decoder -parameter LANES=2 $sources
set_thread_count $threads

# registers stay as written so that the layout's registers pair with the RTL's
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ties
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# func mode constraints, with the synthesis variant of the reset bound and the gate lead
set SIGNOFF_MODE func
set ::synthesis 1
read_sdc -read_dir /opt/signoff constraints/htj2k_decoder.sdc

# bank gates on the timed enables, with test enable; the register bridge's crossing registers and the
# register port's words stay on enables, and enables from the other clock keep their multiplexer by the
# crossing exceptions
set_clock_gating -cells sg13g2_slgcp_1 -except {u_reg_bridge.* u_reg_port.*}

synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results > $out_dir/results.txt
report_results
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/htj2k_decoder.v
