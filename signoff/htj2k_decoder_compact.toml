include = ["signoff/htj2k_decoder_compact.limits.toml", "signoff/htj2k_decoder_common.toml"]

# the compact derivative's layout, views and pin contract
[vars]
layout_dir = "build/layout_compact"
views_dir = "build/views_compact"
pin_contract = "views/htj2k_decoder_compact_pins.csv"

# clk in func at 7.692 ns, the grade that the derivative is laid out and signed off at
[[mode]]
name = "func"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_NS = "7.692" }

[[mode]]
name = "shift"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "capture" }

# the bench runs at the design file's 8.474 ns, so the workload for power is run again at the grade's period
[power]
mode = "func"
workload = "test=workload +period_ns=7.692"

# no more than release 1.3 draws at 130 MHz on the requirements' outline (run R5)
[[goal]]
figure = "power_mw"
max = 72.40
