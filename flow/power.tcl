source [file join [file dirname [info script]] setup.tcl]

set step [env_or FLOW_POWER_STEP power]
set layout_dir $::env(FLOW_POWER_LAYOUT)
set out $::env(FLOW_POWER_DIR)
set layout_def $::env(FLOW_POWER_DEF)
file mkdir $layout_dir $out

read_layout_views
read_def $layout_def
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty [macro_view $master lib _typ_1p20V_25C.lib]
}

if {$step eq "layout"} {
    # typical parasitics from the kit's rules, whose first model is the typical one
    define_process_corner -ext_model_index 0 typ
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $layout_dir/typ.spef

    # Only the drivers and loads of the ports are kept for power. A pin of a clock network takes its activity
    # from the clock definition before the simulation, so with the clocks in place a gated clock that stands
    # still would count as running. The constraints are read plainly, because openroad's
    # with_output_to_variable returns an error instead of raising it.
    set ::env(SIGNOFF_MODE) func
    set ::clock_tree_built 1
    read_sdc $sdc_file
    if {[lsort [lmap clock [all_clocks] { get_name $clock }]] ne {clk reg_clk}} {
        error "power: $sdc_file does not give the clocks clk and reg_clk"
    }
    write_sdc -no_timestamp -digits 6 $layout_dir/func.sdc
    set handle [open $layout_dir/func.sdc]
    set lines [split [read $handle] "\n"]
    close $handle
    set kept [lsearch -all -inline -regexp $lines {^(set_driving_cell|set_load)\s}]
    if {[llength [lsearch -all $kept set_load*]] == 0 || [llength [lsearch -all $kept set_driving_cell*]] == 0} {
        error "power: $layout_dir/func.sdc has no port loads or no driving cells"
    }

    # read_vcd wants a clock, and a virtual one has no network
    lappend kept "create_clock -name activity -period [get_property [get_clocks clk] period]"
    set handle [open $layout_dir/ports.sdc w]
    puts $handle [join $kept "\n"]
    close $handle
    puts [format "power: %s, %d port constraints" $layout_dir/ports.sdc [llength $kept]]

} elseif {$step eq "power"} {
    set activity $::env(FLOW_POWER_ACTIVITY)
    read_spef $layout_dir/typ.spef
    read_sdc $layout_dir/ports.sdc

    # activity of a simulation (VCD, scope of the block) or a Tcl file that sets it pin by pin
    if {[string match *.vcd $activity]} {
        read_vcd -scope $::env(FLOW_POWER_SCOPE) $activity
    } else {
        source $activity
    }

    # every signal pin of a cell should take its activity from the simulation, not from propagation
    set origins [dict create]
    set pins 0
    set missing [open $out/unannotated.txt w]
    set table [open $out/instances.tsv w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    set sums {0.0 0.0 0.0 0.0}
    foreach inst [sta::network_leaf_instances] {
        if {[$inst liberty_cell] ne "NULL"} {
            foreach pin [get_pins -of_objects $inst] {
                if {[get_property $pin direction] ni {input output} || [$pin net] eq "NULL"} continue
                set origin [lindex [get_property $pin activity] 2]
                dict incr origins $origin
                incr pins
                if {$origin ni {vcd saif user}} {
                    puts $missing "[get_full_name $pin] $origin"
                }
            }
        }

        # one line a leaf instance, in watts
        set figures [sta::instance_power $inst [sta::cmd_scene]]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$figures] \t]
        set sums [lmap sum $sums figure $figures { expr {$sum + $figure} }]
    }
    close $table
    close $missing

    set annotated 0
    dict for {origin count} $origins {
        puts [format "power: %7d pins with activity of origin %s" $count $origin]
        if {$origin in {vcd saif user}} {
            incr annotated $count
        }
    }
    report_power > $out/report_power.txt
    lassign $sums internal switching leakage total
    puts [format "power: total %.4f mW (internal %.4f, switching %.4f, leakage %.5f)" \
        [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
    puts [format "power: %.2f%% of %d cell pins annotated" [expr {100.0 * $annotated / $pins}] $pins]

    # the timer's own total, against which the instance table is summed
    lassign [sta::design_power [sta::cmd_scene]] design_internal design_switching design_leakage design_total
    set handle [open $out/total.txt w]
    puts $handle [format "design_mw %.9f\ninternal_mw %.9f\nswitching_mw %.9f\nleakage_mw %.9f" \
        [expr {$design_total * 1e3}] [expr {$design_internal * 1e3}] [expr {$design_switching * 1e3}] \
        [expr {$design_leakage * 1e3}]]
    puts $handle [format "annotated_pins %d\npins %d" $annotated $pins]
    close $handle

    # The loads of the SRAM data outputs (about 2,400 pins) show no origin, because the macros' Liberty gives
    # those outputs clock-edge arcs, so the bar stands below them.
    if {$annotated < 0.98 * $pins} {
        error "power: only $annotated of $pins cell pins have simulated activity, see $out/unannotated.txt"
    }

} else {
    error "power: unknown step '$step', expected layout or power"
}
