# compact derivative: the same block in a 2:1 outline sized for 65% starting utilization

# (959,484 um2 of cells + 1,502,120 um2 of macros) / 0.65 = 3,787,083 um2 of core, 363 rows of 5,769 sites
set die_width 2789.64
set die_height 1394.82
set core_left 10.08
set core_bottom 11.34
set core_width 2769.12
set core_height 1372.14

# rows rounded up leave the start just under 65%
set utilization_range {0.64 0.66}
set die_area_range {0 4000000}

# macros, keep-outs and channels
set pair_gap 5.04
set macro_halo 20.0
# soft channels at the west and east ends of each macro pair; the read data of the lower lifting-state macro
# climb past the west end of its pair to the wavelet logic above it
set channel_widths {segment {80.0 80.0} state {120.0 80.0}}
# strips in front of the macros' pins, where their buses turn west and east; the band above and below each pair is
# 270 to 300 um, so the upper macros' buses turn as close to their pins as the lower macros' do. The upper
# lifting-state macro's buses turn west up to 40 um above its pin edge, where 20 um strips left one to six tracks over
# at the macro's west corner.
set pin_strip_height 30.0
set upper_pin_strip_height 30.0

# placement
# side of the box that holds the memory test controller beside the coefficient writer, um
set memory_test_box 200.0
set placement_density 0.70

# routing
# Capacity kept back from global routing for the detailed router, less than in release 1.3 on every layer. The
# buses of the lifting-state and segment macros turn at the corners of their pairs' pin edges with one to three
# tracks too few there, while Metal3 to Metal5 are less than half used over the block.
# With the memory test's cells the placed core is a point fuller, and global routing overflowed by one track at five
# vertical gcell edges (three on Metal2, two on Metal4) among the wavelet scheduler's cells and at two read buses, so
# the vertical layers keep back less. The netlist with the stripe store's lane masks left one or two tracks over at the
# west corner of the upper lifting-state macro, horizontal on Metal3 and vertical on Metal4, with the 30 um strips as
# well, so Metal3 to Metal5 keep back less again.
set route_layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4 0.0 Metal5 0.05}
