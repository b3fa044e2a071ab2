P4 and D2: the compact derivative
=================================

Run P4 placed the frozen netlist of release 1.3 (RTL of commit 164af89, 51,804 synthesized cells) in the compact
outline, 2,789.64 x 1,394.82 um, at 7.692 ns, and judged each floorplan and routing setting at global route. Run D2
took the last of these placements through the tree, routing and GDS with the settings of commit 963685f and ran the
whole sign-off of ``signoff/htj2k_decoder_compact.toml`` on it. Every stage ran with pinned thread counts. Release
1.3's layout was rebuilt from the same tree after each change of a shared script, and its routed DEF kept the SHA-256
of release run R5 (``make base-digest``).

Placement
---------

The floorplan script logged 959,484 um\ :sup:`2` of cells and 1,502,120 um\ :sup:`2` of macros, 64.8% of the core.
With release 1.3's channels and strips, the first global placement at a target density of 0.70 placed 1,185,745
um\ :sup:`2` of cells in 1,865,223 um\ :sup:`2` of free area, a minimum density of 0.636, and the placed design
filled 71.3% of the core (release 1.3: 55.4% at a density of 0.55). The wider channel and the upper strips of D2
leave 1,807,259 um\ :sup:`2` free, a minimum density of 0.657. With ideal clocks only SRAM read paths failed after
the placement's repair: -0.012 ns in the first placement and -0.486 ns in D2's, 12 endpoints from
``u_stripe_store.u_ram3.u_macro`` into its read registers and from both segment buffers into theirs. Before that
repair D2's placement failed 48 endpoints in two groups:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - cause
     - placement, before repair
     - after the tree, before repair
     - routed, sign-off (slow corner)
   * - dequantizer multiply (``one_low_product``, ``one_high_product``)
     - 39 endpoints, -0.962 ns
     - 12 endpoints, -0.086 ns
     - +0.348 ns, the worst path of the block
   * - SRAM read into the read registers (ideal clocks before the tree)
     - 9 endpoints, -0.988 ns (``u_stripe_store.u_ram3``)
     - 2 endpoints, -0.222 ns (``u_segment_buffer.u_ram1``)
     - met
   * - enable into the wavelet's unit gate and into three bank gates; ``scan_en`` into the unit gate
     - met
     - -0.947 and -0.415 ns; -0.046 ns
     - met
   * - the coefficient writer's stripe-store address register (``u_coefficient_writer.sw_addr``)
     - met
     - -0.216 ns
     - met
   * - lifting adders, quad context loop, register read mux, ports, resets
     - met
     - met
     - met

These are the causes of release 1.3's run P3 (``p3_d1_grade_130.rst``). The dequantizer and the read path of
``u_stripe_store.u_ram3`` start further behind than in P3, and the repair of each stage closed them as there.

Global route
------------

The route stage stops on any overflow. The congestion report names each overflowing gcell edge with its nets, so each
reading below was sorted by place and by the nets' units before the next setting was chosen. Setup at the slow
corner stayed between +0.34 and +0.52 ns after repair at global route, and hold at the fast corner above +0.06 ns.

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - reading
     - floorplan and routing settings
     - overflow
     - where
   * - 1
     - release 1.3's: channels of 80 um, a 20 um strip below each pair, adjustments 0.65, 0.5, 0.15, 0.15
     - 34
     - pin corners of both pairs, the upper macros' pin edges, the south gap east of the middle
   * - 2
     - a 20 um strip above each pair too
     - 42
     - west end of the lifting-state pair, vertical in its channel and horizontal at both pin corners
   * - 3
     - west channel of the lifting-state pair 120 um
     - 13
     - west pin corners of the segment pair and of the upper lifting-state macro
   * - 4
     - strips of 30 um
     - 19
     - the same corners and the scheduler south-west of the lifting-state pair; strips back to 20 um
   * - 5
     - adjustments 0.65, 0.4, 0.1, 0.15 (Metal2 to Metal5)
     - 4
     - one track on single edges at the west pin corners
   * - 6
     - adjustments 0.6, 0.35, 0.1, 0.15
     - 2
     - one horizontal track at each of the two west pin corners
   * - D2
     - adjustments 0.6, 0.35, 0.1, 0.1
     - 0
     -

