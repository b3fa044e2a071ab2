R6: release 1.4
===============

Run R6 is the release run of commit 63b2cca, on a clean checkout with an empty build folder and pinned thread
counts:

1. ``make signoff SIGNOFF_FLAGS=--record``, which built release 1.3's layout and the compact derivative's from the
   tree (synthesis to GDS and views), compared release 1.3's routed DEF with ``eco/base_1.3.sha256``, ran the 130
   MHz, the 118 MHz and the compact configuration side by side with five threads each, and then ``make checks`` on
   each routed layout (92 minutes in all);
2. ``make OUTLINE=compact extra-drc THREADS=1`` on the same checkout as soon as the derivative's GDS existed, beside
   step 1, which timed out on the extra rules (below);
3. ``make OUTLINE=compact power-idle`` on the derivative's routed layout (``SIM_THREADS=2``, beside step 1);
4. the SHA-256 of the derivative's routed DEF and the digest of its GDS by layer, into ``eco/``;
5. with the recorded figures committed and the pending row of the derivative's record removed (commit 2ddc56b, which
   changes ``runs/signoff.csv`` and ``signoff/pending`` only), ``signoff run signoff/NAME.toml --release -j 5 --out
   build/signoff/release_NAME`` of the three configurations side by side, in a clean checkout of 2ddc56b beside the
   project's lock, on the same build folder.

Release 1.3's routed DEF has the SHA-256 of release run R5 (``base-digest: PASS``, 212dc926...8351ab), and the
derivative's that of development run D2 (5e2d7abe...acb45d522), so both layouts repeat from the tree.

Sign-off
--------

``make signoff`` with ``--record``. Release 1.3's two configurations passed every check, their record check writing
the same 15 figures that R5 recorded. The derivative's passed every check but ``record``, which wrote its 15 figures
to ``runs/signoff.csv`` and failed only because ``signoff/pending`` still held its row::

    SIGNOFF PASS htj2k_decoder_130: 31 passed; not applicable: frozen, levels, record
    SIGNOFF PASS htj2k_decoder: 31 passed; not applicable: frozen, levels, record
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row htj2k_decoder_compact:record: remove the row
    SIGNOFF FAIL htj2k_decoder_compact (not signed off): 31 passed; failed: record; not applicable: frozen, levels

The runs under the release bars (step 5) took 71, 76 and 79 minutes side by side, and ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder_130: 32 passed; not applicable: frozen, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 180 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder_compact: 32 passed; not applicable: frozen, levels

No ``[[allow]]``, ``[[retimed]]`` or other exception was added for release 1.4: all three configurations count the
12 exceptions of release 1.2 (11,695 excepted endpoints).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - 1.3, 130 MHz
     - 1.3, 118 MHz
     - compact derivative, 130 MHz
   * - die
     - 5,016,972 um\ :sup:`2`
     - the same layout
     - 3,891,046 um\ :sup:`2`
   * - setup, ``func``, slow corner
     - +0.324 ns
     - +1.106 ns
     - +0.348 ns
   * - setup, ``shift`` and ``capture``, slow corner
     - +20.74 ns
     - +20.74 ns
     - +21.55 ns
   * - hold, fast corner, every mode
     - +0.068 ns
     - +0.068 ns
     - +0.076 ns
   * - power on the workload, typical corner
     - 72.40 mW (clock 22.37, macros 14.40)
     - 65.76 mW (clock 20.32, macros 13.08)
     - 70.42 mW (clock 20.61, macros 14.40)
   * - power at idle
     - 11.06 mW (R5)
     - 10.08 mW (R5)
     - 10.04 mW (``make OUTLINE=compact power-idle``)
   * - IR drop, ``VDD`` and ``VSS``
     - 0.086% and 0.106%
     - 0.096% (worse rail)
     - 0.077% and 0.091%
   * - ``clk`` latency and skew, slow corner; port skew
     - 2.568 and 0.297 ns; 0.118 ns
     - the same
     - 2.472 and 0.224 ns; 0.068 ns
   * - DRC, LVS, antenna
     - 0 violations, pass, pass
     - the same layout
     - 0 violations, pass, pass
   * - the kit's extra DRC rules
     - 0 markers (R5)
     - the same layout
     - timed out with one thread in R6 (main rules pass); 0 markers of 862 rules in run X1 on R6's GDS
   * - cells: synthesized, placed; area without macros
     - 51,804, 70,952; 1.307 mm\ :sup:`2`
     - the same
     - 51,804, 69,012; 1.283 mm\ :sup:`2`
   * - wire, vias
     - 5.24 m, 559,744
     - the same
     - 4.75 m, 548,144
   * - coverage, mutants, throughput
     - 99.08% and 98.42%; 28 of 30 and 18 of 20; 1.1665
     - the same
     - the same

Worst paths
-----------

Release 1.3's layout has the worst paths of R5. Its worst setup path of both grades is the dequantizer's multiply,
from ``u_inverse_wavelet.u_wavelet_scheduler.slot_low_source[1]`` into
``u_inverse_wavelet.u_dequantizer.one_low_product[27]``, +0.324 ns at 7.692 ns and +1.106 ns at 8.474 ns, and its
worst hold path at the fast corner runs from ``u_cleanup_decoder.u_magsgn_decoder.cw_data[84]`` into
``u_coefficient_writer.second_data[20]``, +0.068 ns. The derivative's worst setup path is the same multiply, +0.348
ns, and its worst hold path runs from ``u_coefficient_writer.sw_data[34]`` to the data pins of
``u_stripe_store.u_ram0.u_macro``, +0.076 ns. The shift and capture modes have the same worst hold in each layout.

