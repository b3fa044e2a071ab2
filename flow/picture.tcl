source [file join [file dirname [info script]] setup.tcl]

read_layout_views
read_def $::env(FLOW_PICTURE_DEF)
set stem $::env(FLOW_PICTURE)
file mkdir [file dirname $stem]

# cells, macros and pins without any wiring, then the grid alone over the macros
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] ${stem}_place.png
save_image -width 1200 -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    -display_option {Instances/StdCells/* false} ${stem}_grid.png



# cells over the die at a known scale, and a drawing of a ring around each spare cluster for ImageMagick
set die [[ord::get_db_block] getDieArea]
set width 1200
save_image -width $width -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] \
    -display_option {Instances/StdCells/* true} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
    -display_option [list "Instances/Physical/Fill cell" false] ${stem}_die.png
set scale [expr {double($width) / [$die xMax]}]
set clusters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    dict lappend clusters $cluster [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set handle [open ${stem}_spares.mvg w]
puts $handle "fill none stroke red stroke-width 2"
dict for {cluster points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach {x y} $points {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {[llength $points] / 2}]
    set x [expr {$sum_x / $count * $scale}]
    set y [expr {([$die yMax] - $sum_y / $count) * $scale}]
    puts $handle [format "circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 7}] $y]
}
close $handle
puts "picture: [dict size $clusters] spare clusters marked"

# spares that an ECO connected: a ring around each cluster that gave cells, a dot on each cell
if {[info exists ::env(FLOW_PICTURE_USED)]} {
    set handle [open $::env(FLOW_PICTURE_USED)]
    set used {}
    foreach line [split [read $handle] "\n"] {
        if {$line ne "" && ![string match "#*" $line]} {
            lappend used [lindex $line 0]
        }
    }
    close $handle
    set handle [open ${stem}_used.mvg w]
    set rings {}
    foreach name $used {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no instance $name of $::env(FLOW_PICTURE_USED)"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 * $scale}]
        set y [expr {([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale}]
        puts $handle [format "fill yellow stroke none circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 2}] $y]
        regexp {^(spare_[0-9]+)_} $name -> cluster
        dict set rings $cluster 1
    }
    foreach cluster [dict keys $rings] {
        set sum_x 0.0
        set sum_y 0.0
        set points [dict get $clusters $cluster]
        foreach {x y} $points {
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [expr {[llength $points] / 2}]
        set x [expr {$sum_x / $count * $scale}]
        set y [expr {([$die yMax] - $sum_y / $count) * $scale}]
        puts $handle [format "fill none stroke red stroke-width 3 circle %.1f,%.1f %.1f,%.1f" $x $y [expr {$x + 12}] $y]
    }
    close $handle
    puts "picture: [llength $used] used spare cells in [dict size $rings] clusters marked"
}
