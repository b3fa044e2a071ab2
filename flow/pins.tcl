source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set contract $::env(FLOW_PIN_CONTRACT)

# pin shape of release 1.1: minimum width, 0.72 um into the die
set pin_depth 0.72
set edges {south east north west}
set edge_direction {south VERTICAL north VERTICAL east HORIZONTAL west HORIZONTAL}

# ports of the netlist
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    dict set ports [$bterm getName] $bterm
}

# rows of the pin contract
set faults {}
set rows {}
set handle [open $contract]
set line_number 0
set header_seen 0
while {[gets $handle line] >= 0} {
    incr line_number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {!$header_seen} {
        if {$line ne "edge,position_um,pin,layer"} {
            lappend faults "line $line_number: header '$line', expected edge,position_um,pin,layer"
        }
        set header_seen 1
        continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 4} {
        lappend faults "line $line_number: '$line' does not have four fields"
        continue
    }
    lassign $fields edge position name layer_name
    set layer [$tech findLayer $layer_name]
    if {$edge ni $edges} {
        lappend faults "line $line_number: $name is on edge '$edge'"
        continue
    }
    if {![string is double -strict $position]} {
        lappend faults "line $line_number: $name has position '$position'"
        continue
    }
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        lappend faults "line $line_number: $name is on '$layer_name', which is no routing layer"
        continue
    }
    if {[$layer getDirection] ne [dict get $edge_direction $edge]} {
        lappend faults "line $line_number: $name on the $edge edge is on $layer_name, which runs [$layer getDirection]"
        continue
    }
    if {![dict exists $ports $name]} {
        lappend faults "line $line_number: $name is no port of the netlist"
        continue
    }
    if {[dict exists $rows $name]} {
        lappend faults "line $line_number: $name has a second row"
        continue
    }

    # the pin's centre must lie on a track of its layer
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
    if {[lsearch -exact -integer -sorted $tracks [dbu $position]] < 0} {
        lappend faults "line $line_number: $name at $position um is off the $layer_name track grid"
        continue
    }
    dict set rows $name [list $edge $position $layer_name]
}
close $handle
if {!$header_seen} {
    lappend faults "$contract has no header"
}
foreach name [dict keys $ports] {
    if {![dict exists $rows $name]} {
        lappend faults "port $name has no row"
    }
}
if {[llength $faults]} {
    foreach fault $faults {
        puts "pins: FAULT $fault"
    }
    error "pins: $contract refused with [llength $faults] faults"
}

# every pin at its row's edge, position and layer
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
dict for {name row} $rows {
    lassign $row edge position layer_name
    set width [microns [[$tech findLayer $layer_name] getWidth]]
    switch $edge {
        south { set location [list $position [expr {$pin_depth / 2}]] }
        north { set location [list $position [expr {$die_height - $pin_depth / 2}]] }
        west  { set location [list [expr {$pin_depth / 2}] $position] }
        east  { set location [list [expr {$die_width - $pin_depth / 2}] $position] }
    }
    set size [expr {$edge in {south north} ? [list $width $pin_depth] : [list $pin_depth $width]}]
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

# pin order read back from the database, which must give the contract's rows
set order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pins: [$bterm getName] has no single pin shape"
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set box [$shape getBox]
    set distances [list south [expr {[$box yMin] - [$die yMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        north [expr {[$die yMax] - [$box yMax]}] west [expr {[$box xMin] - [$die xMin]}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    set position [microns [expr {$edge in {south north} ? [$box xCenter] : [$box yCenter]}]]
    set layer_name [[$shape getTechLayer] getName]
    if {[list $edge [format %.3f $position] $layer_name] ne \
        [list [lindex [dict get $rows [$bterm getName]] 0] [format %.3f [lindex [dict get $rows [$bterm getName]] 1]] \
         [lindex [dict get $rows [$bterm getName]] 2]]} {
        error "pins: [$bterm getName] was placed at $edge $position $layer_name, not at its row"
    }
    lappend order [list [lsearch $edges $edge] $position $edge [$bterm getName] $layer_name]
}
set handle [open $::env(FLOW_PIN_ORDER) w]
puts $handle "# generated by flow/pins.tcl"
puts $handle "edge,position_um,pin,layer"
foreach entry [lsort -integer -index 0 [lsort -real -index 1 $order]] {
    lassign $entry rank position edge name layer_name
    puts $handle [format "%s,%.3f,%s,%s" $edge $position $name $layer_name]
}
close $handle
puts "pins: [dict size $rows] pins placed from $contract"

save_stage 2_pins