Reading 1 overflowed where run G3 of release 1.1 did, at the pin corners, and also along the upper macros' pin
edges, because the band above each pair is now 275 and 304 um where it was 370 and 398 um. A strip above the pairs
cleared the upper pin edges and the south gap but drove the demand to the west end of the lifting-state pair. There
the 64 read data bits of the lower macro and the write buses climb past the pair to the wavelet logic above it and to
the west (the lifting state's logic lies at y 843 to 1,130 um, the vertical lifting at x 1,408 to 1,920 um), and the
vertical tracks of the 80 um channel were full over its whole width::

    violation type: Vertical congestion
        srcs: ... net:u_inverse_wavelet.u_lifting_state.u_ram1.rdata\[33\] ...
        comment: capacity:17 usage:19 congestion:2
        bbox = (1677.6000, 871.2000) - (1684.8000, 878.4000) on Layer -
    global route after repair, overflow 42

A west channel of 120 um removed that overflow. Taller strips only moved it, which is what run G3 saw with a lower
density, so they went back to 20 um. The last readings were one to three tracks short on single horizontal and
vertical edges at the west pin corners of both pairs, with Metal3 at 37%, Metal4 at 32% and Metal5 at 24% of their
capacity over the block. Less capacity held back for the detailed router there cleared them, and the detailed
router finished with no violation and no antenna violation. The derivative's settings stand in
``flow/outline_compact.tcl``, and release 1.3 keeps its own.

Sign-off of D2
--------------

``signoff run signoff/htj2k_decoder_compact.toml -j 7`` ran whole on D2's layout in 57 minutes. Every check passed
but ``record``, which has no row of the derivative until its release run records one::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       6 of 6 items passed, 226 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for htj2k_decoder_compact: run once with --record, and commit it
    SIGNOFF FAIL htj2k_decoder_compact (not signed off): 31 passed; failed: record; not applicable: frozen, levels

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.3, 130 MHz (R5)
     - compact derivative (D2)
   * - die; core
     - 3,167.64 x 1,583.82 um (5,016,972 um\ :sup:`2`); 3,147.36 x 1,561.14 um
     - 2,789.64 x 1,394.82 um (3,891,046 um\ :sup:`2`, -22.4%); 2,769.12 x 1,372.14 um
   * - utilization at the floorplan; routed, macros included
     - 50.1%; 57.2%
     - 64.8%; 73.3%
   * - cells: synthesized; placed and routed; area without the macros
     - 51,804; 70,952; 1.307 mm\ :sup:`2`
     - 51,804; 69,012; 1.283 mm\ :sup:`2`
   * - clock tree, repair, remapped gates, hold buffers (``final_cells.txt``)
     - 3,905; 13,823; 0; 771
     - 3,474; 13,041; 1,259; 210
   * - wire; vias; wire capacitance at the typical corner
     - 5.24 m; 559,744; 759.5 pF
     - 4.75 m (-9.4%); 548,144; 732.3 pF
   * - setup, ``func``, slow corner; ``shift`` and ``capture``
     - +0.324 ns; +20.74 ns
     - +0.348 ns; +21.55 ns
   * - hold, fast corner, every mode
     - +0.068 ns
     - +0.076 ns
   * - ``clk`` latency and skew at the slow corner; port skew
     - 2.568 and 0.297 ns; 0.118 ns
     - 2.472 and 0.224 ns; 0.068 ns
   * - SRAM branch ahead of the read registers, slow corner (``6_cts_report.txt``)
     - 0.927 ns
     - 1.032 ns (target 0.784 ns for write hold, at least 0.3 ns for the read paths)
   * - power on the workload at 7.692 ns, typical corner; of it clock and macros
     - 72.40 mW; 22.37 and 14.40 mW
     - 70.42 mW; 20.61 and 14.40 mW
   * - idle power at 130 MHz (``make power-idle``)
     - 11.06 mW
     - 10.04 mW (clock tree 4.86 mW)
   * - IR drop
     - 0.106% (1.27 mV)
     - 0.091% (1.09 mV)
   * - DRC, LVS, antenna; cell list
     - pass; 0 off-list cells
     - pass, 0 router violations; 0 off-list cells
   * - coverage, mutants, throughput, latency
     - 99.08% and 98.42%; 28 of 30 and 18 of 20; 1.1665; 24 cycles
     - the same

The worst setup path is release 1.3's: from ``u_inverse_wavelet.u_wavelet_scheduler.slot_low_source[1]`` into
``u_inverse_wavelet.u_dequantizer.one_low_product[27]``, +0.348 ns. The worst hold path at the fast corner runs
from ``u_coefficient_writer.sw_data[34]`` to the data pins of ``u_stripe_store.u_ram0.u_macro``, +0.076 ns, which the
SRAM branch and the hold buffers keep above the 0.05 ns margin. Shorter wires cut the wire capacitance by 3.6% and
the clock tree by 431 cells, and with them the clock power by 1.76 mW. The plan expected the IR drop to rise to about
0.15% with the current density; it fell instead, and the cause was not analysed.

The project's checks of the routed layout (``make OUTLINE=compact checks``) passed: 0 off-list instances of 69,023
in ``final.v``, the scan shift through all nine chains (2,752 cycles) and the capture of eight patterns, 84,963 bits
equal to the stitched netlist, the four-state reset run, the latency test (24 cycles) and the spare report. The
layout holds 37 spare clusters (814 cells, 11,748 um\ :sup:`2`), and every register is within 174.7 um of a spare
flop and 179.4 um of its tenth nearest spare gate (release 1.3: 64 clusters, 178.8 and 187.2 um). ``make
OUTLINE=compact pin-order`` found the routed pins equal to the derivative's contract byte for byte.

The figures above were read from D2's ``report.json``. Its sign-off folder was emptied afterwards, when a test of
the side-by-side ``make signoff`` recipe ran ``--only lock`` into the same folders, so the per-rail IR figures and
the reports of D2 were not kept; its log with the check lines was.

Not run on D2: the kit's extra DRC rules, the release bars, and the record of the figures. The release run makes them
on a clean checkout, with release 1.3's two configurations beside the derivative's. The picture
``runs/htj2k_decoder_compact_1_4_route.png`` was drawn from D2's layout by ``make OUTLINE=compact route-picture``.
