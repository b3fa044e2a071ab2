R1: release run of 1.0
======================

Run R1 is the release run of commit d64cee1. A clean checkout of that commit ran ``make signoff
THREADS=8`` (synthesis to GDS, the hand-off views, the whole sign-off and ``make checks``) in 42 minutes 29 seconds,
and then ``signoff run signoff/htj2k_decoder.toml --release -j 8 --out build/signoff/release`` in 38 minutes 34
seconds. Both verdicts::

   make signoff:  SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels
   --release:     SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

``signoff/pending`` was empty, so nothing was open. ``record`` held all 17 figures to those of run C1, and
``rebuilt`` held the committed pin order to the one just built. The routed DEF and netlist are identical to run C1's
(the same SHA-256), so every figure of C1 stands for the release: setup +0.569 ns at the slow corner, hold +0.051 ns
at the fast corner, 93.86 mW on the workload, 0.0765% IR drop, 79,098 placed cells. The GDS was streamed again and
differs from C1's in 2,124 of its 101,871,996 bytes, since each stream carries the time it was written. The release
bars leave the kit's extra DRC rules out at this size (``note: the kit's extra rules were not run: this is a release
of over 10,000 cells``); they were run on C1's layout with no marker (``extra_drc.rst``). Density was not checked,
since the block is delivered unfilled.

``make checks`` passed: ``check_cells: PASS, 0 off-list instances, 79109 instances of 53 masters`` (249,922 with fill
in the DEF), ``SCAN PASS: 2748 shift cycles at 40.0 ns``, ``XPROP PASS`` from X and from two random starts, and
``LATENCY PASS`` at 24 cycles.

Views
-----

``make signoff`` wrote the views into ``build/views``, and ``make pin-order`` reported ``check_pins: PASS, 273
signal pins of views/htj2k_decoder_pins.csv as in build/views/htj2k_decoder.lef (3167.64 x 1583.82 um, supplies on
TopMetal1)``.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``htj2k_decoder.odb``, ``htj2k_decoder.def``
     - 171,922,987 and 100,786,388
   * - ``htj2k_decoder.gds`` (unfilled)
     - 101,871,996
   * - ``htj2k_decoder.lef``
     - 131,964
   * - ``htj2k_decoder_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - 741,430, 749,453 and 744,782
   * - ``htj2k_decoder.v``, ``htj2k_decoder_power.v``
     - 11,478,176 and 13,851,772
   * - ``htj2k_decoder_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - 125,477,019, 125,477,016 and 125,477,019
   * - ``htj2k_decoder_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - 133,082, 133,314 and 133,314
   * - ``htj2k_decoder_cells.txt``, ``htj2k_decoder_pins.csv``
     - 4,471 and 9,848

Timing views against the block
------------------------------

``make views-compare`` on the release checkout times the ports through each Liberty view and through the routed
block with its parasitics, one corner to a session, with the block's 5% OCV on both sides. The model's figures
equal the block's within 0.003 ns at every corner::

   slow  input setup   111 arcs, block -1.590 to +1.226 ns, model - block +0.000 to +0.000 ns
   slow  input hold    108 arcs, block -0.197 to +1.827 ns, model - block +0.000 to +0.000 ns
   slow  output late   109 arcs, block +0.995 to +4.760 ns, model - block +0.000 to +0.002 ns, most at scan_out[6]
   slow  output early  109 arcs, block +0.892 to +4.213 ns, model - block -0.003 to +0.000 ns, most at m_axis_tuser[12]
   typ   input setup   111 arcs, block -0.958 to +0.746 ns, model - block +0.000 to +0.000 ns
   typ   output late   109 arcs, block +0.615 to +2.825 ns, model - block +0.000 to +0.001 ns, most at scan_out[6]
   fast  input hold    108 arcs, block -0.063 to +0.696 ns, model - block +0.000 to +0.000 ns
   fast  output early  109 arcs, block +0.363 to +1.543 ns, model - block -0.001 to +0.000 ns, most at m_axis_tdata[38]

The clock arrivals at the registers that the comparison prints are those of the integration notes (``clk`` 2.103 to
2.287 ns at the slow corner, 0.799 to 0.864 ns at the fast one). The view's clock-to-output arcs carry no OCV, which
the integration notes state for the top.
