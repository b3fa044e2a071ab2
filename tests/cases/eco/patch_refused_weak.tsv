# refused: the flop of u_inverse_wavelet.u_lifting_state.u_ram1.rdata[37] already drives about 980 um, and no free
# spare buf_2 keeps a part of its wire under 600 um, so a new load would lengthen a weak net over 600 um
# expect: would keep the weak driver
cut	far	pos	u_inverse_wavelet.u_lifting_state.u_ram1.rdata[37]
gate	g	inv	A=cut:far	Y=new:eco_w
flop	eco_test	D=new:eco_w	ENABLE=tie:1	RESET_B=tie:1
