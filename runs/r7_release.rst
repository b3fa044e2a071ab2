R7: release 1.5
===============

Run R7 is the release run of commit 0c60ddd, on a clean checkout (``/work/rel15``, beside the project's lock) with an
empty build folder and pinned thread counts:

1. ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=5`` (started 10:40:55 UTC on 2026-12-25), which built
   both layouts from the tree (synthesis to GDS and views, 7 minutes), ran the 130 MHz, the 118 MHz and the compact
   configuration side by side with five threads each, and then ``make checks`` on each routed layout;
2. ``make extra-drc THREADS=4`` and ``make OUTLINE=compact extra-drc THREADS=4`` on the same checkout, started
   as soon as each GDS existed, then started again (below);
3. on the same checkout after step 1: ``make power-idle``, ``make power-memory-test ir-memory-test`` and ``make
   ir-workload POWER_SIGNOFF=build/signoff/htj2k_decoder_130`` for the base layout, the same with
   ``OUTLINE=compact`` (and ``POWER_SIGNOFF=build/signoff/htj2k_decoder_compact``) for the derivative, the SHA-256 of
   both routed DEFs and GDS files, the digests of both GDS files by layer (``flow/gds_layers.py write``) and the
   layout pictures (``make route-picture``, both outlines);
4. with the recorded figures committed and the three ``record`` rows taken off ``signoff/pending``, which is then
   empty (commit 12e7466, which changes ``runs/signoff.csv`` and ``signoff/pending`` only), ``signoff run
   signoff/NAME.toml --release -j 5 --out build/signoff/release_NAME`` of the three configurations, in a clean
   checkout of 12e7466 beside the project's lock (``/work/rel15r``), on the same build folder.

Both routed DEFs are byte for byte those of development run D4 (commit adf98b0), whose layouts therefore repeat
from the tree: the base outline's has SHA-256 20b28dce...cced7fafd and the derivative's b51a452b...0b988546.

Memory
------

Three sign-off runs hold about 7 GB each in their main process, and the kit's extra rules about 12 GB for each GDS
in four processes. With all five beside each other the machine (47 GB) ran out of memory 28 minutes into step 1, and
the kernel ended the 130 MHz sign-off run (``Out of memory: Killed process ... (python3)``) after its antenna check.
That configuration was run again on the same checkout and build folder with the same command (``signoff run
signoff/htj2k_decoder_130.toml -j 5 --record --out build/signoff/htj2k_decoder_130``, from 11:25 UTC), and both
extra-DRC runs were stopped, the derivative's at once and the base outline's after the kernel had also ended one of
its parts, and started again later with fewer runs beside them (step 2). From then on the extra-DRC processes were
given the highest out-of-memory score, so that the kernel would end them before a sign-off run (which it did once
more, below), and the 118 MHz run under the release bars started only once the derivative's release run had ended.
The last run of the base outline's extra rules was set back to the default score at 14:31, when a CI run (``bash
.ci/run`` on a clean checkout of b65ae75, 16 min 37 s, passed) started beside it with the highest.

Sign-off
--------

With ``--record``, each configuration passed every check but ``record``, which wrote its 15 figures to
``runs/signoff.csv`` and failed only because ``signoff/pending`` still held its row::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row htj2k_decoder_130:record: remove the row
            note: 15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL htj2k_decoder_130 (not signed off): 31 passed; failed: record; not applicable: frozen, levels
    SIGNOFF FAIL htj2k_decoder (not signed off): 31 passed; failed: record; not applicable: frozen, levels
    SIGNOFF FAIL htj2k_decoder_compact (not signed off): 31 passed; failed: record; not applicable: frozen, levels

Under the release bars (step 4) the 130 MHz and the compact configuration ran side by side from 12:54 UTC, beside
the extra-DRC runs, and took 77 and 71 minutes; the 118 MHz configuration started at 14:05, once the derivative's
release run had ended, and took 60 minutes. They ended::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder_130: 32 passed; not applicable: frozen, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 202 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder_compact: 32 passed; not applicable: frozen, levels

Their figures equal those of the ``--record`` runs.