Project checks
--------------

``make checks`` at the end of ``make signoff`` passed on both routed layouts:

- cell list: 0 off-list instances of 70,963 in release 1.3's ``final.v`` and of 236,638 (with fill) in its
  ``final.def``; of 69,023 and 150,128 in the derivative's;
- scan shift through all nine chains of each routed netlist (2,752 shift cycles at 40 ns), and capture of eight
  patterns, 85,336 and 84,963 bits equal to each stitched netlist;
- four-state reset: 4,000 ``clk`` and 1,695 ``reg_clk`` cycles after release with no unknown, and two random start
  states;
- latency: 24 cycles on every beat;
- spare report on each routed DEF: 64 clusters with every register within 178.8 um of a spare flop and 187.2 um of
  its tenth nearest spare gate in release 1.3, 37 clusters with 174.7 and 179.4 um in the derivative.

``make OUTLINE=compact pin-order`` found the derivative's routed pins equal to ``views/htj2k_decoder_compact_pins.csv``
byte for byte, and release 1.3's to ``views/htj2k_decoder_pins.csv``.

Views
-----

After the release runs, ``make OUTLINE=compact views-compare THREADS=4`` in a new clean checkout of 63b2cca on R6's
build folder (1 minute 27 seconds) timed every port through the derivative's Liberty views and through its routed
netlist with its parasitics at each corner. The views agree with the block within 0.003 ns (slow corner, output
early arrival); ``clk`` reaches the registers at 2.298 to 2.516 ns at the slow corner (mean 2.408 ns) and at the
port registers at 2.345 to 2.497 ns::

    slow  input setup   111 arcs, block -1.431 to +1.426 ns, model - block +0.000 to +0.001 ns, most at s_axis_tvalid
    slow  input hold    108 arcs, block -0.358 to +1.857 ns, model - block +0.000 to +0.000 ns
    slow  output late   109 arcs, block +1.175 to +4.710 ns, model - block +0.000 to +0.002 ns, most at scan_out[7]
    slow  output early  109 arcs, block +1.045 to +3.823 ns, model - block -0.003 to +0.000 ns, most at m_axis_tdata[51]
    fast  input hold    108 arcs, block -0.078 to +0.740 ns, model - block +0.000 to +0.000 ns

Since the checkout's files were newer than the build folder, make redid the cell list, synthesis and the layout
stages up to placement there by their dates; the placed database came out with the same content (the clock-tree
stage's input digest did not change), so no stage from the clock tree on ran again, and the routed DEF and GDS of
the derivative kept their SHA-256 (``5e2d7abe...acb45d522`` and ``19af5308...8eaf6e7c2``).

Base of the derivative's next metal change
------------------------------------------

``eco/base_1.4_compact.sha256`` holds the SHA-256 of R6's routed DEF of the derivative and
``eco/base_1.4_compact_layers.txt`` the digest of its GDS by layer, written by ``flow/gds_layers.py write`` (56
seconds, one process).

What failed or went unchecked
-----------------------------

- Nothing failed in R6 but the derivative's record check in the ``--record`` run, as expected before its pending
  row was removed, and the extra DRC rules below.
- The kit's extra DRC rules on the derivative's GDS did not finish. Step 2 ran them with ``THREADS=1``, so the deck
  ran the extra rules in one process on one core, where R5 spread their parts over four. After 3 hours 41 minutes,
  beside the sign-off runs, the DRC check passed the main rules and stopped the extra ones at its time-out::

      ERROR drc          2 of 3 items passed, 13242 s
              error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); ...
      SIGNOFF FAIL htj2k_decoder_compact_extra (not signed off): 0 passed; failed: drc; ...

  R6 gave no marker count of these rules. After the release runs, run X1 ran them again on R6's routed DEF and GDS
  of the derivative (SHA-256 ``5e2d7abe...acb45d522`` and ``19af5308...8eaf6e7c2``), alone on the machine with
  ``make OUTLINE=compact extra-drc THREADS=8 EXTRA_DRC_LAYOUT=...`` at commit f6eeb60, whose configurations and
  make targets equal those of 63b2cca. It took 76 minutes, the longest of the six extra parts 4,116 s, and every
  part and main table reported 0 errors with empty marker databases (``runs/extra_drc.rst``)::

      PASS  drc          3 of 3 items passed, 4547 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
              note: density was not checked
      SIGNOFF PARTIAL htj2k_decoder_compact_extra (not signed off): 1 passed; not run: lock, design, bench, ...

  The deck's item reads ``ran 862 KLayout rules``, as on release 1.3's layout in R5.
- The kit's density rules were not checked (``note: density was not checked``); they belong to the filled chip.
- The macros are black boxes to DRC and LVS (the kit's views), as in every release.
- The views of the derivative were compared with its routed block after the release runs (Views, above), not
  within R6's steps.
