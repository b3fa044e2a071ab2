Release history
===============

``htj2k_decoder`` was first signed off at 118 MHz in the requirements' outline as release 1.0. Release 1.1 gated the
clocks of register banks and units to meet the power target, release 1.2 fixed the pins in a contract and added
spare cells, and release 1.2.1 added the ``ERROR_CAUSE`` register as a metal-only change. Release 1.3 took that
register into the RTL and signed off one layout at 130 MHz and at 118 MHz, release 1.4 added a compact derivative of
that layout, release 1.5 added a memory test of the ten macros to both layouts, and release 1.6 repaired three
defects of the RTL in new layouts of both. Each release builds from its own
commit and was signed off by its own release run, and every figure below names the run that gave it.

Release 1.6
-----------

Release 1.6 repairs three defects of release 1.5, each shown from the ports, and lays both outlines out again:

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - defect
     - repair
     - test, failing on release 1.5's RTL
   * - a block column after the first of a level-3 or level-4 subband that starts inside a stripe-store word (level
       3 with ``TILE_X0`` = 16 mod 32, level 4 with ``TILE_X0`` not a multiple of 64) was written at the wrong word
       and lanes
     - the coefficient writer rotates each row of such a block by its offset and writes it into two words under a
       lane mask, which the stripe store's macros take on their bit-write mask; the second word is skipped when it
       holds none of the block's columns
     - ``make top-bench``, case ``split_subbands`` (40,647 wrong samples before)
   * - the first pass of a tile-component started levels 4 to 1 with the slot test of the previous sweep's level,
       so a codestream held back before their first code-blocks, or a slow first component, gave wrong samples
     - the scheduler's sweep waits until the active levels select the sweep's own level before it tests the slots
     - ``make top-bench``, cases ``first_pass_53`` with a gap before HL1 to HL4 and ``first_pass_97`` at full rate
       (524 to 4,033 wrong samples before)
   * - a main reset could acknowledge a register access in flight and lose it, or hang the register port, through
       the skew of the bridge's two reset nets
     - ``port_done`` is a ``reg_clk`` register without a main reset, set from a condition that can only fall in
       reset (the acknowledge crosses as its complement), and ``reg_port`` decodes ``reg_ack`` from its state
     - ``make reg-reset-skew`` (23 of 6,368 trials failed before)

The constraints of ``shift`` and ``capture`` no longer waive hold between ``clk`` and ``reg_clk``: both clocks run in
phase there, so the bridge's paths are timed like paths within one clock, and the layout repairs that hold (429
hold buffers at the clock tree of the base outline). The latency is stated by the requirement's count, from the last
coefficient read that a sample depends on. By that count column 4g of each level-1 group and the even row of a
pass's first step miss the 26 cycles, and the miss stands in ``signoff/pending``.

The outlines, macros, floorplans, pins and pin contracts stay. The base outline's upper macros get a 20 um strip in
front of their pins and its global routing keeps back 0.6 of Metal2 and 0.1 of Metal4, and the derivative's strips
are 30 um with 0.3, 0 and 0.05 kept back on Metal3 to Metal5, because the new netlists overflowed global routing by
one to six tracks at the west end of the lifting-state pair. The netlist grows by 427 cells (54,064) and the cell
area by 14,800 um\ :sup:`2`. Release run R8 (``runs/r8_release.rst``) built both layouts from commit 717f52b, whose
layout inputs ca891cc keeps, recorded the figures at afe85bb and signed off ca891cc with ``make signoff``: SIGNOFF
PASS of all three configurations, also under the release bars, 0 markers of the kit's 862 extra DRC rules on both
GDS files, and every project check of both routed layouts passed. The README gives the targets table. The SHA-256 of both routed DEFs and the digests of both GDS files by layer stand in ``eco/`` as the bases of
the next metal change.

Release 1.5
-----------

