source [file join [file dirname [info script]] backend.tcl]

set cluster_size [env_or FLOW_CTS_CLUSTER_SIZE 8]
set cluster_diameter [env_or FLOW_CTS_CLUSTER_DIAMETER 60]
set tree_args [env_or FLOW_CTS_ARGS {}]
set repair_args [env_or FLOW_REPAIR_ARGS {}]
set setup_margin [env_or FLOW_SETUP_MARGIN 0.0]
set hold_margin [env_or FLOW_HOLD_MARGIN 0.05]
set offset_tolerance 0.1
set delay_steps 16
set report $results/6_cts_report.txt
file delete $report

open_backend_stage 5_place
read_backend_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# port buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
detailed_placement
connect_supplies

# sram offset from the liberty views
set offset_command [list [env_or PYTHON python3] [file join [file dirname [info script]] sram_hold.py] \
    --flops $cell_dir/approved.txt]
foreach corner $corners {
    lappend offset_command --corner $corner $cell_dir/sg13g2_stdcell_[dict get $corner_suffix $corner].lib \
        [env_or FLOW_SRAM_HOLD_MARGIN_[string toupper $corner] [expr {$corner eq "slow" ? 0.1 : 0.05}]] \
        [expr {$corner eq "slow" ? 0.15 : 0.08}]
    foreach master $macro_masters {
        lappend offset_command --sram $corner [macro_view $master lib _[dict get $sram_suffix $corner].lib]
    }
}
set target {}
foreach line [split [string trim [exec {*}$offset_command]] "\n"] {
    lassign $line corner offset hold hold_pin launch launch_pin
    dict set target $corner $offset
    set text [format "sram offset %s: hold %.3f ns at %s, launch %.3f ns at %s, offset %.3f ns" \
        $corner $hold $hold_pin $launch $launch_pin $offset]
    append_report $report $text
}
foreach corner $corners {
    if {![dict exists $target $corner]} {
        error "cts: no sram offset for corner $corner"
    }
}

# sram clock pins off the register tree
set detached [sram_clock_pins]
if {[llength $detached] == 0} {
    error "cts: no sram clock pin on a clock net"
}
set groups {}
foreach {iterm net} $detached {
    dict lappend groups [$net getName] $iterm
    $iterm disconnect
}

# register tree
set tree_options [list -buf_list $clock_buffers -root_buf sg13g2_buf_8 \
    -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter -balance_levels {*}$tree_args]
# a limit on the distance between buffers deepens the tree here, so it is only given on request
if {[env_or FLOW_CTS_BUFFER_DISTANCE ""] ne ""} {
    lappend tree_options -distance_between_buffers $::env(FLOW_CTS_BUFFER_DISTANCE)
}
clock_tree_synthesis {*}$tree_options
report_cts -out_file $results/6_cts_tree.txt
foreach net [clock_port_nets] {
    set fanout [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$fanout > $cluster_size} {
        error "cts: clock net [$net getName] drives $fanout pins without a tree"
    }
}

proc driver_location {net} {
    set core [[ord::get_db_block] getCoreArea]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set box [[$driver getInst] getBBox]
    } else {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    }
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [dbu 10])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [dbu 10])}]
    return [list $x $y]
}

# sram branch from each original net
set branch_nets {}
set branch_roots {}
set branch_source {}
set index 0
dict for {net_name iterms} $groups {
    set net [$block findNet $net_name]
    set root [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] sram_clock_root_$index]
    set branch [odb::dbNet_create $block sram_clock_$index]
    $root setLocation {*}[driver_location $net]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $net
    [$root findITerm X] connect $branch
    foreach iterm $iterms {
        $iterm connect $branch
    }
    lappend branch_nets $branch
    lappend branch_roots $root
    dict set branch_source $root $net_name
    incr index
}
connect_supplies
detailed_placement
clock_tree_synthesis -clk_nets [lmap net $branch_nets {$net getName}] {*}$tree_options
report_cts -out_file $results/6_cts_branch.txt

set ::clock_tree_built 1
read_backend_constraints
estimate_parasitics -placement

# registers wired to each macro's pins, followed through gates
# The reference of a branch is the clock of the registers that launch into its macros and capture from them,
# wherever these sit in the tree, so that a register moved behind a gate moves the reference with it.
proc pin_inst {pin} {
    set name [get_full_name $pin]
    return [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
}

proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        if {[get_property $pin is_register_clock] && ![[[pin_inst $pin] getMaster] isBlock]} {
            lappend found [get_full_name $pin]
        }
    }
    return [lsort -unique $found]
}

