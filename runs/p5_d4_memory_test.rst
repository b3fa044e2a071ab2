P5 to D4: release 1.5, the memory test in both layouts
======================================================

Release 1.5 adds the memory test (controller ``memory_test``, a collar per macro port, three registers) to release
1.4's RTL and lays the netlist out in both outlines. Run P5 placed and routed it globally at commit 1a2ab4a, run D3
routed both layouts of P5 and began the sign-off of the three configurations, run P6 placed the controller beside
the coefficient writer, and run D4 is the development run of commit adf98b0: both layouts to GDS, the sign-off of
``signoff/htj2k_decoder_130.toml``, ``signoff/htj2k_decoder.toml`` and ``signoff/htj2k_decoder_compact.toml`` side by
side (``make signoff SIGNOFF_THREADS=5`` in a clean checkout beside the project's lock) and ``make checks`` on both
routed layouts. Every stage ran with pinned thread counts.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesized netlist
     - release 1.4 (R6)
     - release 1.5
     - added
   * - standard cells
     - 51,804
     - 53,637
     - 1,833
   * - registers
     - 11,051
     - 11,467
     - 416
   * - standard-cell area, as the floorplan script logs it
     - 959,484 um\ :sup:`2`
     - 994,402 um\ :sup:`2`
     - 34,918 um\ :sup:`2`

The 1,833 cells are 416 registers (152 in the controller, 264 in the twelve collars), four clock gates and about
1,414 logic cells, against the plan's estimate of 1,900 cells and 300 flops and its budget of 0.046 mm\ :sup:`2`.
The registers exceed the estimate because the controller delays each read's element, background and address by
five cycles (70 flops) and each collar delays its expected value by two. The netlist stays under the
specification's ceiling of 64,000 cells.

Placement
---------

The starting utilization is 50.8% in the base outline (check 47 to 54%) and 65.7% in the compact outline (check 64
to 66%). Before repair the only failing paths at placement were those of release 1.3's run P3, the dequantizer's
multiplies (-0.092 ns base, -0.310 ns compact, ideal clocks), and the repair closed them.

In P5 the placer put the controller beside the register file, at (1,085, 377) um in the base outline and (875, 349)
um in the compact one, 690 and 745 um south of the coefficient writer's registers, because its register bus (about
80 nets) outweighs its broadcast (15 nets) and the twelve returned flags. The plan places it beside the writer,
between the macro rows, from where the broadcast reaches the collars of both rows. Run P6 keeps the controller's
instances in a 200 um box centred on the writer's registers after the first global placement (``flow/place.tcl``,
``memory_test_box`` in each outline's settings). Its 153 registers then lie within the box, centred at (758, 1,102)
um against the writer's (734, 1,070) um in the base outline and at (899, 1,028) against (900, 1,094) um in the
compact one. With the box the base placement's worst path before the tree was an SRAM read into its read register,
-0.333 ns with ideal clocks, which the SRAM branch of the tree closes as in every layout since P3. The collars lie at
their macros' pin edges, for example those of ``u_stripe_store.u_ram0`` 33 um below its pins.

Global route
------------

The route stage stops on any overflow, and each overflow was read from the congestion report before a setting
changed.

.. list-table::
   :header-rows: 1
   :widths: 10 14 40 12 24

   * - run
     - outline
     - settings (global-route adjustments, Metal2 to Metal5)
     - overflow after repair
     - where
   * - P5
     - compact
     - release 1.4's: 0.6, 0.35, 0.1, 0.1
     - 5
     - one track on five vertical edges (three on Metal2, two on Metal4), three among the wavelet scheduler's cells
       and two at the read buses of ``u_segment_buffer.u_ram1`` and ``u_lifting_state.u_ram1``
   * - P5
     - compact
     - 0.55, 0.35, 0.1, 0.1 (global route alone)
     - 3
     - the same edges
   * - P5, D3
     - compact
     - 0.5, 0.35, 0.05, 0.1
     - 0
     -
   * - P5, D3
     - base
     - release 1.3's: 0.65, 0.5, 0.15, 0.15
     - 0
     -
   * - P6
     - base
     - 0.65, 0.5, 0.15, 0.15
     - 1
     - one horizontal track 35 um above the west end of the upper lifting-state macro's pin edge, among its read
       bus and that of ``u_stripe_store.u_ram5``
   * - P6
     - base
     - 0.65, 0.45, 0.15, 0.15
     - 2
     - the same place
   * - P6
     - base
     - 0.65, 0.45, 0.15, 0.1 (global route alone)
     - 0
     -
   * - P6, D4
     - base
     - 0.65, 0.4, 0.15, 0.15
     - 0
     -
   * - P6, D4
     - compact
     - 0.5, 0.35, 0.05, 0.1
     - 0
     -

