Four-state and scan shift runs
==============================

Two short simulations cover what the two-state testbench cannot see. The four-state run shows that no control
output of ``htj2k_decoder`` is unknown after reset. The scan shift run shows that every chain of the stitched
netlist loads and unloads at the shift clock, and its capture part that every clock gate follows its enable in the
capture cycle. Both use the kit's models of the SRAM macros and standard cells in
their functional form, without timing.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - run
   * - ``xprop``
     - four-state run of the RTL, then the same testbench from two random start states
   * - ``xprop-netlist``
     - four-state run of a flat netlist (``XPROP_NETLIST``, by default the synthesized one)
   * - ``xprop-selftest``
     - the four-state run on copies of the RTL with one reset removed, which must fail
   * - ``scan-shift``
     - chain and clock gate trace, shift simulation and capture simulation of the stitched netlist
   * - ``scan-selftest``
     - the same on copies of the netlist with one scan or clock gate fault, which must fail

Four-state reset run
--------------------

The testbench ``tests/xprop/xprop_tb.sv`` initializes nothing, so every flop and every SRAM word starts unknown.
Both clocks run from time zero at their functional periods. Both resets are asserted together before the first
clock edge, held for the specification's minimum length and released together. ``test_mode`` and ``scan_en`` are
0. A payload input is unknown whenever its qualifier is low: ``s_axis_tdata``, ``s_axis_tkeep`` and
``s_axis_tlast`` while ``s_axis_tvalid`` is low, and ``reg_write``, ``reg_addr`` and ``reg_wdata`` while
``reg_req`` is low. ``scan_in`` is always unknown. An unknown that reaches a control output must therefore come from
the design itself.

