R5: release 1.3
===============

Run R5 is the release run of commit 164af89, on a clean checkout with an empty build folder and pinned thread
counts:

1. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, which built the layout from the tree (synthesis to GDS and
   views in 3 minutes 40 seconds), ran the 130 MHz configuration ``signoff/htj2k_decoder_130.toml`` and then the
   118 MHz configuration ``signoff/htj2k_decoder.toml`` on that one layout, and then ``make checks`` (1 hour 48
   minutes in all);
2. ``make extra-drc THREADS=4`` on the same checkout as soon as the GDS existed (96 minutes, beside step 1);
3. ``make power-idle GRADE=130`` and ``make power-idle GRADE=118`` on the routed layout (``SIM_THREADS=2``, 3 to 4
   minutes each, beside step 1);
4. ``make route-picture`` for the pictures of the README;
5. with the recorded figures committed and the pending row of the record removed (commit 146d653, which changes
   ``runs/signoff.csv`` and ``signoff/pending`` only), ``signoff run signoff/htj2k_decoder_130.toml --release -j 7
   --out build/signoff/release_htj2k_decoder_130`` and ``signoff run signoff/htj2k_decoder.toml --release -j 7
   --out build/signoff/release_htj2k_decoder`` side by side, in a clean checkout of 146d653 beside the project's
   lock, on the same build folder.

The routed DEF of R5 has the SHA-256 of development run D1 (212dc926...8351ab), so the layout repeats from the tree.
A first start of the release run at commit 1f43c7a was stopped after 12 minutes, when ``make extra-drc`` refused to
run: its recipe still edited only the grade's configuration, which no longer holds the extra-rules switch and the
layout files since the configurations were split, and its guard stopped it. Commit 164af89 mends the recipe, and
the run started again from it.

Sign-off
--------

``make signoff`` with ``--record``. Both configurations passed every check but ``record``, which wrote the 15
figures of each to ``runs/signoff.csv`` and failed only because ``signoff/pending`` still held its row
(``nothing fails under the pending row htj2k_decoder*:record: remove the row``). The lock check had nothing to
compare in that checkout, which stood apart from the project's lock; it passed in the release runs below::

    PASS  mutants      2 of 2 items passed, 2422 s
    PASS  rtl          7 of 7 items passed, 2954 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       6 of 6 items passed, 197 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL htj2k_decoder_130 (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

    PASS  faults       6 of 6 items passed, 174 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL htj2k_decoder (not signed off): 30 passed; failed: record; not applicable: lock, frozen, levels

The runs under the release bars (step 5) took 52 and 53 minutes side by side, and ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 238 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder_130: 32 passed; not applicable: frozen, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 246 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

No ``[[allow]]``, ``[[retimed]]`` or other exception was added for release 1.3: both configurations count the 12
exceptions of release 1.2 (11,695 excepted endpoints). ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 130 MHz configuration (7.692 ns)
     - 118 MHz configuration (8.474 ns)
   * - setup, ``func``, slow corner
     - +0.324 ns
     - +1.106 ns
   * - setup, ``shift`` and ``capture``, slow corner
     - +20.74 ns
     - +20.74 ns
   * - hold, fast corner, every mode
     - +0.068 ns
     - +0.068 ns
   * - power on the workload, typical corner
     - 72.40 mW (clock 22.37, macros 14.40)
     - 65.76 mW (clock 20.32, macros 13.08)
   * - power at idle (``make power-idle GRADE=...``)
     - 11.06 mW
     - 10.08 mW
   * - IR drop
     - 0.106% (1.27 mV)
     - 0.096%
   * - ``clk`` latency, skew; port skew
     - 2.568 ns, 0.297 ns; 0.118 ns
     - the same
   * - DRC, LVS, antenna; extra DRC rules
     - 0 violations, pass, pass; 0 markers of 862 rules (``make extra-drc``, 5,765 s)
     - the same layout
   * - cells
     - 51,804 synthesized, 70,952 placed, 1.307 mm\ :sup:`2` of cells, 57.2% of the core
     - the same
   * - wire
     - 5.24 m, 559,744 vias, Metal2 to Metal5, TopMetal2 empty
     - the same
   * - coverage, mutants, throughput
     - 99.08% lines, 98.42% branches; 28 of 30 and 18 of 20; 1.1665 output samples a cycle
     - the same

Worst paths
-----------

The worst setup path of both grades is the dequantizer's multiply: from
``u_inverse_wavelet.u_wavelet_scheduler.slot_low_source[1]`` into
``u_inverse_wavelet.u_dequantizer.one_low_product[27]``, both behind the wavelet unit's clock gate, +0.324 ns at
7.692 ns and +1.106 ns at 8.474 ns (slow corner, ``func``). The next path of the 130 MHz grade is a segment-buffer
read, from the 2P macro ``u_segment_buffer.u_ram1.u_macro`` into ``u_segment_buffer.u_ram1.b_rdata[19]``, +0.351 ns,
which the SRAM branch of the tree keeps ahead. The worst hold path of both grades, at the fast corner, runs from
``u_cleanup_decoder.u_magsgn_decoder.cw_data[84]`` into ``u_coefficient_writer.second_data[20]``, +0.068 ns; the
shift and capture modes have the same worst hold.

Project checks
--------------

``make checks`` at the end of ``make signoff`` passed on the routed layout:

- cell list: 0 off-list instances of 70,963 in ``final.v`` and of 236,638 (with fill) in ``final.def``;
- scan shift through all nine chains of the routed netlist ``build/layout/final.v`` (2,752 shift cycles at 40 ns),
  and capture of eight patterns, 85,336 bits equal to the stitched netlist;
- four-state reset: 4,000 ``clk`` and 1,695 ``reg_clk`` cycles after release with no unknown, and two random
  start states;
- latency: 24 cycles on every beat (1,920 beats of line 1);
- spare report on the routed DEF: 64 clusters, 1,408 cells, every one of 11,051 registers within 178.8 um of a
  spare flop and 187.2 um of its tenth nearest spare gate.

Views
-----

After the release runs, ``make views-compare`` on R5's build folder (116 s) timed every port through the Liberty
views and through the routed netlist with its parasitics at each corner: the views agree with the block within
0.006 ns (slow corner, output arrival). ``clk`` reaches the registers at 2.283 to 2.571 ns at the slow corner (mean
2.406 ns); the integration notes give the tables.

Base of the next metal change
-----------------------------

``eco/base_1.3.sha256`` holds the SHA-256 of R5's routed DEF and ``eco/base_1.3_layers.txt`` the digest of its GDS
by layer, written by ``flow/gds_layers.py write`` (25 seconds, one process).

What failed or went unchecked
-----------------------------

- Nothing failed in R5 but the record check of the ``--record`` runs, as expected before the pending row was
  removed.
- The lock check was not applicable in the ``--record`` runs, which ran in a checkout apart from the project's
  lock; the release runs, which must pass it, did.
- The kit's density rules were not checked (``note: density was not checked``); they belong to the filled chip.
- The macros are black boxes to DRC and LVS (the kit's views), as in every release.
