include = ["signoff/htj2k_decoder.limits.toml", "signoff/htj2k_decoder_common.toml"]

# the base layout at the requirements' outline
[vars]
layout_dir = "build/layout"
views_dir = "build/views"
pin_contract = "views/htj2k_decoder_pins.csv"

# the 118 MHz grade: clk in func at 8.474 ns, on the layout built at 7.692 ns
[[mode]]
name = "func"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "func", CLK_PERIOD_NS = "8.474" }

[[mode]]
name = "shift"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/htj2k_decoder.sdc"]
vars = { SIGNOFF_MODE = "capture" }

[power]
mode = "func"
workload = "test=workload"

# the 130 MHz bound of 75 mW scaled to 118 MHz, so that the slower grade of the same layout keeps its own bound
[[goal]]
figure = "power_mw"
max = 68.1
