# hand-made change list for the routing stage: a buffered local net, a flop behind its clock gate stitched into
# clk chain 4, and a net of about 620 um from spare_20 to spare_19
create_net	eco_example_buffered
connect	spare_20_buf0	A	net18759
connect	spare_20_buf0	X	eco_example_buffered
connect	spare_20_and2	A	eco_example_buffered
connect	spare_20_and2	B	u_inverse_wavelet.u_wavelet_scheduler.slot_valid
create_net	eco_example_enable
connect	spare_20_and2	X	eco_example_enable
connect	spare_20_gate	GATE	eco_example_enable
connect	spare_20_buf1	A	eco_example_enable
create_net	eco_example_far
connect	spare_20_buf1	X	eco_example_far
connect	spare_19_nand2	A	eco_example_far
connect	spare_19_nand2	B	eco_example_far
connect	spare_20_flop0	D	eco_example_buffered
connect	spare_20_flop0	RESET_B	net1580
connect	spare_20_flop0	SCE	net2645
connect	spare_20_flop0	SCD	u_inverse_wavelet.u_wavelet_scheduler.slot_low_present
create_net	eco_example_stitch
connect	spare_20_flop0	Q	eco_example_stitch
connect	u_inverse_wavelet.u_wavelet_scheduler.slot_modes\[1\]$_DFF_P_	SCD	eco_example_stitch
connect	spare_20_or2	A	eco_example_stitch
