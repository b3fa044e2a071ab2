# expected shape of the error cause patch, written by hand on the 1.2 netlist
# The cuts drop_set and cause_read stand for nets that the logic step will find; they take real nets of the
# same region, so the placement and the net lengths are representative while the function is not checked.
cut	err0	pos	u_segment_ingest.error
cut	err1	pos	u_cleanup_decoder.error
cut	flag	pos	u_reg_file.error_flag
cut	clear	pos	_004510_
cut	zr0	pos	u_segment_ingest.zero_reason[0]
cut	zr1	pos	u_segment_ingest.zero_reason[1]
cut	zr2	pos	u_segment_ingest.zero_reason[2]
cut	ingest_enable	pos	_004219_
cut	drop_set	pos	_010249_
cut	cause_read	pos	net27666
cut	old_d0	pos	_010557_
cut	old_d1	pos	_010629_
cut	old_d2	pos	_010695_
# the synchronized clk reset: every RESET_B net of its tree with the polarity of the synchronizer output
cut	rst	pos	net11460	net11461	net11464	net11466	net11467	net11470	net11471	net11472	net11473	net11474	net11483	net11484	net11489	net11491	net11492	net11495	net11499	net11500	net11501	net11502	net11503	net11504	net11506	net11507	net11508	net11510	net11511	net11512	net11513	net11514	net11531	net11535	net11536	net11541	net11546	net11548	net11552	net11553	net11589	net11590	net11593	net11599	net11600	net11603	net11604	net11605	net11612	net11618	net11620	net11621	net11622	net11623	net11624	net11625	net11626	net11627	net11628	net11634	net11638	net11639	net11641	net11644	net11648	net11649	net11650	net11651	net11652	net11657	net11660	net11661	net11662	net11665	net11666	net11667	net11668	net11669	net11670	net11671	net11672	net11675	net11676	net11677	net11678	net11679	net11680	net11681	net11683	net11686	net11689	net11697	net11699	net11701	net11702	net11703	net11704	net11705	net11706	net11707	net11708	net11709	net11710	net11711	net11712	net11713	net11714	net11717	net11718	net11719	net11720	net11721	net11722	net11724	net11726	net11727	net11729	net11732	net11735	net11737	net11742	net11745	net11746	net11747	net11748	net11749	net11750	net11751	net11754	net11757	net11759	net11761	net11762	net11766	net11769	net11771	net11775	net11777	net11778	net11779	net11780	net11785	net11790	net11791	net11793	net11794	net11795	net11800	net11801	net11802	net11803	net11807	net11810	net11812	net11815	net11816	net11817	net11820	net11821	net11827	net11829	net11830	net11831	net11833	net11834	net11835	net11836	net11838	net11840	net11841	net11842	net11845	net11848	net11863	net11866	net11869	net11873	net11879	net11882	net11885	net11900	net11907	net11908	net11911	net11913	net11915	net11917	net11920	net11921	net11929	net11937	net11938	net11940	net11942	net11943	net11954	net11965	net11970	net11972	net11975	net11976	net11978	net11983	net11984	net11986	net11992	net11994	net12002	net12005	net12006	net12007	net12008	net12009	net12014	net12018	net12022	net12023	net12024	net12025	net12026	net12030	net12032	net12033	net12034	net12037	net12038	net12047	net12048	net12049	net12050	net12051	net12052	net12054	net12055	net12057	net12058	net12059	net12061	net12063	net12069	net12072	net12073	net12074	net12076	net12078	net12079	net12080	net12084	net12092	net12100	net12105	net12107	net12113	net12114	net12129	net12130	net12132	net12135	net12136	net13711	net13712	net13713	net13714	net13715	net13763	net13764	net13765	net13766	net13767	net13769	net13854	net13855	net13856	net13933	net13934	net13935	net13938	net13939	net13942	net13946	net13948	net14007	net14008	net14010	net14013	net14015	net14050	net14051	net14053	net14054	net14056	net14124	net14526	net14530	net14531	net14532	net14533	net14534	net14535	net14536	net14537	net14538	net14539	net14540	net14541	net14543	net14545	net14546	net14547	net14548	net14549	net14556	net14557	net14558	net14559	net14560	net14564	net14566	net14567	net14568	net14569	net14570	net14571	net14572	net14573	net14901	net14902	net14904	net14905	net14906	net14907	net14908	net14909	net14910	net17710	net17712	net17713	net17714	net17715	net17718	net17719	net17721	net17722	net17723	net17724	net17726	net17728	net17730	net17731	net17732	net17733	net17735	net17737	net17740	net17743	net17745	net18096	net18097	net19043	net19044	net19067	net19149	net19150	net19152	net19153	net19209	net19210	net19211	net19212	net19221	net19287	net19288	net19289	net19348	net19349	net19352	net19353	net19354	net19397	net19398	net19399	net19435	net19438	net19439	net19441	net19442	net19444	net19447	net19458	net19697	net19698	net19699	net19701	net19702	net19703	net19891	net19892	net19921	net19922	net19924	net19943	net19945	net19946	net19948	net19949	net22477	net22480	net22535	net22563	net22566	net22567	net22570	net22571	net22572	net22575	net22596	net22597	net22616	net22654	net22655	net22656	net22657	net22660	net22661	net22662	net22668	net22718	net22721	net22722	net22726	net22729	net22735	net22736	net22746	net22768	net22795	net22804	net22817	net22818	net22831	net22840	net22849	net23414	net25572	net25573	net25574	net25575	net25872	net25873	net25874	net25893	net25894	net25925	net25927	net25928	net25939	net25940	net25954	net25959	net25967	net25974	net26144	net26145	net26558	net26637	net27736	net27754	net27830	net27831	net27832	net27842	net27847	net27920	net27921	net27922	net27923	net27924	net27925	net27926	net27927	net27936	net27937	net27957	net27961	net28016	net28017	net28018	net28019	net28020	net28021	net28022	net28023	net28024	net28025	net28031	net28032	net28033	net28034	net28035	net28039	net28040	net28041	net28043	net28044	net28045	net28046	net28052	net28053	net28054	net28090	net28091	net28092	net28093	net28094	net28095	net28096	net28097	net28098	net28099	net28100	net28104	net28105	net28106	net28109	net28112	net28113	net28116	net28123	net28124	net28146	net28147	net28148	net28149	net28150	net28151	net28152	net28153	net28154	net28155	net28156	net28157	net28158	net28159	net28160	net28166	net28167	net28168	net28172	net28173	net28174	net28175	net28181	net28204	net28205	net28206	net28207	net28208	net28209	net28210	net28211	net28212	net28213	net28214	net28215	net28218	net28219	net28220	net28224	net28225	net28226	net28227	net28228	net28232	net28266	net28267	net28268	net28269	net28271	net28272	net28273	net28274	net28275	net28276	net28277	net28280	net28281	net28285	net28288	net28289	net28311	net28312	net28313	net28315	net28321	net28325	net28343	net28353	net28483	net28487	net28491	net28504
# class of the ingest error: the zero reason plus one, or 6 for a dropped packet
gate	c0	nor2	A=cut:zr0	B=new:u_segment_ingest.dropped	Y=new:eco_c0
gate	x1	xor2	A=cut:zr1	B=cut:zr0	X=new:eco_x1
gate	c1	or2	A=new:u_segment_ingest.dropped	B=new:eco_x1	X=new:eco_c1
gate	a2	and2	A=cut:zr1	B=cut:zr0	X=new:eco_a2
gate	x2	xor2	A=cut:zr2	B=new:eco_a2	X=new:eco_x2
gate	c2	or2	A=new:u_segment_ingest.dropped	B=new:eco_x2	X=new:eco_c2
# class of the first error, the decoder's kept
gate	t0	and2	A=cut:err0	B=new:eco_c0	X=new:eco_t0
gate	t1	and2	A=cut:err0	B=new:eco_c1	X=new:eco_t1
gate	t2	and2	A=cut:err0	B=new:eco_c2	X=new:eco_t2
gate	d0	or2	A=cut:err1	B=new:eco_t0	X=new:eco_d0
gate	d1	or2	A=cut:err1	B=new:eco_t1	X=new:eco_d1
gate	d2	or2	A=cut:err1	B=new:eco_t2	X=new:eco_d2
gate	nf	inv	A=cut:flag	Y=new:eco_nf
gate	en	or2	A=cut:clear	B=new:eco_nf	X=new:eco_en
flop	u_reg_file.error_cause[0]	D=new:eco_d0	ENABLE=new:eco_en	RESET_B=cut:rst
flop	u_reg_file.error_cause[1]	D=new:eco_d1	ENABLE=new:eco_en	RESET_B=cut:rst
flop	u_reg_file.error_cause[2]	D=new:eco_d2	ENABLE=new:eco_en	RESET_B=cut:rst
flop	u_segment_ingest.dropped	D=cut:drop_set	ENABLE=cut:ingest_enable	RESET_B=cut:rst
# read word 0x0018 added to the held read data
gate	s0	and2	A=cut:cause_read	B=new:u_reg_file.error_cause[0]	X=new:eco_s0
gate	s1	and2	A=cut:cause_read	B=new:u_reg_file.error_cause[1]	X=new:eco_s1
gate	s2	and2	A=cut:cause_read	B=new:u_reg_file.error_cause[2]	X=new:eco_s2
gate	r0	or2	A=cut:old_d0	B=new:eco_s0	X=new:eco_r0
gate	r1	or2	A=cut:old_d1	B=new:eco_s1	X=new:eco_r1
gate	r2	or2	A=cut:old_d2	B=new:eco_s2	X=new:eco_r2
rewire	u_reg_bridge.held_rdata[0]$_DFFE_PP_	D	new:eco_r0
rewire	u_reg_bridge.held_rdata[1]$_DFFE_PP_	D	new:eco_r1
rewire	u_reg_bridge.held_rdata[2]$_DFFE_PP_	D	new:eco_r2
