Runs
====

Each row is a run that decided something. Setup is the worst slack at the slow corner with 5% OCV and 250 ps
uncertainty, hold the worst slack at the fast corner. Placement rows use ideal clocks. Cell area excludes the
macros (1.502 mm\ :sup:`2`); placement rows give the utilization of the core instead. Cells count instances
without fill. A record of each run stands beside this table.

.. list-table::
   :header-rows: 1
   :widths: 7 14 14 10 10 9 10 7 10 9

   * - run
     - RTL
     - stage reached
     - setup (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm\ :sup:`2`)
   * - S1
     - 5e1a892
     - synthesis
     - -1.91 (estimate)
     -
     -
     -
     -
     - 65,480
     - 0.98
   * - P1
     - 5e1a892
     - placement
     - -1.537
     - -157.7
     - not run
     - 0.099 (placer)
     -
     - not recorded
     - 56% of the core
   * - P2
     - f510044
     - placement
     - +0.531
     - 0
     - not run
     - 0.100 (placer)
     -
     - 75,882
     - 56.5% of the core
   * - B1
     - f510044 (working tree)
     - GDS
     - +0.471
     - 0
     - +0.066
     - 32, then 1
     - 0
     - 80,093
     - not recorded
   * - B2
     - f510044 (working tree)
     - GDS, sign-off of timing and layout
     - +0.389
     - 0
     - +0.069
     - 22 / 2 / 0
     - 0
     - 79,313
     - 1.31
   * - F1
     - 8d99f2e
     - GDS, whole sign-off (FAIL: structure, rtl, record)
     - +0.632
     - 0
     - +0.073
     - 0
     - 0
     - 80,349
     - 1.31
   * - F2
     - 4383d3b
     - GDS, whole sign-off (every item passes but two stale pending rows)
     - +0.887
     - 0
     - +0.062
     - 0
     - 0
     - 79,852
     - 1.30
   * - G1
     - 4383d3b (F2's clock tree)
     - global route, first adjustment set alone
     - +0.815
     - 0
     - +0.067
     - 63 edges, 73 tracks
     -
     -
     -
   * - G2
     - 4383d3b, floorplan of 41dfb60
     - global route with soft channels beside the macro pairs
     - +0.741
     - 0
     - +0.071
     - 0
     -
     -
     -
   * - C1
     - 5d2aad2
     - GDS, whole sign-off: SIGNOFF PASS
     - +0.569
     - 0
     - +0.051
     - 0
     - 0
     - 79,098
     - 1.30
   * - R1
     - d64cee1 (release 1.0)
     - GDS, whole sign-off and the release bars: SIGNOFF PASS twice
     - +0.569
     - 0
     - +0.051
     - 0
     - 0
     - 79,098
     - 1.30
   * - W0
     - d64cee1 (release 1.0), R1's layout
     - power at the typical corner: 93.86 mW on the workload, 68.36 mW at idle
     -
     -
     -
     -
     -
     - 79,098
     - 1.30
   * - G3
     - 7891f4f to 2ce235a
     - global route of the gated netlist: 1 to 12 tracks over, none with 80 um channels and pin strips
     -
     -
     -
     - 0 after the fix
     -
     -
     -
   * - R2
     - 612bd9b (release 1.1)
     - GDS, whole sign-off and the release bars; power 64.99 mW on the workload, 9.47 mW at idle (W1)
     - +0.637
     - 0
     - +0.075
     - 0
     - 0
     - 67,884
     - 1.27
   * - E1
     - 612bd9b RTL, layout of cc66a92
     - GDS with 62 spare clusters and the pins of the contract; whole sign-off of the first build, failed checks
       rerun on the second; power 64.54 mW on the workload, 9.85 mW at idle
     - +0.774
     - 0
     - +0.066
     - 0
     - 0
     - 69,564
     - 1.29
   * - R3
     - 2fe635c (release 1.2)
     - GDS, whole sign-off and the release bars; power 64.54 mW on the workload, 9.85 mW at idle
     - +0.774
     - 0
     - +0.066
     - 0
     - 0
     - 69,564
     - 1.29
   * - M1
     - 2fe635c with the patch of 35ff639, ECO of R3's layout
     - metal-only ECO of ``ERROR_CAUSE``, whole sign-off of the ECO configuration (all but the record); power 64.59
       mW on the workload, 9.90 mW at idle
     - +0.678
     - 0
     - +0.066
     - 0
     - 0
     - 69,564
     - 1.29
   * - R4
     - ea22b96 (release 1.2.1), ECO of the rebuilt R3 layout
     - GDS of the ECO, whole sign-off of both configurations and the release bars; power 64.59 mW on the workload,
       9.90 mW at idle
     - +0.678
     - 0
     - +0.066
     - 0
     - 0
     - 69,564
     - 1.29

   * - P3
     - 95322ed, constraints of 83deec8
     - placement at 7.692 ns; before repair -0.544 ns (dequantizer) and -0.267 ns (SRAM read, ideal clocks)
     - -0.255 (ideal clocks)
     - -4.393
     - not run
     - 0.099 (placer)
     -
     - 51,804 synthesized
     - 55% of the core
   * - D1
     - 95322ed, constraints of 83deec8
     - GDS at 7.692 ns, whole sign-off of both grades (all but the record); power 72.40 mW at 130 MHz and 65.76 mW
       at 118 MHz on the workload, 11.06 mW idle at 130 MHz
     - +0.324 (+1.106 at 8.474 ns)
     - 0
     - +0.068
     - 0
     - 0
     - 70,952
     - 1.31
   * - R5
     - 164af89 (release 1.3)
     - GDS at 7.692 ns on a clean checkout, whole sign-off of both grades with the record and the release bars, the
       kit's extra DRC rules (0 markers); power 72.40 mW at 130 MHz and 65.76 mW at 118 MHz on the workload, 11.06
       and 10.08 mW idle
     - +0.324 (+1.106 at 8.474 ns)
     - 0
     - +0.068
     - 0
     - 0
     - 70,952
     - 1.31
   * - P4
     - 164af89 (release 1.3), compact outline of 37fd6b9 to 963685f
     - placement and global route at 7.692 ns, seven floorplan and routing settings judged at global route; density
       0.70
     - -0.012 to -0.486 (ideal clocks), +0.34 to +0.52 at global route
     - -0.012 to -1.396
     - +0.06 to +0.08 at global route
     - 34, 42, 13, 19, 4, 2, 0
     -
     - 51,804 synthesized
     - 71% of the core
   * - D2
     - 164af89 (release 1.3), layout of 963685f
     - GDS at 7.692 ns in the compact outline (3,891,046 um\ :sup:`2`), whole sign-off of the derivative (all but
       the record); power 70.42 mW at 130 MHz on the workload, 10.04 mW idle
     - +0.348
     - 0
     - +0.076
     - 0
     - 0
     - 69,012
     - 1.28
   * - R6
     - 63b2cca (release 1.4)
     - GDS of both layouts on a clean checkout, whole sign-off of the three configurations side by side with the
       record and the release bars, the kit's extra DRC rules on the derivative (timed out after 180 minutes on
       one thread, main rules passed); 1.3's routed DEF equal to R5's, the derivative's to D2's
     - +0.324 (1.3), +0.348 (compact)
     - 0
     - +0.068 (1.3), +0.076 (compact)
     - 0
     - 0
     - 70,952 and 69,012
     - 1.31 and 1.28
   * - X1
     - 63b2cca (R6's layout of the derivative)
     - the kit's extra DRC rules on R6's GDS of the compact derivative, eight threads: 0 markers of 862 rules
     -
     -
     -
     -
     - 0
     -
     -
   * - P5
     - 1a2ab4a (release 1.5)
     - placement and global route of both outlines with the memory test; compact overflow 5, then 0 with less of
       Metal2 and Metal4 kept back
     - +0.071 (base), +0.186 (compact)
     - 0
     - not run
     - 0 (base), 5 then 0 (compact)
     -
     - 50.8% and 65.7% at the floorplan
     -
   * - D3
     - 1a2ab4a
     - GDS of both layouts, sign-off of the three configurations stopped after 43 minutes with every finished check
       passed (controller beside the register file)
     - +0.340 (base), +0.426 (compact)
     -
     - +0.077 (base), +0.071 (compact)
     - 0
     - 0
     - 72,030 and 71,342
     -
   * - D4
     - adf98b0 (release 1.5)
     - controller beside the writer (P6), GDS of both layouts, whole sign-off of the three configurations: 31 checks
       passed each, ``record`` failed (pending); ``make checks`` passed on both layouts
     - +0.436 (base), +1.218 at 8.474 ns, +0.376 (compact)
     - 0
     - +0.058 (base), +0.060 (compact)
     - 0
     - 0
     - 72,167 and 70,289
     - 1.346 and 1.328
   * - R7
     - 0c60ddd (release 1.5)
     - GDS of both layouts on a clean checkout, whole sign-off of the three configurations with the record (the 130
       MHz run again after the kernel ended it for memory), the release bars at 12e7466, the kit's extra DRC rules
       on both GDS files; both routed DEFs equal to D4's
     - +0.436 (base), +1.218 at 8.474 ns, +0.376 (compact)
     - 0
     - +0.058 (base), +0.060 (compact)
     - 0
     - 0
     - 72,167 and 70,289
     - 1.346 and 1.328

The records are ``s1_first_synthesis.rst``, ``p1_first_placement.rst``, ``p2_placement_repaired.rst``,
``b2_routed.rst``, ``f1_clean_signoff.rst``, ``f2_signoff_after_rtl_fix.rst``, ``g1_g2_route_channels.rst`` and
``c1_closure_signoff.rst``, the release run is in ``r1_release.rst``, ``extra_drc.rst`` records the runs of the
kit's extra DRC rules, ``w0_power_baseline.rst`` the power baseline of 1.0, ``g3_gated_route.rst`` the routing
channels of the gated netlist, ``r2_release.rst`` the release run of 1.1 with its power (W1), and ``e1_spares.rst``
the first layout with spare clusters and held pins, ``r3_release.rst`` the release run of 1.2, ``m1_eco.rst`` the
first layout of the metal-only ECO of release 1.2.1, and ``r4_release.rst`` its release run. ``p3_d1_grade_130.rst``
records the first placement of the 130 MHz grade (P3) and its first routed layout with the sign-off of both grades
(D1), and ``r5_release.rst`` the release run of 1.3 (R5). ``p4_d2_compact.rst`` records the placements and global routes
of the compact derivative (P4) and its first routed layout with the sign-off of its configuration (D2), and ``r6_release.rst`` the release run of 1.4
(R6); the extra DRC rules on its derivative (X1) are in ``extra_drc.rst``. ``p5_d4_memory_test.rst`` records release
1.5's placements and global routes (P5, P6), its first routed layouts (D3) and its development run (D4), and
``r7_release.rst`` its release run (R7). Run B1 differs from B2 only in the views it was placed
with, as ``b2_routed.rst`` explains. The B2 sign-off figures in its record (setup 0.389 ns, hold 0.069 ns) are the
sign-off tool's, on its own extraction.