No ``[[allow]]``, ``[[retimed]]`` or other exception was added in release 1.5 beyond the reset exception given per
mode in its development (13 exceptions, 13,359 excepted endpoints, recorded now).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - base outline, 130 MHz
     - base outline, 118 MHz
     - compact derivative, 130 MHz
   * - die
     - 3,167.64 x 1,583.82 um, 5,016,972 um\ :sup:`2`
     - the same layout
     - 2,789.64 x 1,394.82 um, 3,891,046 um\ :sup:`2`
   * - utilization at the floorplan; routed, macros included
     - 50.8%; 58.0%
     - the same
     - 65.7%; 74.5%
   * - setup, ``func``, slow corner
     - +0.436 ns
     - +1.218 ns
     - +0.376 ns
   * - setup, ``shift`` and ``capture``, slow corner
     - +20.78 ns
     - +20.78 ns
     - +20.97 ns
   * - hold, fast corner, every mode
     - +0.058 ns
     - +0.058 ns
     - +0.060 ns
   * - power on the workload, typical corner
     - 73.10 mW (clock 22.58, macros 14.94)
     - 66.39 mW (clock 20.51, macros 13.56)
     - 71.22 mW (clock 20.99, macros 14.94)
   * - power at idle, 130 MHz (``make power-idle``)
     - 11.49 mW
     - not run at 118 MHz
     - 10.87 mW
   * - IR drop on the workload, ``VDD`` and ``VSS``
     - 0.122% and 0.096%
     - 0.111% (worse rail)
     - 0.060% and 0.101%
   * - memory test at 130 MHz: power; IR drop, worse rail
     - 121.09 mW; 0.113% (``VDD``)
     - not run
     - 120.10 mW; 0.103% (``VSS``)
   * - ``clk`` latency and skew, slow corner; port skew
     - 2.652 and 0.236 ns; 0.063 ns
     - the same
     - 2.318 and 0.248 ns; 0.056 ns
   * - DRC, LVS, antenna
     - 0 violations of 590 rules, pass, pass
     - the same layout
     - 0 violations of 590 rules, pass, pass
   * - the kit's extra DRC rules
     - 0 markers of 862 rules (74 minutes, four threads)
     - the same layout
     - 0 markers of 862 rules (72 minutes, four threads)
   * - cells: synthesized, placed; area without macros
     - 53,637, 72,167; 1.346 mm\ :sup:`2`
     - the same
     - 53,637, 70,289; 1.328 mm\ :sup:`2`
   * - wire, vias
     - 5.45 m, 573,966
     - the same
     - 4.90 m, 574,752
   * - coverage, mutants, throughput
     - 99.14% and 98.57%; 28 of 30 and 19 of 20; 1.1665
     - the same
     - the same
   * - bench runs, wall time together (40 s allowed)
     - 38.6 s
     - 36.0 s
     - 39.4 s

The workload power lies 0.70 mW (130 MHz), 0.63 mW (118 MHz) and 0.80 mW (compact) above release 1.4's in R6
(72.40, 65.76 and 70.42 mW), within the 1 mW that the plan allows; idle stays under 22.79 mW.

Worst paths
-----------

The base outline's worst setup path at both grades runs from the read register of a stripe-store macro into the
dequantizer's multiply, ``u_stripe_store.u_ram0.rdata[49]`` to
``u_inverse_wavelet.u_dequantizer.one_high_product[19]``, +0.436 ns at 7.692 ns and +1.218 ns at 8.474 ns. Its worst
hold path at the fast corner runs from a collar's address register into its macro,
``u_segment_buffer.u_ram1.collar_address[0]`` to ``u_segment_buffer.u_ram1.u_macro/A_BIST_ADDR[0]``, +0.058 ns, the
same in ``func`` and ``capture`` (``shift`` +0.058 ns). The derivative's worst setup path is the same multiply from
``u_stripe_store.u_ram0.rdata[17]`` into ``one_high_product[31]``, +0.376 ns, and its worst hold path runs from
``scan_in[8]`` into the scan input of ``u_reg_port.port_wdata[12]``, +0.060 ns in every mode.

Gate-level simulation
---------------------

The bench's ten runs passed on the synthesized and the routed netlist from three random starts and from all ones in
each configuration (80 runs each). Beside the other sign-off runs the ``memory_test`` run took 370 to 864 s of
Verilator's wall time per start (the workload run 326 to 827 s); before R7, on D4's netlists with two
configurations side by side, it took 315 to 386 s, and every run passed. No run reached a time-out.

Project checks
--------------

``make checks`` at the end of ``make signoff`` passed on both routed layouts:

