include = ["signoff/htj2k_decoder_130.limits.toml", "signoff/htj2k_decoder_common.toml"]

# the base layout at the requirements' outline
[vars]
layout_dir = "build/layout"
views_dir = "build/views"
pin_contract = "views/htj2k_decoder_pins.csv"

# the 130 MHz grade: clk in func at 7.692 ns, on the layout built at 7.692 ns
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

[[goal]]
figure = "power_mw"
max = 75