The overflow of the compact outline was vertical only, with Metal2 at 44% and Metal4 at 34% of their capacity over
the block, so the vertical layers keep back less. No channel or strip changed. In the base outline the box moved
the wavelet's cells a little, and one horizontal edge above the upper lifting-state macro's pin edge ran one track
short. Of the two settings that cleared it at global route, the one that changes a single layer was kept. Both
detailed routes finished with no router violation and no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - slow corner setup / fast corner hold (ns)
     - base, P5 and D3
     - base, P6 and D4
     - compact, P5 and D3
     - compact, P6 and D4
   * - after the tree, before repair
     - -1.432 / +0.016
     - -1.239 / +0.027
     - -1.550 / -0.019
     - -0.881 / +0.011
   * - after the tree's repair
     - +0.565 / +0.057
     - +0.320 / +0.052
     - +0.285 / +0.065
     - +0.329 / +0.057
   * - global route after repair
     - +0.654 / +0.080
     - +0.428 / +0.079
     - +0.492 / +0.060
     - +0.466 / +0.060
   * - routed (``func`` constraints, flow's extraction)
     - +0.340 / +0.077
     - +0.374 / +0.064
     - +0.426 / +0.071
     - +0.345 / +0.057

The SRAM branch of the tree arrives 0.998 ns (base) and 0.958 ns (compact) ahead of the read registers at the slow
corner in D4, against the flow's target of 0.784 ns and the plan's floor of 0.3 ns (``6_cts_report.txt``).

D3
--

D3 ran the sign-off of the three configurations on P5's routed layouts, in a clean checkout of 1a2ab4a with the same
build folder. It was stopped after 43 minutes, once P6 had placed the controller beside the writer, so its mutants,
gate-level runs, IR drop, goals, faults and record were not run. Every check that it finished passed, among them
bench, coverage, equivalence, crossings, placement, routing, LVS, DRC, antenna, electrical, corners, slack (57 of 57
items) and power. Its ``lock`` check was not applicable, because that checkout had no lock beside it.

Sign-off of D4
--------------

``make signoff SIGNOFF_THREADS=5`` built nothing new (every stage's inputs equal those of P6's build) and ran the
three configurations side by side in 57 (compact), 60 (130 MHz) and 67 minutes (118 MHz). Each passed every check
but ``record``, whose row of release 1.4 six figures of release 1.5 now leave::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 3417 s
            note: survivor 2 (all): rtl/magsgn_reader.sv:189: u_cleanup_decoder.u_magsgn_reader.fifo_count is never reset
            note: survivor 27 (all): rtl/htj2k_decoder.sv:460: u_reg_bridge.access_write inverted in 'access_valid && access_write', in the logic of u_inverse_wavelet.register_write
            note: survivor 94 (control): rtl/sram_1p_512x64.sv:62: '!test_mode' stuck at 1 in 'collar_enable && !test_mode', in the logic of u_stripe_store.u_ram1.macro_bist_enable
            note: survivor 105 (control): rtl/dequantizer.sv:202: u_inverse_wavelet.u_dequantizer.lift_valid is never reset
    FAIL  record       11 of 17 items passed, 0 s
            fail cell_area_um2: 1.346e+06, recorded as 1.3067e+06 (within 2.61e+04)
            fail excepted_endpoints: 13359, recorded as 11695 (within 0.02)
            fail exceptions: 13, recorded as 12 (within 0.02)
            fail synth_cells: 53637, recorded as 51804 (within 1.04e+03)
    SIGNOFF FAIL htj2k_decoder_130 (not signed off): 31 passed; failed: record; not applicable: frozen, levels

The six figures are the netlist's size, the cell area, the wire length, the timed endpoints, and the count of
exceptions and of their endpoints, since the reset exception now stands once for ``func`` and once for the test
modes. Each configuration's record row stands in
``signoff/pending`` until the release run records them. The bench is release 1.4's locked bench, and the new
``memory_test`` run is the proposed bench's, listed as an extra bench, so ``lock`` passed. The proposed bench's ten
runs took 36.7 s of Verilator's wall time together (``make bench-proposed`` with the ``test_mode`` case, on a loaded
machine), 13.0 s of it the ``memory_test`` run, under the 40 s that the sign-off allows all runs of a bench.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base outline (R6, 1.4)
     - base outline (D4)
     - compact derivative (R6; D4)
   * - setup, slow corner, ``func`` at 7.692 ns; at 8.474 ns
     - +0.324; +1.106 ns
     - +0.436; +1.218 ns
     - +0.348; +0.376 ns
   * - hold, fast corner, every mode
     - +0.068 ns
     - +0.058 ns
     - +0.076; +0.060 ns
   * - power on the workload at 130 MHz; at 118 MHz
     - 72.40; 65.76 mW
     - 73.10 (+0.70); 66.39 mW (+0.63)
     - 70.42; 71.22 mW (+0.80)
   * - of it the clock and the macros, 130 MHz
     - 22.37 and 14.40 mW
     - 22.58 and 14.94 mW
     - 20.61 and 14.40; 20.99 and 14.94 mW
   * - IR drop on the workload, worse rail
     - 0.106%
     - 0.122% (118 MHz: 0.111%)
     - 0.091%; 0.101%
   * - cell area; utilization routed, macros included
     - 1.307 mm\ :sup:`2`; 57.2%
     - 1.346 mm\ :sup:`2`; 58.0%
     - 1.283; 1.328 mm\ :sup:`2`; 73.3%; 74.5%
   * - wire
     - 5.24 m
     - 5.45 m
     - 4.75; 4.90 m
   * - ``clk`` latency and skew, slow corner; port skew
     - 2.568 and 0.297 ns; 0.118 ns
     - 2.652 and 0.236 ns; 0.063 ns
     - 2.472 and 0.224; 2.318 and 0.248 ns; 0.068; 0.056 ns
   * - coverage (lines, branches); mutants (all, control)
     - 99.08% and 98.42%; 28 of 30 and 18 of 20
     - 99.14% and 98.50%; 28 of 30 and 18 of 20
     - the same as the base outline
   * - latency, throughput
     - 24 cycles; 1.1665
     - 24 cycles; 1.1665
     - the same

