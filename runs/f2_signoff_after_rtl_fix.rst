F2: sign-off after the RTL fix
==============================

Commit 4383d3b changed the per-op flags of the lifting stages to packed vectors, kept every array index in range and
passed every value a function uses as an argument. The cause of run F1's ``rtl`` failure was not a wrong register:
the reader of the ``rtl`` check numbers the bits of a one-bit unpacked array (``logic x [4]``) opposite to synthesis,
so it paired the flag of op 0 with that of op 3 and reported their fan-out as different. Gate simulation of the same
netlist had passed every bench run.

The build of a clean checkout of 4383d3b and the whole sign-off with ``--record`` took 37 minutes at eight threads.
Every item of every check passed except the two rows of ``signoff/pending`` that the run made stale::

   FAIL  rtl          7 of 8 items passed, 1883 s
           fail pending/*: nothing fails under the pending row htj2k_decoder:rtl: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row htj2k_decoder:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL htj2k_decoder (not signed off): 28 passed; failed: rtl, record; not applicable: frozen, rebuilt, levels, faults

Both rows are removed and ``runs/signoff.csv`` holds the recorded figures. The next whole run is the one that can
give the verdict without them. The 173 undecided points of the ``rtl`` check (multiplier products, the scheduler,
the need-order iterator) rest on its random runs, as the check allows. The project's own checks passed on the routed
netlist: the cell list (0 off-list cells in 251,962 instances with fill), the scan shift through all nine chains,
the four-state reset run and the latency test (24 cycles).

=======================================  ==============  ==============
figure                                   F1 (8d99f2e)    F2 (4383d3b)
=======================================  ==============  ==============
cells (synthesis)                        66,203          66,292
placed cells without fill                80,349          79,852
cell area (mm2)                          1.308           1.301
die (um)                                 3,160 x 1,580   3,168 x 1,584
setup, func, slow corner (ns)            +0.632          +0.887
hold, fast corner (ns)                   +0.073          +0.062
clock skew, latency (ns)                 0.216, 1.964    0.181, 2.099
power (mW), IR drop                      94.49, 0.081%   94.02, 0.066%
mutants caught, all and control          29/30, 19/20    29/30, 18/20
rtl check                                fail            pass
=======================================  ==============  ==============
