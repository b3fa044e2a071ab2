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
set channel_width 80.0
set pin_strip_height 20.0

# placement
set placement_density 0.70