proc macro_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm isClocked]} continue
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            lappend pins [iterm_name $iterm]
        }
    }
    return $pins
}

set macro_launch {}
set macro_capture {}
set neighbours {}
dict for {net_name iterms} $groups {
    set pins {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $macro_launch $name]} continue
        set launch [register_clock_pins [get_fanin -to [get_pins [macro_pins $inst input]] -flat -startpoints_only]]
        set capture {}
        foreach end [get_fanout -from [get_pins [macro_pins $inst output]] -flat -endpoints_only] {
            set end_inst [pin_inst $end]
            if {[[$end_inst getMaster] isSequential] && ![[$end_inst getMaster] isBlock]} {
                foreach end_iterm [$end_inst getITerms] {
                    if {[$end_iterm isClocked]} {
                        lappend capture [iterm_name $end_iterm]
                    }
                }
            }
        }
        set capture [lsort -unique $capture]
        if {[llength $launch] == 0 || [llength $capture] == 0} {
            error "cts: $name has [llength $launch] launching and [llength $capture] capturing registers"
        }
        dict set macro_launch $name $launch
        dict set macro_capture $name $capture
        lappend pins {*}$launch {*}$capture
    }
    dict set neighbours $net_name [lsort -unique $pins]
}

# offset of each group
proc group_offsets {groups neighbours corner} {
    set offsets {}
    dict for {net_name iterms} $groups {
        set pins [dict get $neighbours $net_name]
        set sum 0.0
        foreach pin $pins {
            set sum [expr {$sum + [pin_latency $pin $corner]}]
        }
        set latest -1e9
        foreach iterm $iterms {
            set latest [expr {max($latest, [pin_latency [iterm_name $iterm] $corner])}]
        }
        dict set offsets $net_name [expr {$sum / [llength $pins] - $latest}]
    }
    return $offsets
}

proc delay_cell {gap} {
    return [expr {$gap > 0.3 ? "sg13g2_buf_1" : "sg13g2_buf_2"}]
}

proc insert_delay {cell pins name location} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net \
        -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]]]
    estimate_parasitics -placement
    return $buffer
}

# delay on the early side
# A late branch behind a clock gate is only reported, since delaying its registers would skew them against the rest.
set port_nets [lmap net [clock_port_nets] {$net getName}]
for {set step 0} {$step < $delay_steps} {incr step} {
    set late {}
    set early {}
    foreach corner $corners {
        dict for {net_name offset} [group_offsets $groups $neighbours $corner] {
            set gap [expr {[dict get $target $corner] - $offset}]
            if {$gap > 0.0} {
                dict set late $net_name [expr {max($gap, [expr {[dict exists $late $net_name] ? [dict get $late $net_name] : 0.0}])}]
            } elseif {$gap < -$offset_tolerance} {
                dict incr early $net_name
            }
        }
    }
    set changed 0
    foreach root $branch_roots {
        set net_name [dict get $branch_source $root]
        set net [$block findNet $net_name]
        if {[dict exists $late $net_name] && $net_name in $port_nets} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![string match sram_clock_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
                    lappend loads [iterm_name $iterm]
                }
            }
            set cell [delay_cell [dict get $late $net_name]]
            insert_delay $cell [get_pins $loads] register_clock_delay_$step [driver_location $net]
            append_report $report [format "cts: sram branch of %s %.3f ns late, %s added at the register tree's root" \
                $net_name [dict get $late $net_name] $cell]
            set changed 1
        } elseif {[dict exists $early $net_name] && [dict get $early $net_name] == [llength $corners]} {
            insert_delay sg13g2_buf_2 [get_pins [$root getName]/A] sram_clock_delay_$step [driver_location $net]
            append_report $report "cts: sram branch of $net_name early at every corner, sg13g2_buf_2 added at its root"
            set changed 1
        }
    }
    if {!$changed} break
}
dict for {net_name gap} $late {
    if {$net_name ni $port_nets} {
        append_report $report [format "cts: sram pins behind %s stay %.3f ns short of their offset" $net_name $gap]
    }
}

