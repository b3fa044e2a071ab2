P1: first placement
===================

The committed RTL of run S1 was placed without setup repair on a floorplan of 3,129.84 x 1,564.92 um at 51.8%
utilization. Setup at the slow corner was -1.537 ns with a TNS of -157.7 ns. Utilization after placement was 56%.

Three groups of paths failed:

- ``u_reg_file.wavelet_pointer`` to the wavelet scheduler's store address and on to ``A_ADDR`` of the stripe
  macros. The parameter set selected by the pointer fed the read-address arithmetic in the same cycle.
- ``m_axis_tready`` to ``u_reg_file.line_count``, a 32-bit count after the handshake.
- ``u_output_stage.read_select`` to ``m_axis_tdata``, a mux after the output register.

The RTL was changed at each cause (commit f510044). The wavelet loads the level geometry into registers while idle
and forms every memory command a cycle early, the output stage drives the sample port from its head registers, and
``line_done`` is registered. Run P2 is the placement of that RTL.
