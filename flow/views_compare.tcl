source [file join [file dirname [info script]] backend.tcl]

set side [env_or FLOW_COMPARE_SIDE block]
set corner [env_or FLOW_COMPARE_CORNER slow]
set views [env_or FLOW_VIEWS $results/views]
set compare [env_or FLOW_COMPARE_DIR $results/views_compare]
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set ::clock_tree_built 1

# the routed block at one corner, or its timing model of that corner as the one cell of a wrapper
if {$side eq "block"} {
    read_db $results/9_final.odb
    read_liberty $cell_dir/sg13g2_stdcell_$suffix.lib
    foreach master $macro_masters {
        read_liberty [macro_view $master lib _$sram.lib]
    }
} elseif {$side eq "model"} {
    read_liberty $views/${design}_$suffix.lib
    read_verilog $compare/wrapper.v
    link_design ${design}_wrapper
} else {
    error "views_compare: unknown side '$side', expected block or model"
}
with_output_to_variable messages { read_sdc $compare/compare.sdc }
puts -nonewline $messages
if {[regexp {WARNING|ERROR} $messages]} {
    error "views_compare: $compare/compare.sdc does not read cleanly"
}
# the loads of the constraints count once the parasitics are read after them
if {$side eq "block"} {
    read_spef $views/${design}_$corner.spef
}

# clock arrival at the register of a path end, midway between early and late
proc register_latency {pin} {
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            set late [get_property $other arrival_max_rise]
            set early [get_property $other arrival_min_rise]
            return [format %.4f [expr {($late + $early) / 2}]]
        }
    }
    return none
}

proc figure {ends value_property pin_of} {
    if {![llength $ends]} {
        return {none none}
    }
    set end [lindex $ends 0]
    set latency none
    if {$::side eq "block"} {
        set latency [register_latency [{*}$pin_of $end]]
    }
    return [list [format %.4f [get_property $end $value_property]] $latency]
}

proc first_pin {end} {
    return [get_property [lindex [get_property $end points] 0] pin]
}

proc end_pin {end} {
    return [get_property $end endpoint]
}

# worst setup and hold slack from each input, and latest and earliest arrival at each output
set handle [open $compare/arcs.tsv]
set arcs [split [string trim [read $handle]] "\n"]
close $handle
set rows {}
foreach arc $arcs {
    lassign [split $arc "\t"] port direction clock
    set period [get_property [get_clocks $clock] period]
    if {$direction eq "input"} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $delay]
            lappend rows [list $port $clock $check {*}[figure $ends slack end_pin] $period]
        }
    } else {
        foreach {check delay} {late max early min} {
            set ends [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay $delay]
            lappend rows [list $port $clock $check {*}[figure $ends arrival first_pin] $period]
        }
    }
}

set handle [open $compare/${side}_$corner.tsv w]
foreach row $rows {
    lassign $row port clock check value latency period
    puts $handle [join [list $port $clock $check $value $period $latency] "\t"]
}
close $handle

# clock arrival at every register of each clock, the macros left out, and the spare flops, whose gate has its
# enable tied low and so passes no clock edge
if {$side eq "block"} {
    set handle [open $compare/clocks_$corner.tsv w]
    foreach clock [all_clocks] {
        set latencies {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {[[$inst getMaster] isBlock] || [regexp {^spare_[0-9]+_flop[0-9]$} [$inst getName]]} continue
            lappend latencies [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
        }
        set latencies [lsort -real $latencies]
        set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        set row [list [get_name $clock] [llength $latencies] [lindex $latencies 0] $mean [lindex $latencies end]]
        puts $handle [join $row "\t"]
    }
    close $handle
}
puts "views_compare: $side at $corner, [llength $rows] figures"
