# refused: 24 mux2 gates around the segment ingest, more than its clusters within reach hold
# expect: no free spare mux2 within 500 um
cut	zr0	pos	u_segment_ingest.zero_reason[0]
cut	zr1	pos	u_segment_ingest.zero_reason[1]
cut	zr2	pos	u_segment_ingest.zero_reason[2]
gate	m1	mux2	A0=cut:zr0	A1=cut:zr1	S=cut:zr2	X=new:eco_m1
gate	m2	mux2	A0=new:eco_m1	A1=cut:zr1	S=cut:zr2	X=new:eco_m2
gate	m3	mux2	A0=new:eco_m2	A1=cut:zr1	S=cut:zr2	X=new:eco_m3
gate	m4	mux2	A0=new:eco_m3	A1=cut:zr1	S=cut:zr2	X=new:eco_m4
gate	m5	mux2	A0=new:eco_m4	A1=cut:zr1	S=cut:zr2	X=new:eco_m5
gate	m6	mux2	A0=new:eco_m5	A1=cut:zr1	S=cut:zr2	X=new:eco_m6
gate	m7	mux2	A0=new:eco_m6	A1=cut:zr1	S=cut:zr2	X=new:eco_m7
gate	m8	mux2	A0=new:eco_m7	A1=cut:zr1	S=cut:zr2	X=new:eco_m8
gate	m9	mux2	A0=new:eco_m8	A1=cut:zr1	S=cut:zr2	X=new:eco_m9
gate	m10	mux2	A0=new:eco_m9	A1=cut:zr1	S=cut:zr2	X=new:eco_m10
gate	m11	mux2	A0=new:eco_m10	A1=cut:zr1	S=cut:zr2	X=new:eco_m11
gate	m12	mux2	A0=new:eco_m11	A1=cut:zr1	S=cut:zr2	X=new:eco_m12
gate	m13	mux2	A0=new:eco_m12	A1=cut:zr1	S=cut:zr2	X=new:eco_m13
gate	m14	mux2	A0=new:eco_m13	A1=cut:zr1	S=cut:zr2	X=new:eco_m14
gate	m15	mux2	A0=new:eco_m14	A1=cut:zr1	S=cut:zr2	X=new:eco_m15
gate	m16	mux2	A0=new:eco_m15	A1=cut:zr1	S=cut:zr2	X=new:eco_m16
gate	m17	mux2	A0=new:eco_m16	A1=cut:zr1	S=cut:zr2	X=new:eco_m17
gate	m18	mux2	A0=new:eco_m17	A1=cut:zr1	S=cut:zr2	X=new:eco_m18
gate	m19	mux2	A0=new:eco_m18	A1=cut:zr1	S=cut:zr2	X=new:eco_m19
gate	m20	mux2	A0=new:eco_m19	A1=cut:zr1	S=cut:zr2	X=new:eco_m20
gate	m21	mux2	A0=new:eco_m20	A1=cut:zr1	S=cut:zr2	X=new:eco_m21
gate	m22	mux2	A0=new:eco_m21	A1=cut:zr1	S=cut:zr2	X=new:eco_m22
gate	m23	mux2	A0=new:eco_m22	A1=cut:zr1	S=cut:zr2	X=new:eco_m23
gate	m24	mux2	A0=new:eco_m23	A1=cut:zr1	S=cut:zr2	X=new:eco_m24
flop	eco_test	D=new:eco_m24	ENABLE=tie:1	RESET_B=tie:1
