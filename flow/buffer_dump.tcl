set database $::env(FLOW_BUFFER_DB)
set output $::env(FLOW_BUFFER_DUMP)

read_db $database
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set handle [open $output.tmp w]
puts $handle "design [$block getName] $database"

# masters in use
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    puts $handle [format "master %s %.4f %d %d" $name $area [$master isBlock] [$master isSequential]]
}

# cells at the centre of their outline, in microns
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $handle [format "inst %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
}

# signal and clock nets with their ports and pins
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    puts $handle "net [$net getName] [$net getSigType]"
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        puts $handle [format "port %s %s %.3f %.3f" [$bterm getName] [$bterm getIoType] \
            [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
    }
    foreach iterm [$net getITerms] {
        puts $handle "pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$iterm getIoType]"
    }
}
puts $handle "end"
close $handle
file rename -force $output.tmp $output
