F1: sign-off from a clean checkout
==================================

``make signoff`` was run on a clean checkout of commit 8d99f2e. It rebuilt the cell list, synthesis, every layout
stage, the GDS and the hand-off views, then ran the whole sign-off in all three modes at the slow, typical and fast
corners. The build and the sign-off took 34 minutes at eight threads. The verdict was SIGNOFF FAIL with 27 checks
passed and three failed.

::

   FAIL  structure    4 of 6 items passed, 75 s
           fail constant_output: 24 constant outputs not listed under [[allow]] what = "constant_output": m_axis_tdata[10], ...
           fail unread_input: 26 unread inputs not listed under [[allow]] what = "unread_input": reg_addr[0], reg_addr[1], ...
   FAIL  rtl          5 of 6 items passed, 1664 s
           fail registers: 938 of 11024 registers' next states differ from the RTL: u_inverse_wavelet.u_horizontal_lifting.b_present[0], ...
   SIGNOFF FAIL htj2k_decoder (not signed off): 27 passed; failed: rtl, structure, record; not applicable: frozen, rebuilt, levels, faults

The constant outputs are the six zero bits of each sample lane and the unread inputs are ``reg_addr`` [1:0],
``reg_wdata`` [31:16] and ``s_axis_tkeep``, all as the interface specification defines them. They are now listed with
their reasons, and the structure check alone passed on the same netlist (7 of 7 items). The ``rtl`` check found
938 registers, nearly all in the horizontal lifting stage's row contexts, whose next state in the routed netlist
differs from the RTL's under random states, and 354 more undecided. The equivalence tool proves the placed netlist
equal to the RTL only when an unknown of the RTL may take any value, and synthesis warns of array reads past their
end in the wavelet and the need-order iterator, so the RTL leaves some values undefined outside the legal states.
This is an RTL fault and is being fixed at its cause. The ``record`` check failed because no figures had been
recorded yet.

=======================================  ==========================
figure                                   F1
=======================================  ==========================
cells (synthesis, logic only)            66,203 (61,279)
placed cells without fill                80,349
cell area                                1.308 mm2
die, core                                3,160.08 x 1,580.04 um, 3,139.68 x 1,557.36 um
utilization, floorplan and final         52.0%, 57.5%
setup, func, slow corner                 +0.632 ns
hold, fast corner (every mode)           +0.073 ns
setup, shift and capture                 +21.65 ns
clock skew, latency, port skew           0.216 ns, 1.964 ns, 0.106 ns
clock-pin slew at typical                56.5 ps
router violations, DRC, LVS, antennas    0, pass, pass, pass
power on the workload, static IR drop    94.49 mW, 0.081% (0.97 mV)
coverage, lines and branches             99.06%, 98.39%
mutants caught, all and control          29 of 30, 19 of 20
workload output samples per cycle        1.1665
=======================================  ==========================

The DRC ran the kit's main rules; its extra rules and the density rules were not run. The IR drop is fed over all
31 TopMetal1 pin shapes of each rail, as the gateway top's TopMetal2 grid will feed them.

.. image:: htj2k_decoder_route.png
   :width: 100%