Coverage and mutants count the proposed bench's ``memory_test`` run as an extra bench. The locked bench alone covers
96.4% of the lines and 95.8% of the branches and catches 24 of 30 and 13 of 20 mutants, because the controller and
the collars are exercised only by the new run. At a release the proposed bench is the locked one, so its own figures
are those above. The mutant draw changed with the RTL, so only survivors 2, 27 and 105 are those of release 1.4 (2,
24 and 100 there, read in the verification plan). Survivor 94 held the BIST enable of one single-port macro open
under ``test_mode``, which no run drove high. The proposed bench now starts a test with ``test_mode`` high and
expects every port to fail, since the macros ignore a test then (Interface specification, Test). That run passes on
the RTL and fails on a copy whose single-port wrappers lose the ``test_mode`` term, which is the mutant on all eight
at once. ``signoff run signoff/htj2k_decoder_130.toml --only mutants`` at f9bf6cb then caught mutant 94 (28 of 30
and 19 of 20, survivors 2, 27 and 105, 534 s).

The workload power rose by 0.63 to 0.80 mW, within the 1 mW that the plan allows. The collars and the controller
are clocked only during a test or a register write. The macros draw 0.54 mW more in both layouts, with the BIST clock
pin of each port now on the clock net, and the clock tree 0.21 (base) and 0.38 mW (compact) more. The base outline's
SRAM branch has 56 buffers against R6's 25, the compact's 23 against 28.

