design = "design.json"

[files]
synth = "build/synth/htj2k_decoder.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]", "m_axis_tdata[15]", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]", "m_axis_tdata[42]", "m_axis_tdata[43]", "m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]", "m_axis_tdata[58]", "m_axis_tdata[59]", "m_axis_tdata[60]", "m_axis_tdata[61]", "m_axis_tdata[62]", "m_axis_tdata[63]"]
reason = "the top six bits of each 16-bit sample lane are zero by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]", "s_axis_tkeep"]
reason = "register addresses are word aligned, no register field is wider than 16 bits, and Lcup alone sets a packet's length"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# the project's own margin below the specification's 3% per rail
[[goal]]
figure = "ir_drop_pct"
max = 1.5

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.request", "u_reg_bridge.released"]
reason = "request and acknowledge levels of the register handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write", "u_reg_port.port_addr", "u_reg_port.port_wdata", "u_reg_bridge.held_rdata"]
reason = "access words held stable while the request or acknowledge that selects them is high"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and are released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "in test the reset synchronizers pass the pin through, so scan controls the resets"

# the pin contract of the layout, which pin placement reads, is a byte copy of the order written from its routed
# database
[[rebuilt]]
committed = "$pin_contract"
built = "$views_dir/htj2k_decoder_pins.csv"

# the kit's extra rules run on one core for hours at this size; a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# the latency test against a wrong pairing and a longer sample path; its limit sits two cycles above the measured 24,
# so one added stage is shown against a limit of 24 and three against the specification's 26
[[fault]]
name = "latency_pairing_group_before"
patch = "tests/faults/latency_pairing_group_before.patch"
command = "tests/latency/run.sh"
says = "beats take more than 26 cycles after the last store read of their own unit"

[[fault]]
name = "latency_three_output_registers"
patch = "tests/faults/latency_three_output_registers.patch"
command = "tests/latency/run.sh"
says = "beats take more than 26 cycles after the last store read of their own unit"

[[fault]]
name = "latency_one_output_register"
patch = "tests/faults/latency_one_output_register.patch"
command = "tests/latency/run.sh +threshold=24"
says = "beats take more than 24 cycles after the last store read of their own unit"

# unit clock gates whose enable misses an input event; the unit's assertion on its enable stops the bench
[[fault]]
name = "gating_cleanup_descriptor"
patch = "tests/faults/gating_cleanup_descriptor.patch"
fails = "bench"

[[fault]]
name = "gating_wavelet_register_write"
patch = "tests/faults/gating_wavelet_register_write.patch"
fails = "bench"

[[fault]]
name = "gating_stripe_release"
patch = "tests/faults/gating_stripe_release.patch"
fails = "bench"