# the branch stays as built
foreach root $branch_roots {
    foreach inst [concat $root [tree_cells [[$root findITerm X] getNet]]] {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach inst [$block getInsts] {
    if {[string match register_clock_delay_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# port budgets follow the tree
read_backend_constraints
estimate_parasitics -placement
report_corners "after the tree" $report

# endpoints that the tree leaves short, before any repair, at the slow corner
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -format end -digits 3 > $results/6_cts_unrepaired.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 3 >> $results/6_cts_unrepaired.txt

repair_timing -setup -setup_margin $setup_margin {*}$repair_args
repair_timing -hold -hold_margin $hold_margin {*}$repair_args
detailed_placement
connect_supplies
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair" $report
report_clock_gating "clock tree" $report

# macro pins against the hold margin, both corners
set macro_inputs {}
dict for {name launch} $macro_launch {
    lappend macro_inputs {*}[macro_pins [$block findInst $name] input]
}
set short {}
foreach pin $macro_inputs {
    set slack [get_property [get_pins $pin] slack_min]
    if {$slack ne "" && $slack < $hold_margin - 0.0005} {
        lappend short [format "%s %.3f" $pin $slack]
    }
}
foreach corner $corners {
    report_checks -scenes $corner -path_delay min -to [get_pins $macro_inputs] -group_path_count 3 -digits 3 \
        -format end >> $report
}
if {[llength $short]} {
    append_report $report "cts: [llength $short] macro pins below the hold margin of $hold_margin ns:\n  [join [lrange $short 0 19] "\n  "]"
    error "cts: [llength $short] macro pins below the hold margin"
}
append_report $report "cts: every macro input pin meets the hold margin of $hold_margin ns at both corners"

# registers below a net
proc register_sinks {net} {
    set found {}
    foreach iterm [tree_sinks $net] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getName] in {sg13g2_lgcp_1 sg13g2_slgcp_1}} {
            lappend found {*}[register_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lappend found $iterm
        }
    }
    return $found
}

# tree report
proc report_tree {groups target report} {
    global corners
    set handle [open $report a]
    set registers {}
    foreach net [clock_port_nets] {
        dict set registers [$net getName] [lmap iterm [register_sinks $net] {iterm_name $iterm}]
    }
    foreach corner $corners {
        puts $handle "corner $corner"
        dict for {clock pins} $registers {
            set latencies [lmap pin $pins {pin_latency $pin $corner}]
            puts $handle [format "  %-8s %5d registers, latency %.3f to %.3f ns, mean %.3f ns" $clock [llength $pins] \
                [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
                [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
        }
        dict for {net_name offset} [group_offsets $groups $::neighbours $corner] {
            puts $handle [format "  sram pins from %-20s offset %.3f ns (target %.3f)" $net_name $offset \
                [dict get $target $corner]]
        }
        dict for {net_name iterms} $groups {
            foreach iterm $iterms {
                puts $handle [format "    %-56s %.3f ns" [iterm_name $iterm] [pin_latency [iterm_name $iterm] $corner]]
            }
        }
        dict for {name launch} $::macro_launch {
            set launch_latencies [lmap pin $launch {pin_latency $pin $corner}]
            set capture_latencies [lmap pin [dict get $::macro_capture $name] {pin_latency $pin $corner}]
            puts $handle [format "  macro %-48s launch %4d registers %.3f to %.3f ns, capture %4d registers %.3f to %.3f ns" \
                $name [llength $launch_latencies] [tcl::mathfunc::min {*}$launch_latencies] \
                [tcl::mathfunc::max {*}$launch_latencies] [llength $capture_latencies] \
                [tcl::mathfunc::min {*}$capture_latencies] [tcl::mathfunc::max {*}$capture_latencies]]
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni {sg13g2_lgcp_1 sg13g2_slgcp_1}} continue
            set latencies [lmap iterm [register_sinks [[$inst findITerm GCLK] getNet]] {pin_latency [iterm_name $iterm] $corner}]
            if {[llength $latencies]} {
                puts $handle [format "  gated by %-40s %5d registers, latency %.3f to %.3f ns" [$inst getName] \
                    [llength $latencies] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
            }
        }
    }
    close $handle
    foreach corner $corners {
        report_clock_skew -scenes $corner -digits 3 >> $report
        report_clock_latency -scenes $corner -digits 3 >> $report
    }
}
report_tree $groups $target $report
report_paths $report

write_def $results/6_cts.def
write_verilog $results/6_cts.v
save_stage 6_cts
