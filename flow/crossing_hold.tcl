# hold between clk and reg_clk in one test mode at one corner, from the hand-off views
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(FLOW_VIEWS)
set cell_dir $::env(FLOW_CELLS)
set mode $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set suffix [dict get {fast fast_1p32V_m40C slow slow_1p08V_125C} $corner]
# the kit characterizes the SRAMs at -55 C for the fast corner
set sram_suffix [dict get {fast fast_1p32V_m55C slow slow_1p08V_125C} $corner]

read_liberty $cell_dir/sg13g2_stdcell_$suffix.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${master}_$sram_suffix.lib
}
read_verilog $views/htj2k_decoder.v
link_design htj2k_decoder
read_spef $views/htj2k_decoder_$corner.spef

# the view's driving cells name the slow library, which the fast corner does not load
set handle [open $views/htj2k_decoder_$mode.sdc]
set kept [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*set_driving_cell\s}]
close $handle
set sdc $::env(FLOW_RESULTS)/${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle [join $kept "\n"]
close $handle
read_sdc $sdc

foreach {from to} {reg_clk clk clk reg_clk} {
    set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 1]
    if {[llength $paths] == 0} {
        error "crossing-hold: no hold path from $from to $to in $mode at $corner"
    }
    set path [lindex $paths 0]
    puts [format "crossing-hold %s %s %s to %s: worst hold slack %.3f ns at %s" $mode $corner $from $to \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
report_checks -path_delay min -from [get_clocks reg_clk] -to [get_clocks clk] -format full_clock_expanded -digits 3
