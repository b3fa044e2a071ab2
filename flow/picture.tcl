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