- cell list: 0 off-list instances of 72,177 in the base outline's ``final.v`` and of 235,829 (with fill) in its
  ``final.def``; of 70,299 and 148,102 in the derivative's;
- scan shift through all nine chains of each routed netlist (2,856 shift cycles at 40 ns), and capture of eight
  patterns, 89,078 and 88,984 bits equal to each stitched netlist;
- four-state reset: 4,000 ``clk`` and 1,695 ``reg_clk`` cycles after release with no unknown, and two random start
  states;
- latency: 24 cycles on every one of 11,232 beats;
- spare report on each routed DEF: 65 clusters with every register within 181.7 um of a spare flop and 187.8 um of
  its tenth nearest spare gate in the base outline, 37 clusters with 174.7 and 179.2 um in the derivative.

``make pin-order`` in step 1 found each outline's routed pins equal to its contract (``views/htj2k_decoder_pins.csv``
and ``views/htj2k_decoder_compact_pins.csv``) byte for byte, 273 signal pins each. The floorplan gave 50.8% and 65.7%
starting utilization. ``make signoff`` itself ended with exit status 2, because the 130 MHz run that the kernel had
ended counted as failed; the run of that configuration again (Memory, above) is the one recorded.

Base of the next metal change
-----------------------------

``eco/base_1.5.sha256`` and ``eco/base_1.5_compact.sha256`` hold the SHA-256 of R7's routed DEFs, and
``eco/base_1.5_layers.txt`` and ``eco/base_1.5_compact_layers.txt`` the digests of both GDS files by layer, written by
``flow/gds_layers.py write --names $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --threads 1`` with
``--origin`` and ``--out`` (29 and 25 seconds, 34 layer and purpose lines each). The GDS files have the SHA-256
b7c10844...c9defd19 (base) and e8ad22b3...9b2626a (compact). At the head (d9614f6 and later) ``make base-digest`` and
``make OUTLINE=compact base-digest`` on R7's build folder found both DEFs equal to the recorded digests, and both
self-tests refused a copy with one cell moved by a site.

What failed or went unchecked
-----------------------------

- The 130 MHz sign-off run of step 1 was ended by the kernel for memory after its antenna check (Memory, above); the
  same command run again on the same checkout and build folder is the one recorded. ``make signoff`` therefore
  ended with exit status 2.
- The kit's extra rules on the base outline's GDS were ended twice by the kernel for memory, each time in the part
  ``extra0``, the longest: first in the run started at 10:45 (then stopped), then in the run started at 12:03, which
  had by then finished the main tables' front, back and wells parts and the parts ``extra1`` to ``extra5`` with
  ``Number of DRC errors for maximum rule set: 0`` each and empty marker databases. The run started again at 13:36
  beside the two release runs, once they had left enough memory, is the one recorded: ``PASS  drc  3 of 3 items
  passed, 4458 s``, 0 markers of 862 rules.
- The kit's extra rules on the derivative's GDS, started at 10:48 beside five other runs, were stopped after 37
  minutes to free memory; the run started again at 12:52 is the one recorded (0 markers of 862 rules).
- The kit's density rules were not checked (``note: density was not checked``); they belong to the filled chip.
- The macros are black boxes to DRC and LVS (the kit's views), as in every release.
- Idle power and the memory test's power and IR drop were measured at 130 MHz only; the 118 MHz grade's idle and
  memory-test figures were not run. The memory test's power covers phase A only.
- The views were not compared with the routed blocks in R7 (``make views-compare``); the layouts are D4's, whose
  views were not compared either.

Run times
---------

===========================================================  ===================  =========
step                                                         from (UTC)           minutes
===========================================================  ===================  =========
``make signoff SIGNOFF_FLAGS=--record``, whole call           10:40:55             135
synthesis and both layouts to GDS and views                  10:40:55             7
118 MHz and compact sign-off runs (``--record``)             10:48                125
130 MHz sign-off run again (``--record``)                    11:25:20             87
post-steps: power, IR drop, digests, pictures                12:22                47
``--release`` of 130 MHz and compact configurations          12:54:17             77 and 71
``--release`` of the 118 MHz configuration                   14:04:54             60
the kit's extra rules, compact GDS (recorded run)            12:52:33             72
the kit's extra rules, base GDS (recorded run)               13:36:53             74
===========================================================  ===================  =========
