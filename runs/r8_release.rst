R8: release 1.6
===============

Run R8 is the release run of release 1.6, on a clone of the project (``/work/rel16``, beside the project's lock) that
started with an empty build folder, with pinned thread counts:

1. ``make synth``, then ``make OUTLINE=base backend pin-order`` and ``make OUTLINE=compact backend pin-order`` side
   by side (``-o`` on the cell list and the netlist) at commit f735f5f. Both stopped at global routing with overflow
   (below). The outline settings of commits 958da7c (base) and 717f52b (compact) were found on copies of this build
   folder and committed, and both layouts were built again on the same folder at 717f52b; synthesis did not run
   again, since its inputs had not changed.
2. ``signoff run signoff/NAME.toml --record --only bench,size,placement,routing,power,corners,parasitics,slack,
   constrained,exceptions -j 4`` of the three configurations on those layouts, which wrote their 15 figures each to
   ``runs/signoff.csv``, committed with the record rows taken off ``signoff/pending`` as afe85bb.
3. ``make signoff SIGNOFF_THREADS=5`` at commit ca891cc (from 00:14 UTC on 2026-12-26), whose layout inputs are those
   of 717f52b, so every layout stage was found up to date; the three configurations ran side by side and then ``make
   checks`` ran on each layout (00:14 to 01:19).
4. ``make extra-drc THREADS=4`` for each outline, the SHA-256 of both routed DEFs and GDS files, the digests of both
   GDS files by layer, the layout pictures and ``make crossing-hold`` (its commands, by hand) on the same build
   folder, and ``signoff run signoff/htj2k_decoder_130.toml --release -j 5``.

Global routing
--------------

The first layouts of the repaired netlist stopped the route stage, which refuses any overflow. Every overflowing edge
lay at the west end of the lifting-state pair, where its read buses climb past the pair and turn west in front of the
upper macro's pins (the place of runs G1 to G3), or at the west corner of the upper macro in the derivative. Each
change below was judged at global route on a copy of the build folder.

===============================================================  ===========================  ==============================
settings                                                         base: overflow after repair  compact: overflow after repair
===============================================================  ===========================  ==============================
release 1.5's, with a 20 um strip above the base's upper macros  3 (Metal2, Metal4)           6 (Metal3, Metal5)
base: Metal2 0.6 and Metal4 0.1 kept back                        0                            not tried
compact: Metal3 0.3 and Metal5 0.05 kept back                    not tried                    2
compact: strips of 30 um                                         not tried                    1
compact: both                                                    not tried                    1 (Metal4)
compact: both, with Metal4 0                                     not tried                    0, also before repair
===============================================================  ===========================  ==============================

Both layouts then routed with 0 router and 0 antenna violations. The base outline's clock-tree stage inserted 429
hold buffers (26 in release 1.5), most of them on the bridge's paths between the clocks, which the layout repairs as a
minimum delay of zero in ``func``.

Sign-off
--------

Step 3 ended::

    SIGNOFF PASS htj2k_decoder_130: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels
    SIGNOFF PASS htj2k_decoder_compact: 32 passed; not applicable: frozen, levels

with ``PASS record 17 of 17 items passed`` in each. In step 4 the release bars (``--release -j 5``, own ``--out``)
on the same checkout and build folder gave ``SIGNOFF PASS ...: 32 passed; not applicable: frozen, levels`` for all
three: the 130 MHz configuration from 01:26 to 02:08 UTC beside both extra-DRC runs, the 118 MHz and the compact
configuration side by side from 02:25 to 03:10. ``signoff/pending`` then held only the project's own row
``latency_26_cycles``, which names no sign-off check. The worst paths were::

    setup/func/slow (130)  0.46643 ns, u_inverse_wavelet.u_horizontal_lifting.a_sum[0][5] to ...b_x[0][15]
    setup/func/slow (118)  1.2484 ns, the same path
    setup/func/slow (compact)  0.21487 ns, u_inverse_wavelet.u_dequantizer.route_ram_2 to ...one_low_product[32]
    hold/capture/fast (base)  0.082755 ns, scan_in[8] to u_reg_port.reg_rdata[7]/SCD
    hold/capture/fast (compact)  0.055493 ns, u_cleanup_decoder.u_magsgn_decoder.cw_data[117] to
                                 u_coefficient_writer.second_data[53]

The mutant check drew the same survivors as in R7 (2, 27 and 105). Coverage is 98.99% of lines and 98.31% of
branches in every configuration. ``make checks`` passed on both layouts: 0 off-list cells of 73,561 and 72,355
instances in the routed netlists, scan shift of 2,870 cycles through all nine chains, capture of 88,846 and 88,897
bits equal to the reference, four-state reset from an unknown and from two random starts, latency (24 cycles), and
spares (65 clusters within 183.5 and 189.1 um, 38 within 175.5 and 180.1 um).

``make crossing-hold`` times the hand-off views in ``shift`` and ``capture``::

    crossing-hold capture fast reg_clk to clk: worst hold slack 0.340 ns at u_reg_bridge.access_wdata[14]/D
    crossing-hold capture fast clk to reg_clk: worst hold slack 0.855 ns at u_reg_bridge.u_acknowledge_sync.first_stage/D
    crossing-hold capture slow reg_clk to clk: worst hold slack 0.852 ns at u_reg_bridge.u_request_sync.first_stage/D

and gives the same figures in ``shift``; for the derivative +0.426 and +0.892 ns fast, +1.244 and +2.344 ns slow.

==========================  ==============  ==============  ==============
figure                      R7 (1.5), 130   R8 (1.6), 130   R8, compact
==========================  ==============  ==============  ==============
cells synthesized           53,637          54,064          54,064
setup, slow                 +0.436 ns       +0.466 ns       +0.215 ns
hold, fast                  +0.058 ns       +0.083 ns       +0.055 ns
power on the workload       73.10 mW        72.86 mW        70.68 mW
IR drop, worse rail         0.122%          0.110%          0.103%
wire                        5.45 m          5.64 m          5.04 m
coverage, lines / branches  99.14 / 98.57%  98.99 / 98.31%  the same
==========================  ==============  ==============  ==============

R7's IR drop is that of the project's own script; R8's are the sign-off's.

Memory
------

In step 3 the base outline's extra-DRC run started beside the three sign-off runs, with the highest out-of-memory
score. The kernel ended two of its processes (``Out of memory: Killed process ... (klayout.bin)``) while the sign-off
runs were in their own DRC, and the run was stopped and started again once the sign-off runs had passed their
largest steps. A first CI run of ``make test`` beside them was stopped too, before synthesis.

Not run or unchecked
--------------------

Both extra-DRC runs passed: ``PASS drc 3 of 3 items passed`` with 0 markers of the kit's 862 extra rules, in 51
minutes for the base outline (restarted, above) and 40 for the derivative.

A clean clone of commit 50aa0a4 with an empty build folder rebuilt both layouts (``make OUTLINE=base backend
base-digest base-digest-selftest``, then the same with ``OUTLINE=compact``): both routed DEFs have R8's SHA-256
(``base-digest: PASS``, fe4e8d04...d812477c7 and 9f694453...7ef89156), and both self-tests refused the moved cell.
So the layouts repeat from the tree, and the up-to-date stages of step 3 stood for a build from ca891cc.

Idle and memory-test power were measured at 130 MHz on both layouts (``make power-idle`` and ``make
power-memory-test ir-memory-test``, with ``OUTLINE=compact`` for the derivative): 11.62 and 11.10 mW idle, 121.08
and 119.19 mW during the memory test's phase A, with 0.107% and 0.103% of drop on the worse rail. Not run: the
118 MHz grade's idle and memory-test power and the memory test's phase B. ``make views-compare`` (both outlines)
found the Liberty views within 0.006 ns (base) and 0.008 ns (derivative) of the routed blocks at every corner, with
the ``reg_clk`` registers at 0.393 ns and the ``clk`` registers at 2.209 ns on average at the slow corner (base).
