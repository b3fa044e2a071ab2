# release 1.3 at the requirements' outline: 52% starting utilization, frozen with the RTL

# 413 rows of 6,557 sites
set die_width 3167.64
set die_height 1583.82
set core_left 10.08
set core_bottom 11.34
set core_width 3147.36
set core_height 1561.14

# the clock gates of release 1.1 replace the enable multiplexers, so its netlist fills the frozen core to
# about 50%, against 52% in release 1.0
set utilization_range {0.47 0.54}
set die_area_range {5000000 5030000}

# macros, keep-outs and channels
set pair_gap 5.04
set macro_halo 20.0
# soft channels at the west and east ends of each macro pair
set channel_widths {segment {80.0 80.0} state {80.0 80.0}}
# strips in front of the macros' pins, where their buses turn west and east. The upper lifting-state macro's read
# bus turns west 35 um above its pin edge, beside the stripe store's, and cells placed there left 5 to 43 tracks of
# overflow at global route, so the upper macros get a strip too.
set pin_strip_height 20.0
set upper_pin_strip_height 20.0

# placement
# side of the box that holds the memory test controller beside the coefficient writer, um
set memory_test_box 200.0
set placement_density 0.55

# routing
# Capacity kept back from global routing for the detailed router. Metal2 and Metal3 carry the cells' pin access,
# so they keep the most, and a global route that leaves it free takes the detailed router less than half as long.
# With the memory test's cells, repair at global route left two horizontal gcell edges one track over, 35 um above
# the west end of the upper lifting-state macro's pin edge, where its read bus turns west beside the stripe store's.
# Metal3 keeps back 0.4 there, which routed with no overflow (0.45 still left the two). With the lane masks of the
# stripe store, the same global route left three vertical edges over on Metal2 and Metal4 west of the lifting-state
# pair, where its read buses climb past the pair's west end, and 0.6 and 0.1 on those layers routed with none.
set route_layer_adjustments {Metal2 0.6 Metal3 0.4 Metal4 0.1 Metal5 0.15}
