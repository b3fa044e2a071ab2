# refused: the flop of u_inverse_wavelet.u_dequantizer.hold[0][0][14] already drives about 880 um, and every spare
# lies at least 140 um off its wire, so a new load, or a buffer taking it, would lengthen a weak net over 600 um
cut	far	pos	u_inverse_wavelet.u_dequantizer.hold[0][0][14]
gate	g	inv	A=cut:far	Y=new:eco_w
flop	eco_test	D=new:eco_w	ENABLE=tie:1	RESET_B=tie:1