After the release the testbench reads ``ID`` in the first ``reg_clk`` cycle. It then writes the first parameter
set of the ``lossless`` bench case, commits it, reads ``STATUS`` and sends that case's first code-block packet
(a header beat and three data beats). The decoder takes the code-block and the block then waits for the next one.
``STATUS`` and ``BLOCK_COUNT`` are read near the end, and the run ends 4,000 ``clk`` cycles after the release.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - sampled
   * - ``s_axis_tready`` and ``m_axis_tvalid`` are 0
     - at every falling edge of ``clk`` while ``rst_n`` is low
   * - ``reg_ack`` is 0
     - at every falling edge of ``reg_clk`` while ``reg_rst_n`` is low
   * - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` are known
     - at every falling edge of ``clk`` after the release
   * - ``reg_ack`` is known
     - at every falling edge of ``reg_clk`` after the release
   * - every register read is known, ``ID`` reads 0x48544A32, ``STATUS`` [1:0] is 1 after ``COMMIT``
     - at each read

The run passes when it ends with ``XPROP PASS``. A register access without acknowledge or a packet that is never
taken ends the run as a failure. The ``xprop`` target then runs the same testbench twice with the design in two
states, every flop and SRAM word starting at a random value (seeds 1 and 2). These runs check the reset values from
a defined but arbitrary start, which the four-state run cannot give.

The self-test drops the reset assignment of one register in a copy of the RTL and requires the run to fail with
the output that the register drives reported unknown.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - register without reset
     - first failure reported
   * - ``reg_port``, ``state``
     - ``reg_ack`` unknown while ``reg_rst_n`` is low, 23.1 ns
   * - ``segment_ingest``, ``state``
     - ``s_axis_tready`` unknown while ``rst_n`` is low, 8.474 ns

Limits of the reset run
~~~~~~~~~~~~~~~~~~~~~~~

RTL simulation in four states is optimistic. An ``if`` or ``case`` on an unknown takes one branch, so an unknown
control flop can still produce a known output. The resets are therefore asserted before any clock edge, because
cycles run from the unknown start would let such branches give flops a value before the reset does. The netlist
run has no such optimism, since the cell models spread every unknown, and the random-start runs give the flops
real values. They cover two start states only.

Only the logic that the traffic reaches is exercised. No wavelet pass completes, so ``m_axis_tvalid`` never rises
and the output stage is not exercised. Unknown data outputs (``m_axis_tdata``, ``m_axis_tuser``
and ``reg_rdata`` outside a read) are allowed. The run has no timing, so it says nothing about reset recovery or
the synchronizers' metastability.

Scan shift run
--------------

The run takes the flat stitched netlist that its caller names in ``SCAN_NETLIST``: ``make test`` names the placed
netlist ``build/layout/5_place.v`` that its own flow has just written, and ``make checks`` (so ``make signoff``) the
routed ``build/layout/final.v`` of the layout being signed off. With no netlist named, or a named one missing, the
run fails; it never picks a netlist by what the build folder holds, since a used folder may keep an earlier
layout's netlist (one at 8.474 ns was read in this way before the rule changed). It also reads the chain list ``build/layout/scan_chains.txt`` that
stitching writes, which gives the chain, clock, position and name of every flop. It has two steps.

``tests/scan/chains.py`` traces each chain backward from ``scan_out`` [*i*] to ``scan_in`` [*i*] through buffers,
inverters and the scan data input (``SCD``) of each scan flop. It fails where a chain runs into other logic or
another port, where a flop's clock does not come from ``clk`` (chains 0 to 7) or ``reg_clk`` (chain 8) through
buffers, inverters and clock gates, where a flop's scan enable does not come from ``scan_en``, and where a scan
flop is on no chain. Where the chain list exists, every chain must hold the same flops in the same order. The trace
writes each chain's length and whether its output is inverted.

The same script traces the test enable (``SCE``) of every clock gate, instantiated or inferred. It must come from
``scan_en`` through buffers and inverter pairs alone, since placement builds the ``scan_en`` tree from both. A tie,
``test_mode``, an odd number of inverters or any logic fails the trace. For each chain it also gives the number of
hops between flops whose clocks come from different gates, the root clock counting as one gate.

``tests/scan/scan_tb.sv`` then simulates the netlist in four states with ``test_mode`` and ``scan_en`` at 1,
``rst_n`` and ``reg_rst_n`` high and every functional input unknown. Every flop starts unknown. ``clk`` and
``reg_clk`` run in phase at the 40 ns shift period. Each chain gets its own pseudo-random sequence of 2 *L* + 16
bits, where *L* is the length of the longest chain, so that every chain is loaded and unloaded completely. Inputs
change on the falling edge and ``scan_out`` is sampled there.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - check
     - meaning
   * - ``scan_out`` [*i*] is unknown until the first bit can arrive, after *L*\ :sub:`i` cycles
     - the chain is not shorter than its traced length
   * - every later bit equals the bit shifted in *L*\ :sub:`i` cycles earlier, inverted where the chain inverts
     - the chain is not longer, every flop shifts, the clock gates are open and the reset synchronizers are
       bypassed in test mode, and no functional input disturbs the shift

The run passes when it ends with ``SCAN PASS``. A missing netlist, a trace fault or an unreadable chain table fails
it.

Capture
~~~~~~~

``tests/scan/capture_tb.sv`` loads a pseudo-random pattern into every chain with ``scan_en`` at 1, gives one edge of
both clocks with ``scan_en`` at 0, and unloads the chains while the next pattern goes in. ``test_mode`` stays at 1,
as in the ``capture`` mode of the constraints, and both resets stay high. The functional inputs are unknown in shift
and take pseudo-random values for the capture edge. Eight patterns are applied (``CAPTURE_PATTERNS``). The patterns
depend on the seed alone, so two netlists with the same chains receive the same stimulus.

The responses of the netlist under test are compared by ``tests/scan/compare_responses.py`` with those of a
reference netlist, by default the netlist written by the stitch step before placement repair
(``build/layout/5_2_scan.v``). The run thus shows that repair, the clock tree and routing leave capture as it was
stitched. A bit that is unknown in the reference is not compared, which covers the reads of the SRAM macros, whose
contents are unknown. An unknown bit in the netlist under test where the reference is known counts as a
difference. The run fails on any difference, on a reference without a known bit, and when the netlist under test is
the reference itself.

Self-tests
~~~~~~~~~~

The self-test makes four copies of the netlist.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - must give
   * - the middle flop of chain 0 has its scan enable tied to 0
     - wrong bits in the shift run
   * - the flop after it takes its scan data from before it, so chain 0 is one flop shorter
     - wrong bits in the shift run, and a trace that disagrees with the chain list
   * - the enable of the clock gate with the most flops behind it is tied to 0
     - differences in the capture run against the unchanged netlist
   * - the test enable of every clock gate is ``test_mode``, as before gates took ``scan_en``
     - differences in the capture run, and a trace fault for every gate

The response comparison is also run on the small response files of ``tests/cases/scan``. It must pass
``known.txt``, which differs from ``reference.txt`` only where the reference is unknown, and fail
``flipped.txt`` (one bit changed), ``unknown.txt`` (one known bit unknown) and ``malformed.txt``.

Limits of the scan runs
~~~~~~~~~~~~~~~~~~~~~~~

The simulation is zero-delay, so hold in shift mode and the 40 ns period are left to the timing sign-off in the
``shift`` mode. The capture patterns are random, not generated for faults, so the capture run proves the chains and
the gates' test enable, not the coverage. An enable that needs a particular address, such as a write enable of the
register file, is rarely raised by a random pattern, and a fault on it can pass. The macros are not tested. Chains
that end on a synchronizer's first stage are found by the floorplan check, not here. The trace reads flat netlists
only.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - result
     - figures
   * - ``xprop`` on the RTL
     - passes
     - 4,000 ``clk`` and 1,695 ``reg_clk`` cycles checked after the release, in four states and from both random
       starts
   * - ``xprop-netlist`` on the netlist of the first synthesis
     - passes
     - the same checks on 66,029 cells
   * - ``xprop-selftest``
     - passes
     - both copies fail as listed above
   * - ``scan-shift`` on the placed netlist of the first synthesis
     - passes
     - 11,018 scan flops, chains 0 to 7 of 1,363 or 1,364 flops and chain 8 of 109, 2,744 shift cycles
   * - ``scan-selftest`` on the same netlist
     - passes
     - both copies give wrong bits on chain 0, and the trace of the second disagrees with the chain list
   * - ``scan-shift`` on the placed netlist of a trial synthesis with inferred gates
     - passes
     - 11,037 scan flops, 1,800 clock gates with their test enable on ``scan_en`` and 7,901 flops behind them,
       chains 0 to 7 of 1,366 flops and chain 8 of 109, 2,748 shift cycles, capture of 85,151 known bits equal to
       the stitched netlist (3,145 unknown in it)
   * - ``scan-selftest`` on the same netlist
     - passes
     - the shut gate (26 flops behind it) gives 293 differing bits, the gates on ``test_mode`` give 29,828 and a
       trace fault for each of the 1,800 gates
   * - ``scan-shift`` on the routed netlist of run R2
     - passes
     - 11,047 scan flops, the test enable of all 1,782 gates traced to ``scan_en``, chains 0 to 7 of 1,367 or 1,368
       flops and chain 8 of 109, 2,752 shift cycles, capture of 85,600 known bits equal to the stitched netlist
       (2,776 unknown in it)
