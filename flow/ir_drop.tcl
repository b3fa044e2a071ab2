source [file join [file dirname [info script]] setup.tcl]

set layout_dir $::env(FLOW_POWER_LAYOUT)
set out $::env(FLOW_POWER_DIR)
set activity [env_or FLOW_POWER_ACTIVITY ""]
set limit_pct [env_or FLOW_IR_LIMIT_PCT ""]
set reference [env_or FLOW_IR_REFERENCE ""]
set supply_volts 1.2
file mkdir $out

# inputs are judged before the long steps
if {![string is double -strict $limit_pct] || $limit_pct <= 0.0 || $limit_pct > 3.0} {
    error "ir: limit '$limit_pct' is no share of the supply above 0% and within the specification's 3% per rail"
}
if {$activity eq ""} {
    error "ir: no activity given, and a drop from the timer's default toggle rates is no figure of any run"
}
if {![file exists $activity]} {
    error "ir: activity $activity does not exist"
}
if {$reference ne "" && ![file exists $reference]} {
    error "ir: sign-off's report $reference does not exist, so there is no drop to compare with"
}
puts "ir: activity $activity"
puts [format "ir: limit %.3f%% of %.2f V per rail" $limit_pct $supply_volts]

read_layout_views
read_def $::env(FLOW_POWER_DEF)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
    read_liberty [macro_view $master lib _typ_1p20V_25C.lib]
}
read_spef $layout_dir/typ.spef
read_sdc $layout_dir/ports.sdc

if {[string match *.vcd $activity]} {
    read_vcd -scope $::env(FLOW_POWER_SCOPE) $activity
} else {
    source $activity
}

# simulated activity on the cell pins, to the bar of the power run
set pins 0
set annotated 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ni {input output} || [$pin net] eq "NULL"} continue
        incr pins
        if {[lindex [get_property $pin activity] 2] in {vcd saif user}} {
            incr annotated
        }
    }
}
puts [format "ir: %.2f%% of %d cell pins annotated" [expr {100.0 * $annotated / $pins}] $pins]
if {$annotated < 0.98 * $pins} {
    error "ir: only $annotated of $pins cell pins have simulated activity"
}
set design_total [lindex [sta::design_power [sta::cmd_scene]] 3]
puts [format "ir: total power %.4f mW at the typical corner" [expr {$design_total * 1e3}]]

# The supplies are fed at the block's pins, which must be the TopMetal1 straps that the chip's grid lands on. A
# pin on any other layer would feed the rail from a place that the chip does not.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ir: no net $name"
    }
    set shapes 0
    foreach terminal [$net getBTerms] {
        foreach pin [$terminal getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ne "TopMetal1"} {
                    error "ir: pin [$terminal getName] of $name has a shape on $layer"
                }
                incr shapes
            }
        }
    }
    if {$shapes == 0} {
        error "ir: $name has no block pin"
    }
    puts "ir: $name fed at $shapes pin shapes on TopMetal1"
}

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# worst drop at a cell or macro pin, from the solver's voltage of every pin
set handle [open $out/ir.txt w]
set worst_pct 0.0
set worst_net ""
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
    set rail [expr {$name eq "VDD" ? $supply_volts : 0.0}]
    set drop_volts -1.0
    set place ""
    set reader [open $out/$name.voltage.csv]
    gets $reader
    while {[gets $reader line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {abs($rail - $volts)}]
        if {$drop > $drop_volts} {
            set drop_volts $drop
            set place "$instance/$terminal at ($x, $y)"
        }
    }
    close $reader
    if {$drop_volts < 0.0} {
        error "ir: $out/$name.voltage.csv holds no pin"
    }
    set drop_pct [expr {100.0 * $drop_volts / $supply_volts}]
    puts [format "ir: %s worst drop %.3f mV, %.4f%% of %.2f V, at %s" $name [expr {$drop_volts * 1e3}] $drop_pct \
        $supply_volts $place]
    puts $handle [format "%s_mv %.6f\n%s_pct %.6f" $name [expr {$drop_volts * 1e3}] $name $drop_pct]
    if {$drop_pct > $worst_pct || $worst_net eq ""} {
        set worst_pct $drop_pct
        set worst_net $name
    }
}
puts $handle [format "worst_net %s\nworst_pct %.6f\ntotal_mw %.6f" $worst_net $worst_pct [expr {$design_total * 1e3}]]
close $handle

# the same activity through sign-off's ir check, where its figure is given
if {$reference ne ""} {
    package require json
    set handle [open $reference]
    set figures [dict get [json::json2dict [read $handle]] figures]
    close $handle
    if {![dict exists $figures ir_drop_pct]} {
        error "ir: $reference has no figure ir_drop_pct"
    }
    set theirs [dict get $figures ir_drop_pct]
    # sign-off rounds its figure to 0.0001 points and the solver writes voltages to 1 uV, so beyond 0.0002
    # points the two methods differ
    set margin 0.0002
    set verdict [expr {abs($worst_pct - $theirs) <= $margin ? "PASS" : "FAIL"}]
    puts [format "ir: %.4f%% on %s against sign-off's %.4f%% of %s, %+.4f points: %s" $worst_pct $worst_net \
        $theirs $reference [expr {$worst_pct - $theirs}] $verdict]
    if {$verdict ne "PASS"} {
        error "ir: the drop differs from sign-off's by more than [format %.4f $margin] points"
    }
}

if {$worst_pct > $limit_pct} {
    error [format "ir: %s drops %.4f%%, above the limit of %.3f%%" $worst_net $worst_pct $limit_pct]
}
puts [format "ir: worst rail %s, %.4f%% within %.3f%%: PASS" $worst_net $worst_pct $limit_pct]