The project's checks of both routed layouts (``make checks``, run by ``make signoff``) passed: 0 off-list instances
in ``final.v`` and ``final.def`` of each layout, the scan shift through all nine chains (2,856 cycles at 40 ns) and
the capture of eight patterns (89,078 and 88,984 bits equal to the stitched netlist), the four-state reset run from
a known and two random starts, the latency test (24 cycles in every class) and the spare report. The base layout
holds 65 spare clusters and every register is within 181.7 um of a spare flop and 187.8 um of its tenth nearest
spare gate, the compact one 37 clusters, 174.7 and 179.2 um. ``make pin-order`` found the routed pins of each layout
equal to its contract byte for byte.

Memory test figures
-------------------

A test of the ten macros takes 20,488 ``clk`` cycles from the accepted write to ``DONE``, 20,480 accesses and eight
cycles around the BIST-enable changes and the compare pipeline, which the proposed bench checks to the cycle and the
unit testbench in all 202 of its runs (``make memory-test-unit``). Its power and IR drop were measured on D4's routed
layouts with the activity of the routed netlist during the second background of phase A, in which every single-port
macro is accessed in each cycle (``make power-memory-test ir-memory-test``, 5,120 cycles at 7.692 ns, typical corner,
99.1% of the cell pins annotated). The IR script feeds each rail at the block's TopMetal1 pins, as the sign-off does,
and on the sign-off's own workload activity of R6 it gave R6's figures (0.1055% and 0.0905%).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - memory test at 130 MHz
     - base outline
     - compact derivative
     - bound
   * - power, typical corner
     - 121.09 mW
     - 120.10 mW
     - reported
   * - of it the macros; clock tree; registers
     - 81.20; 16.07; 19.36 mW
     - 81.20; 15.11; 19.37 mW
     -
   * - static IR drop, worse rail
     - 0.113% (VDD, 1.35 mV)
     - 0.103% (VSS, 1.24 mV)
     - 1.5% (project), 3% (specification)

The test draws about 48 mW more than the workload, two thirds of it in the macros, which are all accessed in every
cycle of phase A. Phase B, with the two segment macros alone, was not measured and draws less. The idle power at 130
MHz, with the collars and the controller clocked only behind their gates, is 11.49 mW (base) and 10.87 mW
(compact) by ``make power-idle``, against 11.06 and 10.04 mW in R6 and the bound of 22.79 mW.

Reset exception
---------------

The hold exception from ``rst_n`` and ``reg_rst_n`` now stands once for each group of modes with its own reason: the
reset synchronizers in ``func``, and in ``shift`` and ``capture`` the scan protocol that holds both resets inactive
and changes them only with the clocks stopped (Interface specification, Test). Its endpoints were counted on both
routed layouts of D4, with the same result, with the block's constraints in each mode (OpenSTA, ``find_timing_paths -from [get_ports {rst_n
reg_rst_n}]``, one path to each endpoint): 14 in ``func`` (the first stages of the reset synchronizers and their
bypass), and 3,204 in ``shift`` and in ``capture``, every flop with a reset from either pin. Removal from the pins
in the test modes was not checked, which the protocol makes unnecessary.

Checks of this release seen to fail
-----------------------------------

Each new check of the project was seen to fail once on a bad input: ``make bench-proposed`` on a copy of the RTL in
which ingest takes a set during a test (32,626 mismatches in the ``memory_test`` run) and on one whose single-port
wrappers lose the ``test_mode`` term (one mismatch), ``make memory-test-unit-selftest`` with every comparator held at
match (a target of ``make test``), the IR script with a limit below the measured drop (exit 2), and the memory
test's power testbench on release 1.4's netlist, which has no test ("register 0x00c4 reads 0x00000000").

Pictures
--------

.. image:: htj2k_decoder_1_5_route.png
   :width: 600

D4's base layout (``make route-picture``, without wiring and fill). The grey square west of the middle, above the
segment-buffer pair, is the 200 um box of the memory test controller beside the coefficient writer.
``htj2k_decoder_1_5_spares.png`` rings the 65 spare clusters.

.. image:: htj2k_decoder_compact_1_5_route.png
   :width: 530

D4's compact layout at the same scale; ``htj2k_decoder_compact_1_5_spares.png`` rings its 37 spare clusters.

Not run
-------

The kit's extra DRC rules, the release bars and the record of the figures were not run on D4. The release run makes
them on a clean checkout once the proposed bench is locked.
