R4: release 1.2.1
=================

Run R4 is the release run of commit ea22b96, on a clean checkout with an empty build folder: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record``, which rebuilt release 1.2's routed database from the unchanged tree, made the patched copy
and the metal-only ECO on that database, ran the sign-off of both configurations one after the other and the
project's checks of both layouts (1 hour 50 minutes). Then ``signoff run signoff/htj2k_decoder.toml --release -j 6
--out build/signoff/release`` and ``signoff run signoff/htj2k_decoder-eco.toml --release -j 6 --out
build/signoff/release-eco`` ran side by side on the same checkout. The rebuilt base DEF carries the recorded
SHA-256, and the ECO's DEF is byte for byte that of development run M1, whose GDS has the same geometry on every
layer (``flow/gds_layers.py``), so the kit's extra DRC rules, run on M1's layout, stand for it. Commits after ea22b96
add the CI's ``patch`` package, the cell report in the ECO's views, the recorded figures, this record and documents.

Patch table
-----------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - R4
   * - patch
     - 4 new registers, 3 changed (``held_rdata[2:0]``), 30 cuts on 1.2 nets, 35 gates, every next state proved equal
       to the patched netlist
   * - spare cells used
     - 43 in 10 clusters: 7 INV, 6 AND2, 5 NAND2, 5 NOR2, 4 OR2, 3 MUX2, 3 AOI21, 1 OAI21, 1 XOR2, 1 buf_2, 4 flops,
       3 clock gates; diodes 0 (the router's metal bridges left no antenna violation)
   * - clusters used
     - spare_06, 07, 08, 09, 10, 16, 18, 19, 25, 26
   * - nets
     - 40 created, 103 changed, 137 pins moved; sign-off counts 106 nets rerouted, the three more being spare gated
       clocks that were routed again because their wire covered a used flop's pin access
   * - longest new net
     - ``u_cleanup_decoder.error_tap1``, 587 um routed, driven by ``spare_09_buf0`` (buf_2); the longest changed net
       ``_004229_``, driven by an OR3 of drive 2, is 1,049 um routed (886 um before by the assignment's estimate)
   * - scan stitching
     - ``spare_07_flop1`` (``dropped``) into chain 1, ``spare_09_flop0``, ``spare_09_flop1`` and ``spare_25_flop0``
       (``error_cause``) into chain 2, each between two flops of the block order or the register file
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 (Metal1 by 36 via pads); every base layer,
       TopVia1 and TopMetal1 equal to the 1.2 digests; TopVia2 and TopMetal2 hold no shape in either

Sign-off
--------

The ECO configuration under ``make signoff``::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  bench        13 of 13 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 444 s
    PASS  electrical   28 of 28 items passed, 509 s
    PASS  slack        57 of 57 items passed, 556 s
    PASS  frozen       10 of 10 items passed, 690 s
    PASS  drc          3 of 3 items passed, 2001 s
    PASS  gatesim      18 of 18 items passed, 2072 s
    PASS  power        4 of 4 items passed, 2088 s
    PASS  mutants      2 of 2 items passed, 2292 s
    PASS  rtl          7 of 7 items passed, 2605 s
    PASS  lvs          11 of 11 items passed, 2650 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 123 s
    SIGNOFF PASS htj2k_decoder-eco: 32 passed; not applicable: levels, record

The 1.2 configuration in the same run ended ``SIGNOFF PASS htj2k_decoder: 31 passed; not applicable: frozen, levels,
record``, and its recorded figures equal those of R3.

The runs under the release bars, side by side (about 48 minutes each), ended::

    PASS  faults       6 of 6 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

    PASS  faults       3 of 3 items passed, 83 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder-eco: 33 passed; not applicable: levels

No ``[[allow]]``, ``[[retimed]]`` or other exception was added for the ECO. The frozen check found 0 cells added,
removed, moved or resized against release 1.2's routed DEF, with ports, placement, base layers, clock tree, pins, pin
order, outline and TopMetal1 with its vias unchanged. ``signoff/pending`` is empty.

=====================================  ==========================  ==========================
figure                                 R3 (1.2)                    R4 (1.2.1)
=====================================  ==========================  ==========================
setup, ``func``, slow                  +0.774 ns                   +0.678 ns
setup, ``shift`` and ``capture``       +21.86 ns                   +21.86 ns
hold, fast, every mode                 +0.066 ns                   +0.066 ns
clock latency / skew (``clk``)         2.362 / 0.298 ns            2.362 / 0.298 ns
port skew                              0.156 ns                    0.156 ns (limit 0.5 ns)
power, workload                        64.54 mW                    64.59 mW
power, idle (``make power-idle``)      9.85 mW                     9.90 mW
IR drop                                0.085%                      0.085%
cells after synthesis / placed         51,496 / 69,564             51,675 (patched copy) / 69,564
coverage, lines and branches           99.1% and 98.4%             99.08% and 98.42% (patched copy)
mutants, all and control               28 of 30, 18 of 20          28 of 30, 18 of 20 (patched copy)
throughput / latency                   1.1665 / 24 cycles          1.1665 / 24 cycles
pins against the contract              equal, byte for byte        equal, byte for byte
=====================================  ==========================  ==========================

Worst new paths
---------------

The worst setup path of the block is new: from ``u_inverse_wavelet.u_wavelet_scheduler.phase[2]`` through the 1.2
read multiplexer and the ECO's ``spare_26_mux2``, 317 um from the flop, into ``u_reg_bridge.held_rdata[2]``, +0.678
ns at the slow corner. The path it replaces as the worst, in the horizontal lifting, keeps its +0.774 ns. The worst
hold paths are a codestream input into ``header[1]`` (+0.066 ns, as in 1.2) and the scan hop out of
``spare_09_flop0`` into ``u_block_order.x0[3]`` (+0.067 ns). The ECO stage's own timing of the hops into and out of
the four stitched flops gave at least +0.061 ns of hold at the fast corner and +38 ns of setup in shift mode. No
path through a changed net comes within 3.7 ns of a setup miss except the three read paths into ``held_rdata``.

Project checks
--------------

``make checks`` of release 1.2 passed as in R3. ``make eco-checks`` passed: the rebuilt base equals the DEF digest
and every layer digest, the layer comparison gave the expected verdict on each of its five cases, the ECO stage
refused a base with another digest, the spare assignment refused its three cases, the changed masks are those
above, 0 off-list instances in the ECO netlist (69,575) and layout (235,861), scan shift through all nine chains
with the four stitched flops in each of eight runs (2,756 cycles at 40 ns), capture of one pattern in each run
(83,575 bits equal to the reference, 7 flops left out), the four-state reset runs of the patched RTL, latency 24
cycles, the spare report of the 1,321 spares left, the pins of the ECO's views against the contract, and the views
against the ECO layout (within 0.006 ns). The capture reference is release 1.2's netlist with the ECO's scan
connections alone, so the four spare flops and the three ``held_rdata`` registers are left out of the comparison.

What failed or went unchecked
-----------------------------

- Nothing failed in R4. In development (run M1) the first build broke the fanout limit on one repair buffer, and the
  first capture run of several patterns differed in 17 memory read data bits, for the reasons in ``m1_eco.rst``.
- The kit's extra DRC rules ran on M1's layout, whose geometry R4 repeats, not on R4's own files.
- The spares left no longer reach every register within 200 um (65 registers from an unused spare flop, at most
  272.1 um, and 242 from their tenth unused spare gate, at most 285.3 um).
- No antenna cure by a spare diode was needed, so that part of the ECO stage ran without acting.
- The logic step finds changed registers by signatures over 262,144 vectors, not by proof; sign-off's equivalence
  check of the ECO netlist against the patched synthesis is the proof that nothing else changed.
- The patched bench is not locked by the sign-off lock; only the tree's release 1.2 bench is.
