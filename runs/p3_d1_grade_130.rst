P3 and D1: the folded RTL at 7.692 ns
======================================

Run P3 placed the RTL of release 1.2.1, folded into the tree, with ``clk`` at 7.692 ns (130 MHz), scan flops, clock
gates, 5% OCV and 250 ps uncertainty in. Run D1 took the same database through the tree, routing and GDS and ran
the whole sign-off of both grades on it. Both were made in a working tree of commit 95322ed with the constraints and
configurations of the next commits, so the RTL is that of 95322ed. Every stage ran with pinned thread counts, and a
second pass through the layout stages gave a byte-equal clock-tree database.

Failing endpoints by cause
--------------------------

Before setup repair at placement (ideal clocks, ``5_place_unrepaired.txt``) 93 endpoints failed, all in two groups.
Setup repair at placement closed the multiplier. The tree closed the read registers through the SRAM branch, and
the repair after the tree closed what the tree itself left short (``6_cts_unrepaired.txt``, slow corner, before any
repair).

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 16 26

   * - cause
     - placement, before repair
     - placement, after repair
     - after the tree, before repair
     - routed, sign-off (slow corner)
   * - dequantizer multiply (``one_low_product``, ``one_high_product``)
     - 35 endpoints, -0.544 ns
     - met
     - 6 endpoints, -0.041 ns
     - +0.325 ns, the worst path of the block
   * - SRAM read into the read registers
     - 58 endpoints of the segment buffer, -0.267 ns
     - 20 endpoints, -0.255 ns (ideal clocks)
     - met
     - +0.351 ns (``u_segment_buffer.u_ram1`` to ``b_rdata[19]``)
   * - enable into the wavelet's unit gate
     - met
     - met
     - -1.136 ns (``u_wavelet_scheduler.hi[1][1]``)
     - met
   * - SRAM inputs (segment buffer enable, stripe store write enable)
     - met
     - met
     - -0.370 and -0.058 ns
     - met
   * - ``scan_en`` into a unit gate's test enable
     - met
     - met
     - -0.070 ns
     - met
   * - lifting adders, quad context loop, register read mux, ports, resets
     - met
     - met
     - met
     - met (recovery from the reset synchronizer +1.54 ns)

The tree's own misses are those of release 1.2 at 8.474 ns as well (-1.462 ns after the tree in run R4), because
the unit gates and the macros are clocked ahead of the registers that drive them. No RTL, floorplan or setting was
changed for the grade.

Read path and grade ceiling
---------------------------

The worst read path at placement, with the macro and its register clocked together, reads::

    u_segment_buffer.u_ram1.u_macro/B_DOUT[17] (RM_IHPSG13_2P_512x32_c2_bm_bist)   6.958   6.958
    rebuffer5141/Y .. rebuffer24175/Y (4 x sg13g2_inv_8)                             0.380   7.338
    u_segment_buffer.u_ram1.b_rdata[17]/D (sg13g2_sdfrbpq_2)                        0.020   7.358
    library setup time                                                            -0.339
    slack (VIOLATED)                                                               -0.255

Clock to output with the late derate is 6.958 ns, setup of the read register 0.339 ns and the wire to it with its
buffers 0.38 ns, so the two-port macro clocked with its register stops at about 7.95 ns (126 MHz). The plan's 133 MHz
left the wire out. In D1 the SRAM branch arrives 0.927 ns ahead of the read registers' neighbours at the slow
corner (target 0.784 ns, from write hold), and the read paths keep +0.351 ns.

Sign-off of D1
--------------

Both configurations ran whole on D1's layout. Every check passed but ``record``, which fails until the figures are
recorded (the 130 MHz configuration had no row yet, and the 118 MHz rows are release 1.2's).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 130 MHz configuration
     - 118 MHz configuration
   * - setup, ``func``, slow corner
     - +0.324 ns
     - +1.106 ns
   * - hold, fast corner, every mode
     - +0.068 ns
     - +0.068 ns
   * - power on the workload
     - 72.40 mW (clock 22.37, macros 14.40)
     - 65.76 mW (clock 20.32, macros 13.08)
   * - IR drop
     - 0.106%
     - 0.096%
   * - clock skew, latency, port skew
     - 0.297, 2.568, 0.118 ns
     - the same
   * - DRC, LVS, antenna, cells
     - 0 violations; 51,804 synthesized, 70,952 placed
     - the same

Not run on D1: the kit's extra DRC rules, idle power, and the project's own checks of the routed layout (scan
shift, four-state reset, latency, spare report). The release run makes them on a clean checkout.