Release 1.5 adds a memory BIST: a controller ``memory_test`` beside the coefficient writer and a collar at each of
the twelve macro ports run March C- with a solid and an alternating background through the macros' own BIST pins at
the ``clk`` rate, in 20,488 cycles (157.6 us at 130 MHz). The registers ``MBIST_CONTROL``, ``MBIST_STATUS`` and
``MBIST_FAIL`` (0x00C0 to 0x00C8) start it and give a fail bit for each port and the first failing read (Interface
specification, Memory test). Both outlines, floorplans, macros, pins and pin contracts stay; the netlist grows by
1,833 cells and 34,918 um\ :sup:`2`. The locked bench adds the ``memory_test`` run, and the project's simulator runs
every bench run with the RTL's assertions (``make bench-sim``). Release run R7 of commit 0c60ddd
(``runs/r7_release.rst``) built both layouts byte for byte as development run D4 (``runs/p5_d4_memory_test.rst``)
and recorded the figures; the README gives its targets table. R7 gave SIGNOFF PASS of all three configurations under
the release bars with an empty ``signoff/pending``, 0 markers of the kit's 862 extra DRC rules on both GDS files,
and the project's checks of both routed layouts passed; the SHA-256 of both routed DEFs and the digests of both GDS
files by layer stand in ``eco/`` as the bases of the next metal change.

Release 1.4
-----------

Release 1.4 adds the level ``htj2k_decoder_compact``: release 1.3's netlist, macros, pins and pin order per edge,
register map, clocks, modes and port budgets in a 2:1 outline sized for 65% starting utilization, at 130 MHz, signed
off by ``signoff/htj2k_decoder_compact.toml``. One tree builds both layouts (``OUTLINE=base`` or ``compact``).
Figures come from release run R6 (commit 63b2cca); release 1.3's layout in R6 is byte for byte that of R5, and the
derivative's that of development run D2 (``runs/p4_d2_compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 24 24 24 20 8

   * - figure
     - 1.3 at the requirements' outline (R6)
     - compact derivative (R6)
     - target
     - met
   * - sign-off
     - SIGNOFF PASS of the 130 and the 118 MHz configuration under the release bars
     - SIGNOFF PASS under the release bars
     - SIGNOFF PASS of all three, pending list empty
     - yes
   * - die
     - 3,167.64 x 1,583.82 um, 5,016,972 um\ :sup:`2`
     - 2,789.64 x 1,394.82 um, 3,891,046 um\ :sup:`2` (-22.4%)
     - derivative 2:1, at most 4,000,000 um\ :sup:`2`, 64 to 66% at the floorplan
     - yes
   * - utilization at the floorplan; routed
     - 50.1%; 57.2%
     - 64.8%; 73.3%
     - as above
     - yes
   * - routed DEF
     - SHA-256 of R5 (``make base-digest``)
     - SHA-256 of D2, recorded in ``eco/``
     - 1.3 unchanged
     - yes
   * - setup, slow corner / hold, fast corner, every mode
     - +0.324 / +0.068 ns at 7.692 ns; +1.106 ns at 8.474 ns
     - +0.348 / +0.076 ns at 7.692 ns
     - at least 0
     - yes
   * - power on the workload / at idle, 130 MHz
     - 72.40 / 11.06 mW
     - 70.42 / 10.04 mW
     - at most 72.40 / 22.79 mW for the derivative
     - yes
   * - IR drop, worse rail
     - 0.106%
     - 0.091%
     - within 1.5%
     - yes
   * - DRC, LVS, antenna; the kit's extra DRC rules
     - pass; 0 markers of 862 rules (R5)
     - pass; 0 markers of 862 rules (run X1 on R6's GDS; R6's own run with one thread timed out)
     - pass; 0 markers
     - yes
   * - cells off the list; pins against the contract
     - 0; equal
     - 0; equal to ``views/htj2k_decoder_compact_pins.csv``
     - 0; byte for byte
     - yes
   * - spares: reach of a spare flop and of ten spare gates from every register
     - 178.8 and 187.2 um (64 clusters)
     - 174.7 and 179.4 um (37 clusters)
     - within 200 um
     - yes
   * - latency, throughput, coverage, mutants
     - 24 cycles; 1.1665; 99.08% and 98.42%; 28 of 30 and 18 of 20
     - the same
     - at most 26; at least 1.055; at least 1.3's
     - yes
   * - wire; clock latency and skew; clock power
     - 5.24 m; 2.568 and 0.297 ns; 22.37 mW
     - 4.75 m; 2.472 and 0.224 ns; 20.61 mW
     - reported
     -

