# refused: gate en names the cut clear, which no cut line declares
# expect: unknown cut clear
cut	flag	pos	u_reg_file.error_flag
gate	nf	inv	A=cut:flag	Y=new:eco_nf
gate	en	or2	A=cut:clear	B=new:eco_nf	X=new:eco_en
flop	eco_cause	D=tie:0	ENABLE=new:eco_en	RESET_B=tie:1
