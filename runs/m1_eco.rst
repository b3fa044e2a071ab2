M1: metal-only ECO of the error cause register
==============================================

Run M1 is the first layout of release 1.2.1: ``ERROR_CAUSE`` at 0x0018 connected in metal on release 1.2's routed
database, built from the tree of commit 35ff639 and its scripts. It was built twice. The first build put one more
load on a repair buffer that already drove eight inputs, and its layout run of the ECO configuration (``--only`` the
logic, layout, decks and timing groups) failed on that alone::

    FAIL  electrical   19 of 28 items passed, 412 s
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer6796/Y 9 (at most 8)

The spare assignment now takes, of the nets that carry a cut's function, the nearest that stays within the
fanout limit of 8, and the same for the ``scan_en`` nets. Every other group of that run passed. The second build
gave the figures below. Its full run of ``signoff/htj2k_decoder-eco.toml`` passed 32 checks. Only the record check
failed, because ``runs/signoff.csv`` had no row for the ECO configuration yet.

Patch
-----

Synthesis of the patched copy gave 51,685 cells against 51,506 of release 1.2. The logic step found the four new
registers and the three changed ones (``held_rdata[2:0]``, whose read word gains 0x0018), and no other register
whose next state differs. Its patch has 30 cuts, each confirmed exhaustively (at most 18 inputs) or by decision
diagrams, and 35 gates, and each new and changed next state was proved equal to the patched netlist.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - part
     - gates
     - form
   * - ``error_cause[2:0]``
     - 17
     - load enable ``CLEAR`` or no error flag on the spare gate's enable, class of the cleanup decoder first
   * - ``dropped``
     - 11
     - enable of the ingest's clock gate on the spare gate's enable, data rebuilt from 12 cuts
   * - ``held_rdata[2:0]``
     - 7
     - a MUX2 on each data pin, the 0x0018 word and the capture condition selecting the class

The spare assignment placed them in 10 clusters (06, 07, 08, 09, 10, 16, 18, 19, 25, 26), added one buf_2 tap for
the cleanup decoder's error pulse, and stitched the flops into ``clk`` chains 1 and 2. The stage moved 137 pins,
created 40 nets and changed 103, held the 69,148 other nets as special wiring, and routed in 56 s with 0 router
violations and 0 antenna violations. Three spare gated clocks (``spare_08_gclk``, ``spare_09_gclk``,
``spare_10_gclk``) were let go and routed again because their wire covered the pin access of a used flop. Sign-off
counts 106 nets rerouted.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - layer
     - wire before (um)
     - wire after (um)
     - vias added to the layer above
   * - Metal2
     - 1,046
     - 1,602
     - 112
   * - Metal3
     - 1,757
     - 4,196
     - 76
   * - Metal4
     - 972
     - 4,431
     - 67
   * - Metal5
     - 3,389
     - 7,318
     - \-

Figures are the changed nets' wire. Metal1 gained 36 via pads under 36 new Via1 cuts.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - R3 (release 1.2)
     - M1
   * - setup, slow corner, func
     - +0.774 ns
     - +0.678 ns
   * - hold, fast corner
     - +0.066 ns
     - +0.066 ns
   * - workload power
     - 64.541 mW
     - 64.589 mW
   * - IR drop
     - 0.085%
     - 0.085%
   * - clock skew / port skew
     - 0.298 / 0.156 ns
     - 0.298 / 0.156 ns
   * - cells added, removed, moved, resized
     - \-
     - 0, 0, 0, 0
   * - coverage, lines / branches
     - 99.1% / 98.4%
     - 99.08% / 98.42%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The worst setup path is new: from ``u_wavelet_scheduler.phase[2]`` through the 1.2 read multiplexer and the ECO's
MUX2 (``spare_26_mux2``, 317 um away) into ``u_reg_bridge.held_rdata[2]``. The worst hold paths are a codestream
input into ``header[1]`` (+0.066 ns, as in 1.2) and the scan hop out of ``spare_09_flop0`` (+0.067 ns).

Project checks
--------------

``make eco-checks`` passed: the rebuilt base equals both digests, the layer comparison refused each case, the ECO
stage refused a wrong base digest, the spare assignment refused its three cases, the changed masks are Metal1 to
Metal5 and Via1 to Via4 with every held layer equal, 0 off-list cells in the ECO netlist and DEF, scan shift through
all nine chains with the stitched flops, capture in eight one-pattern runs (83,575 bits equal to the reference, 7
flops left out), the four-state runs of the patched RTL, latency 24 cycles, the spare report of the 1,321 spares
left, the pins against the contract, and the views against the block (within 0.006 ns, as in release 1.2). Idle power is 9.90 mW.

The first capture run loaded eight patterns in one run and differed from its reference in 17 read data bits of a
segment buffer memory in the second pattern. The reference is the 1.2 netlist with the ECO's scan connections
alone, so its spare flops capture nothing, and their captures, shifted on through the chains during the next load,
changed what the memories stored. Each run now captures one pattern from its own seed.

After the ECO the spares left no longer reach every register within 200 um: 65 registers have their nearest unused
spare flop farther (at most 272.1 um) and 242 their tenth unused spare gate (at most 285.3 um). The reach is a
target of release 1.2's layout, so the report measures it after an ECO instead of failing.

Not checked in this run: the kit's extra DRC rules on the ECO layout (running), and the release bars.