.. image:: ../runs/htj2k_decoder_compact_1_4_route.png
   :width: 530

The compact derivative's routed block at the scale of release 1.3's picture (``make OUTLINE=compact
route-picture`` on the layout of D2, which R6 repeats byte for byte). The lifting-state pair has a 120 um channel at
its west end and both pairs a strip in front of their upper macros' pins, set from the congestion maps of run P4.
``runs/htj2k_decoder_compact_1_4_spares.png`` marks its 37 spare clusters.

R6 gave SIGNOFF PASS under the release bars for the 130 MHz and the 118 MHz configuration on release 1.3's layout
and for the compact derivative, with the figures recorded in ``runs/signoff.csv`` and an empty ``signoff/pending``,
and the project's checks of both routed layouts passed. The kit's extra DRC rules, which the configurations leave out
for their run time, timed out on the derivative's GDS when R6 ran them with one thread. Run X1 ran them again with
eight threads on the same GDS after the release runs and gave ``PASS drc 3 of 3 items passed`` with 0 markers of 862
rules (``runs/extra_drc.rst``). The derivative's Liberty views agree with its routed block within 0.003 ns at every
corner (``make OUTLINE=compact views-compare`` on R6's build folder). The SHA-256 of the derivative's routed DEF and
the digest of its GDS by layer stood in ``eco/`` as the base of its next metal change up to commit 12e7466.

The release also added the floorplan check of both outlines and the check of release 1.3's routed DEF against its
recorded digest (``make base-digest``). The commits after 63b2cca hold the recorded figures with the emptied pending
list (2ddc56b, on which the release bars ran), the base digests of the derivative's next metal change, the run
records (R6, and X1 with the comparison of the derivative's views, both run on R6's layout after its release runs)
and documents, and one build change. Commit 4af9434 makes the cell list, synthesis and the layout stages up to
placement run again by the content of their inputs, as the stages from the clock tree on did. Until then they
followed dates, as a checkout of 63b2cca on R6's build folder showed (``runs/r6_release.rst``, Views). It changes no
result, since both placed databases and release 1.3's routed DEF kept their SHA-256.

Release 1.3
-----------

The folded RTL of commit 95322ed, laid out at 7.692 ns with the constraints of commit 83deec8, met timing without
a change to the RTL, the floorplan or the layout settings (``runs/p3_d1_grade_130.rst``). At the first placement the
dequantizer's multipliers missed by up to 0.544 ns before repair and the segment buffers' read registers by 0.267
ns with ideal clocks. Setup repair closed the first, and the SRAM branch of the tree, 0.927 ns ahead of the read
registers at the slow corner, closed the second. The constraints take the ``func`` period from the mode variable
``CLK_PERIOD_NS``. Figures come from release run R5 (commit 164af89), whose routed DEF is byte for byte that of
development run D1, with those of release 1.2.1 (run R4) beside them.

.. list-table::
   :header-rows: 1
   :widths: 26 18 24 24 8

   * - figure
     - 1.2.1 (R4)
     - 1.3 target
     - 1.3 (R5)
     - met
   * - sign-off
     - SIGNOFF PASS at 118 MHz, also under the release bars
     - SIGNOFF PASS of both grades on one layout, also under the release bars
     - SIGNOFF PASS of both configurations under the release bars (``--release``), with the figures recorded;
       pending list empty
     - yes
   * - setup, slow corner / hold, fast corner, every mode
     - +0.678 / +0.066 ns at 8.474 ns
     - at least 0 at 7.692 ns
     - +0.324 / +0.068 ns at 7.692 ns; +1.106 ns at 8.474 ns
     - yes
   * - port skew
     - 0.156 ns
     - within 0.5 ns
     - 0.118 ns
     - yes
   * - power on the workload
     - 64.59 mW at 118 MHz
     - at most 75 mW at 130 MHz, 68.1 mW at 118 MHz
     - 72.40 mW at 130 MHz, 65.76 mW at 118 MHz
     - yes
   * - idle power
     - 9.90 mW at 118 MHz
     - at most 22.79 mW at 130 MHz
     - 11.06 mW at 130 MHz, 10.08 mW at 118 MHz (``make power-idle GRADE=130`` and ``GRADE=118``)
     - yes
   * - outline, pins, macros, layers
     - frozen die, contract, as 1.2
     - unchanged
     - die 3,167.64 x 1,583.82 um; pins equal to the contract (``make pin-order``); macros and layers as 1.2
     - yes
   * - IR drop, DRC, LVS, antenna, cell list
     - 0.085%, pass, 0 off-list
     - at most 1.5%, pass, 0 off-list
     - 0.106%, pass, 0 off-list
     - yes
   * - extra DRC rules
     - 0 markers
     - 0 markers
     - 0 markers of 862 rules (``make extra-drc``, 96 min)
     - yes
   * - latency, throughput
     - 24 cycles, 1.1665
     - at most 26, at least 1.055
     - 24 cycles (no stage added), 1.1665
     - yes
   * - spares
     - 62 clusters, reach 180.9 / 187.1 um (1.2)
     - every register within 200 um of a spare flop and of ten spare gates
     - 64 clusters, at most 178.8 um to a spare flop and 187.2 um to the tenth spare gate
     - yes
   * - function, coverage, mutants
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - at least as 1.2.1
     - 99.08% and 98.42%; 28 of 30 and 18 of 20
     - yes
   * - project checks of the routed layout (``make checks``)
     - passed on the ECO layout
     - pass
     - passed: 0 off-list cells, scan shift and capture through all nine chains of ``final.v``, four-state reset,
       latency, spare report on the routed DEF
     - yes

.. image:: ../runs/htj2k_decoder_1_3_route.png
   :width: 600

The routed block of release 1.3 (run R5, ``make route-picture``), without wiring and fill: stripe-store macros in the
north and south rows, segment buffers in the west half of the band, lifting-state macros in the east half, each
pair with a soft channel at both ends. Codestream pins are on the west edge, sample pins on the east edge.
``runs/htj2k_decoder_1_3_spares.png`` marks the 64 spare clusters.

The SHA-256 of release 1.3's routed DEF and the digest of its GDS by layer, from R5, stood in ``eco/`` up to commit
12e7466 as the base of the next metal change.

Release 1.2.1
-------------

``ERROR_CAUSE`` holds the class of the first code-block error after reset or ``CLEAR`` (Interface specification,
Error cause). At commit ea22b96 the patch ``eco/error_cause.patch`` added three class bits to the register file and
a dropped-packet flop with the class output to the ingest, and the bench run ``error_cause`` with a unit testbench of
the register file. ``make eco-source`` applied it to a copy under ``build/eco/src``, which synthesis mapped with the
block's script. ``flow/eco_logic.py`` took the cones of the new and changed registers from that netlist, cut them at
nets of the 1.2 netlist with the same function and mapped them onto the spare cell types, and ``flow/eco_spares.py``
chose the spares by distance and drive, buffered the long nets and stitched the used flops into ``clk`` chains.
``flow/eco_route.tcl`` then connected them on release 1.2's routed database, refused a base whose DEF differed from
the recorded digest of release 1.2, and routed the changed nets with every other wire held. The targets are the
specification's. Figures come from run R4 (commit ea22b96), with the 1.2 figures of run R3 beside them. The commits
from ea22b96 up to the record of run R4 added the CI's ``patch`` package, the cell report in the ECO's views, the
recorded figures, the run record and documents only.

.. list-table::
   :header-rows: 1
   :widths: 26 20 24 22 8

   * - figure
     - 1.2 (R3)
     - 1.2.1 target
     - 1.2.1 (R4)
     - met
   * - sign-off
     - SIGNOFF PASS, also under the release bars
     - SIGNOFF PASS of both configurations, the ECO's under the release bars too
     - SIGNOFF PASS of both (31 and 32 checks); under the release bars SIGNOFF PASS of both (32 and 33 checks)
     - yes
   * - frozen: cells added, removed, moved, resized; pins, pin order, outline, base layers, TopMetal1
     - \-
     - 0; all unchanged
     - 0, 0, 0, 0; all unchanged (10 of 10 frozen items), 106 nets rerouted
     - yes
   * - equivalence
     - \-
     - ECO netlist equal to the resynthesized patched RTL; RTL check on the patched RTL
     - both pass; the patched bench passes on the ECO netlist (gate simulation, 18 of 18)
     - yes
   * - setup, slow corner / hold, fast corner, every mode
     - +0.774 / +0.066 ns
     - at least 0
     - +0.678 / +0.066 ns (the new read path into ``held_rdata[2]`` is the worst setup path)
     - yes
   * - power on the workload / idle
     - 64.54 / 9.85 mW
     - within 1 mW of R3 / at most 22.79 mW
     - 64.59 / 9.90 mW
     - yes
   * - IR drop, DRC, LVS, antenna, cell list
     - 0.085%, pass, 0 off-list
     - as 1.2
     - 0.085%, pass, 0 violations, 0 off-list (spares included)
     - yes
   * - extra DRC rules
     - 0 markers
     - 0 markers
     - 0 markers, on run M1's layout, whose DEF and geometry R4 repeats (``runs/extra_drc.rst``)
     - yes
   * - function: classes, ``CLEAR`` rule, reset, same-cycle rule
     - \-
     - tested in the bench and the unit testbench
     - bench run ``error_cause`` (every class, ``CLEAR`` over 24 cycle offsets, each reset at 12 offsets, 0x001C),
       unit testbench 12,157 checks with its refusal of a swapped priority
     - yes
   * - coverage and mutants of the patched copy
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - at least as 1.2
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - yes
   * - masks changed
     - \-
     - listed; base layers, TopMetal1 and TopMetal2 unchanged
     - Metal1 to Metal5 and Via1 to Via4 (Metal1 by 36 via pads at new pin connections); every other layer equal
       to the 1.2 digests
     - yes

The patch uses 43 spare cells in 10 of the 62 clusters: 35 logic gates (7 INV, 6 AND2, 5 NAND2, 5 NOR2, 4 OR2, 3
MUX2, 3 AOI21, 1 OAI21, 1 XOR2), one buf_2 that drives the cleanup decoder's error pulse across the register file,
4 flops and 3 of their clock gates. No new net is longer than 587 um, so no repeater was needed. The four flops sit
on ``clk`` chains 1 and 2 between flops of the block order and the register file. The closest hop to a hold miss is
the one out of ``spare_09_flop0``, at +0.067 ns at the fast corner in sign-off.

.. image:: ../runs/htj2k_decoder_eco_spares.png
   :width: 600

The ECO layout with a red ring around each cluster that gave cells and a yellow dot on each used spare.

Release 1.2
-----------

Pin placement reads the pin contract and places every pin at its edge, position and layer with the shape of release
1.1, and fails on a port without a row, a row without a port or a pin off its track grid. After the first global
placement, ``flow/spares.tcl`` places 62 spare clusters of 22 cells (two scan flops behind a clock gate, twelve
logic gates, two antenna diodes and five tie cells) on a grid derived from the floorplan, with one more cluster in
each control unit. Every spare input is tied, with at most 8 inputs on a tie cell, every output is open, and each
spare gate takes its clock from the tree and ``scan_en`` as its test enable. ``make spare-report`` reads the routed
layout and checks every spare connection and the reach from every register. The RTL, function, modes, outline and
testbench are those of release 1.1. Figures come from run R3 (commit 2fe635c), with the 1.1 column from run R2
(commit 612bd9b). Commits after 2fe635c add the release run's record, two script fixes that it found (the views
comparison with the spare flops, and the ECO stage's rerun in every make call) and documents only.

.. list-table::
   :header-rows: 1
   :widths: 26 18 22 26 8

   * - figure
     - 1.1 (R2)
     - 1.2 target
     - 1.2 (R3)
     - met
   * - pins
     - placed by the pin placer
     - equal to the contract, byte for byte (rebuilt check)
     - equal, 273 pins
     - yes
   * - spare cells
     - none
     - about 55 to 60 clusters; every register within 200 um of a spare flop and of ten spare gates; count by type
     - 62 clusters, 1,364 cells (124 flops, 62 gates, 744 logic gates, 124 diodes, 310 tie cells), 19,686
       um\ :sup:`2`; at most 180.9 um to a spare flop and 187.1 um to the tenth spare gate
     - yes, 62 clusters
   * - power on the workload, sign-off's check
     - 64.99 mW
     - at most 75 mW and within 1 mW of R2
     - 64.54 mW
     - yes
   * - idle power, ``make power-idle``
     - 9.47 mW
     - at most 22.79 mW
     - 9.85 mW (0.11 mW in spare cells)
     - yes
   * - setup, slow corner / hold, fast corner, every mode
     - +0.637 / +0.075 ns
     - at least 0
     - +0.774 / +0.066 ns
     - yes
   * - throughput / latency
     - 1.1665 / 24 cycles
     - at least 1.055 / at most 26
     - 1.1665 / 24
     - yes
   * - outline, IR drop, DRC, LVS, extra DRC rules, cell list (spares included)
     - as locked, 0 markers, 0 off-list
     - the same
     - frozen die; 0.085% drop; DRC and LVS pass; extra rules 0 markers on E1's layout of the same geometry
       (``runs/r3_release.rst``); 0 off-list cells
     - yes
   * - coverage and mutants
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - at least as 1.1
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - yes

.. image:: ../runs/htj2k_decoder_spares.png
   :width: 600

The picture was redrawn from release 1.3's layout in run R5, so it rings that release's 64 spare clusters. The plan
derives release 1.2's grid (Layout after placement, Spare cells): five rows of eleven points over the band, of which
the macro pairs take 21, two clusters in each gap between the stripe-store macros, 15 clusters for the registers
along the long sides of the two macro pairs, and one more for each of the five control units. That is 62 clusters
against the estimate of 55 to 60, which assumed an unbroken grid. The control units' registers have 2.42 clusters
within 200 um on average, those of the lifting datapath 1.88.

The pin contract holds release 1.1's pins as run R2 laid them out. In commit 612bd9b itself the file still held
release 1.0's positions, because ``make pin-order`` then copied the routed order over the committed file before the
rebuilt check, so that check could not fail. It now compares the two and fails on a difference. A later release
that moves a pin changes the contract and must call the change an interface change.

The spare flops are on no scan chain and hold constant inputs. The integration notes say how a metal-only change
uses a cluster. The spare gates add 62 clock pins on the tree. With them the clock skew is 0.298 ns (R2: 0.274 ns),
the ``clk`` port registers spread by 0.156 ns (R2: 0.095 ns, limit 0.5 ns) and the latency is 2.362 ns at the slow
corner (R2: 2.282 ns). How much of the change the spares cause and how much the moved placement was not measured.

Release 1.1
-----------

Synthesis turns the timed enables of register banks into the kit's clock gate with test enable (1,776 gates), and
the RTL adds unit gates on the cleanup decoder with its stream readers, the inverse wavelet and the stripe store to
the three of release 1.0. Every gate takes ``scan_en`` as its test enable. Figures come from run R2 (commit 612bd9b)
unless the table names another run; the 1.0 column is run R1 (commit d64cee1), and idle power of 1.0 is run W0 on
R1's layout. The release also added the scan test of the gates, enable timing against the early gate clock, the
SRAM branch of the tree referenced to the registers at each macro's pins, the power and buffer reports, the wider
routing channels of run G3 and the layout stages' hash of the cell list by name (commit 2638f2d).

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 24 10

   * - figure
     - 1.0 (R1)
     - 1.1 target
     - 1.1 (R2)
     - met
   * - power on the workload, sign-off's check (typical corner, extracted)
     - 93.86 mW
     - at most 75 mW
     - 64.99 mW (clock tree 15.98, clock gates 3.85, registers 24.37, macros 13.08, other 7.71)
     - yes
   * - idle power, ``make power-idle`` (10.17 us, both clocks running, registers set up, no codestream)
     - 68.36 mW (W0)
     - at most 22.79 mW
     - 9.47 mW
     - yes
   * - registers behind a gate
     - 1,879 of 11,037 (17%)
     - reported by unit
     - 10,132 of 11,047 (92%); by unit in ``runs/r2_release.rst``
     - yes
   * - setup, slow corner, every mode
     - +0.569 ns
     - at least 0
     - +0.637 ns (``func``), +21.39 ns (``shift``, ``capture``)
     - yes
   * - hold, fast corner, every mode
     - +0.051 ns
     - at least 0
     - +0.075 ns
     - yes
   * - throughput, Y, Cb and Cr of a 1080i field
     - 1.1665 samples per cycle
     - at least 1.055
     - 1.1665
     - yes
   * - coefficient read to output register, 9/7 level 1
     - 24 cycles
     - at most 26
     - 24
     - yes
   * - outline, IR drop, DRC, LVS, cell list
     - as locked
     - as 1.0
     - frozen die 3,167.64 x 1,583.82 um; 0.087% drop; DRC and LVS pass, the kit's extra DRC rules too
       (``runs/extra_drc.rst``); 0 off-list cells
     - yes
   * - coverage and mutants
     - 99.1% and 98.4%; 29 of 30 and 18 of 20
     - at least as 1.0
     - 99.1% and 98.4%; 28 of 30 and 18 of 20
     - no, one mutant fewer

The mutant that survives in 1.1 and not in 1.0 inverts ``access_write`` in the inverse wavelet's wake-up
(``register_write = access_valid && access_write`` at the top level), so that reads wake the unit and writes do not.
``make gating`` on the mutant copy fails all eight bench runs. Each stops at the unit's own assertion on the first
parameter write made while the unit clock is stopped (at 708 ns in the workload run)::

    %Error: inverse_wavelet.sv:152: Assertion failed in tb_htj2k_decoder.dut.u_inverse_wavelet: inverse_wavelet:
    parameter set changed with the unit clock stopped

With that assertion taken out of the copy, every run gives BENCH PASS and GATING FAIL (for example
``u_wavelet_scheduler.g_geometry[1].finish changed while u_inverse_wavelet.u_clock_gate.enable was low``). The
registers that move behind the closed gate are the scheduler's copies of the level geometry, ``kernel`` and
``odd_x0_word`` and the datapath registers fed from them, never a state, counter or valid bit. A write reaches the
wavelet's parameter set only while that set is not committed, because writes go to the staged set and are refused
with both sets committed. The scheduler leaves its idle state only on ``set_wavelet_valid``, which wakes the unit
itself, and reloads every copy on that edge. The mutant therefore changes no port, and no test at the ports can
catch it. The assertion and the gating check do, but the mutant run reads neither, so the miss stays listed.

Clock skew grew from 0.178 ns to 0.274 ns and the arrival at the port registers spreads by 0.095 ns (1.0: 0.038 ns),
because the tree balances gated and free branches coarsely. Clock latency is 2.282 ns at the slow corner (1.0:
2.258 ns). The synthesized netlist has 51,496 cells (1.0: 66,292), since the gates replace the enable multiplexers,
and 67,884 are placed (1.0: 79,098). The pin order kept its edges, regions, layers and bus order, but the pin
placer put the pins of each region at other positions (``views/htj2k_decoder_pins.csv``), so the chip's routing
to the block must follow the new file.

Release 1.0
-----------

Figures come from run R1, the release run of commit d64cee1 (``runs/r1_release.rst``), unless the table names
another run. Its routed layout is identical to that of run C1 (commit 5d2aad2, ``runs/c1_closure_signoff.rst``),
which gave the same figures. Commits after d64cee1 add the release run's record and documents only.
``runs/runs.rst`` lists every decisive run. The release followed the trial netlist with its specification, model,
RTL, testbench and flow through placement, and the first full pass to GDS. Its closure added the latency
definition and the latency test, the corrected size, the routing channels and the frozen outline.

.. list-table::
   :header-rows: 1
   :widths: 30 26 30 14

   * - target
     - required
     - measured
     - met
   * - main clock, slow corner, 5% OCV, 250 ps uncertainty
     - 118 MHz (8.474 ns)
     - setup slack +0.569 ns
     - yes
   * - hold, every mode and corner
     - slack of 0 or more
     - +0.051 ns (fast corner)
     - yes
   * - shift and capture at 25 MHz
     - slack of 0 or more
     - setup +21.12 ns, hold +0.051 ns
     - yes
   * - size
     - about 32,000 cells (the requirements' estimate), ten SRAM macros
     - 66,292 cells after synthesis and 79,098 placed, ten macros; the plan, corrected at the first synthesis, is
       about 66,300 (``LANES`` = 2)
     - about twice the estimate
   * - cell list
     - no off-list cell in the routed netlist
     - 0 off-list cells, clock tree, repair and hold buffers included
     - yes
   * - throughput, Y, Cb and Cr of a 1080i field
     - at least 1.055 samples per cycle
     - 1.1665
     - yes
   * - coefficient read to output register, 9/7 level 1
     - at most 26 cycles
     - 24, every beat paired with its own unit's reads, four tile-components
     - yes
   * - outline
     - 2:1 rectangle, 52% starting utilization, frozen die 5,000,000 to 5,030,000 um\ :sup:`2`
     - 3,167.64 x 1,583.82 um (5,016,972 um\ :sup:`2`), 51.7% at the floorplan, 57.0% routed
     - yes
   * - static IR drop per rail
     - 3%
     - 0.077% (``VDD``), 0.046% (``VSS``)
     - yes
   * - routing and layers
     - signals on Metal1 to Metal5, TopMetal2 free
     - 0 router violations, 0 global-route overflow, DRC (main rules) and LVS pass
     - yes
   * - DRC, the kit's extra rules
     - no marker
     - 0 markers on the layouts of runs F2 and C1 (``runs/extra_drc.rst``)
     - yes
   * - power on the workload
     - none stated
     - 93.86 mW
     -
   * - coverage and mutants
     - 90% lines and branches; 26 of 30 and 14 of 20 mutants
     - 99.1% and 98.4%; 29 of 30 and 18 of 20
     - yes

The block is about twice the requirements' estimate because of its 11,037 registers. Every flop of the approved list
has an asynchronous reset pin, so they take 52% of the cell area, and over half of them hold the wavelet's lifting
context. Two lanes are the smallest valid setting. The plan gives cells, registers and area of every unit.
