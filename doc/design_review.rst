Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and
the plan. Each finding below is a failing case that they worked through, with the fix that the plan now carries and
the test or run that covers it. A second set of cases (S1 to S5) came from a later reading of the plan and the
requirements, and S6 to S8 from the review of the changed right edge of level 1. The third set (C1 to C7) came from
the review of the first full pass, and P1 to P5 from one reviewer's reading of the release 1.1 plan for clock gating
against the requirements and release 1.0. Q1 to Q4 came from the review of the release 1.2 plan for spare cells and
held pins, and T1 to T5 from the review of the release 1.2.1 plan for the error cause register as a metal-only
change. U1 to U5 came from the review of the release 1.3 plan for the 130 MHz grade. V1 and V2 came from the review
of the release 1.4 plan for the compact derivative. W1 to W5 came from the review of the release 1.5 plan for the
memory built-in self-test, whose bench cases are part of that release's ``memory_test`` run. Release 1.2.1 builds
from commit ea22b96, which keeps its patch, the base digests of release 1.2 and the make targets of its ECO, so rows
T1 to T5 name where each covering test stands now. Where a covering test is not in place yet, the row says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The previous LH row was read again from the stripe store, so an LH1 slot was released a pass late and the
       writer could not fill stripe *k* + 1 during pass *k*. A 480-wide pass then waited 360 to 720 cycles, giving
       0.94 to 1.16 samples per cycle against 1.0544.
     - Horizontal lifting first, with the previous high input kept in the vertical state word. No stripe is read
       twice, and every slot is released at the end of its last pass.
     - Workload run (``output_samples_per_cycle``); model test that every stripe first needed in pass *p* + 1 has a
       free slot when pass *p* starts.
   * - R2
     - high
     - Lifting vertically first does not invert the standard's forward transform. The block [[0, 0], [1, 0]] came
       back as [[0, -1], [2, 0]], and random 10-bit blocks differed by up to 2, so 5/3 was not lossless.
     - Each level lifts horizontally, then vertically (Rec. ITU-T T.800, Annex F, 2D_SR). The plan records this as a
       correction of the requirements' wording.
     - Model test with the 2 x 2 case and random blocks; bench run ``lossless`` (5/3 tile returned bit for bit).
   * - R3
     - high
     - Reading a stripe-store word once for four columns and lifting them visits apart put 33 to 53 cycles between
       the read and the output register, against 26.
     - Words are read when the horizontal stage needs them, once per use. The vertical stage steps through groups of
       four columns so that the state recurrence spans four cycles.
     - Latency test on every level-1 sample in 9/7, with the worst case printed.
   * - R4
     - high
     - Two segment macros turned by 90 degrees on the west edge filled 1,371 um of a 1,422 um core height, and a
       turned macro puts its Metal4 supply pins parallel to the Metal5 straps.
     - No macro is turned. Stripe macros in north and south rows, segment macros back to back in the west half of
       the band and state macros back to back in the east half, clock pin in the south gap nearest the middle.
     - Floorplan check in CI (orientation, pin sides, keep-outs); global-route overflow 0 in runs F1 and C1.
   * - R5
     - medium
     - SRAM clock-to-output of 6.5 to 6.6 ns at the slow corner leaves about 1 ns of the period, and the write inputs
       need 0.85 to 0.99 ns of hold, which a balanced tree meets only with about 2,200 delay cells.
     - A capture flop at every SRAM output with all muxing after it, and the ten macro clock pins on an early branch
       of the tree.
     - Setup and hold at both corners in run C1 (+0.569 and +0.051 ns), with the SRAM clock pins on their own branch.
   * - R6
     - medium
     - The workload left out one chroma component, and a goal of 1.05 passes a design that falls behind a 1.0544
       stream.
     - The workload decodes Y, Cb and Cr of one tile column of a 1080i field; the goal is at least 1.055.
     - Workload run and the goal in every sign-off run.
   * - R7
     - medium
     - A corrupted header, a lost code-block or one out of order left a slot that never filled, and the block hung
       until reset.
     - Every header is checked against the expected code-block; bad, overlong and missing code-blocks are written as
       zeros, the packet is skipped and an error is counted, so the tile-component completes.
     - Bench run ``errors``.
   * - R8
     - medium
     - A read in flight when ``rst_n`` fell could be acknowledged with cleared data while the main domain was in
       reset.
     - ``rst_n`` has a synchronizer in the ``reg_clk`` domain; during the reset the access is held without
       acknowledge and performed after release.
     - Bench run ``registers`` (``rst_n`` asserted in each cycle of a transfer).
   * - R9
     - medium
     - A level-1 pass produces eight lines together, so beats of up to eight lines interleave.
     - The interface specification states the beat order within a pass, and ``m_axis_tuser`` gives line and column.
     - Every bench run places each beat by ``m_axis_tuser`` and checks the order.
   * - R10
     - medium
     - The specification's size limit of 64,000 cells lets the size check pass up to 96,000 cells.
     - Not changed. The limit is a ceiling; the planned size is held by choosing ``LANES`` nearest 32,000 cells at
       the first synthesis, and the release history (Release 1.0) reports the count against 32,000.
     - Cell count of every synthesis run in runs/.
   * - R11
     - medium
     - The specification names no crossing schemes, so the register bridge could be listed as "other".
     - Not changed. The crossing schemes stand in the sign-off configuration, where the register bridge and both
       resets use the synchronizer, qualified and reset schemes.
     - Crossings check of runs F1 and C1 (8 of 8 items).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Tile columns 1 to 3 start at frame columns 480, 960 and 1440 (luma) and 240, 480 and 720 (chroma). With the
       origin ignored, Cb of tile column 1 starts level 5 on an odd column (LL4 columns 15 to 29), and code-blocks
       are anchored at the tile edge instead of subband column 0.
     - ``TILE_X0`` gives the origin. Subband bounds, code-block partition and the parity of every level's first
       sample follow the standard's formulas in the plan, the model and the RTL. ``x0`` and ``W`` are multiples of
       16, so only level 5 can start or end on an odd column.
     - Model tests at ``x0`` = 240; bench run ``geometry`` with the origins of tile columns 1 to 3.
   * - S2
     - high
     - With only two state values, 5/3 emits row pair *m* - 1 at step *m* while 9/7 emits pair *m* - 2. A shared
       schedule then leaves an LL2 row with nowhere to wait.
     - 5/3 uses the same four-op frame as 9/7; its last two ops delay the pair by one step, using the spare half of
       the state word, so both kernels emit pair *m* - 2 at step *m*.
     - Model schedule test with both kernels; bench runs ``lossless`` and ``geometry``.
   * - S3
     - high
     - No rule said when the tile and step registers may change between tile-components, so Cb settings could reach
       the last luma passes, or luma settings the first Cb code-blocks.
     - Two committed parameter sets with a ``COMMIT`` write; ingest takes a set at a component's first header and
       holds ``s_axis_tready`` low until one exists; the set is released after the component's last beat.
     - Bench runs ``components`` and ``registers``.
   * - S4
     - high
     - After one lost code-block every later header looked out of order and was discarded until reset, and a
       repeated code-block could be taken as the next component's.
     - The header carries the component number. A later code-block zeroes the skipped ones and is decoded; an earlier
       one is dropped and the expected position is kept.
     - Bench run ``errors`` (missing, repeated and out-of-order code-blocks).
   * - S5
     - medium
     - Counted from the read of the last level-1 coefficient a sample needs, the 26-cycle bound cannot hold for the
       even row of a pass's first step, which waits a whole pass in the state memory.
     - Not fixed. The plan's latency budget gives the even row's wait against the requirement's count and lists it
       as a miss. The other samples are measured from the last stripe-store read of their own unit, which slot
       release and the writer's line timing are scheduled against.
     - Latency test (finding C2 below), for the other samples only.
   * - S6
     - medium
     - Width 128: column 124 of the last group is the even output of op3 at the step before, formed in the visit of
       group 30 and held one step, so the mirrored reads of group 31 do not reach it. Its last supplying read is 43
       to 44 cycles before its beat, and the same holds for column 4g of every group (39 cycles or more).
     - Not fixed. The plan's latency budget gives 39 to 44 cycles against the requirement's 26 and lists it as a
       miss.
     - Plan, latency budget; the latency test (C2) does not measure it.
   * - S7
     - low
     - The top-level latency test takes the latest read of each word, so group 30 of a 128-wide tile is measured from
       group 31's re-read (3 to 8 cycles instead of 23 to 24), and every odd group from the next group's read.
     - The test pairs every beat with the reads of its own unit (C2).
     - Latency test (C2).
   * - S8
     - low
     - The latency table left out the two-cycle wait for the horizontal slot and counted two output-stage cycles
       that the path does not have.
     - The table now lists the path as the text describes it (23 cycles, 24 for the odd line).
     - Latency budget in the plan.

Review of the first full pass
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - medium
     - The latency definition still waited for an agreement, and the two kinds of sample that are formed early (the
       even row of a pass's first step, column 4g of every group) were listed as misses.
     - The plan states the requirement's count, by which the early samples miss the bound with the figures of S5
       and S6, and gives the unit-read latency of the other samples separately.
     - Plan, latency budget; S5 and S6.
   * - C2
     - medium
     - The top-level latency test paired each beat with the latest read of each word (S7), ran one origin, and did not
       separate the last group of a row or the last step before the flush.
     - Every stripe-store read is tagged with the scheduler's unit (level, step, group) and checked against the
       words that unit must read, and each beat is measured from the last read of the unit that emits it. Four
       tile-components (128 x 64 at ``x0`` = 0, 96 x 72 at 240, 240 x 67 at 720, 480 x 36 at 1440) give 24 cycles
       at worst over 11,232 beats, the same for the last group of a line and the last step before the flush.
     - Latency test in CI. Sign-off faults show it failing when beats are paired with the group before (79 cycles)
       and with three extra output registers (27). One extra register gives 25 cycles, within 26, and is caught
       only against the measured bound of 24.
   * - C3
     - low
     - The pending list held the IR-drop limit as too loose, taking the requirements' sharing rule for a hierarchy
       of levels. The block is the project's only level, and the gateway owner states 3% per rail for it, measured
       from its TopMetal1 supply pins.
     - The row is removed. The goal of 1.5% stays as the project's own margin.
     - IR drop in every sign-off run.
   * - C4
     - low
     - The size row compared 66,292 cells with a plan of 32,000 that the first synthesis had already corrected.
     - The plan gives cells, registers and area per unit from the frozen synthesis and the routed run, and the
       release history (Release 1.0) shows the estimate, the corrected plan and the measured figure.
     - Size table in the plan; size check of every sign-off run.
   * - C5
     - medium
     - The route stage tried four layer-adjustment sets in turn and kept the first without overflow, which hid the
       cause. The overflow sat beside the west end of the lifting-state pair, where the lower macro's read data
       climbs past the pair to the lifting logic north and west of it.
     - Soft channels of 60 um at both ends of each back-to-back pair keep placed cells out of the buses' path, and
       the route stage keeps one adjustment set (65% of Metal2, 50% of Metal3, 15% above) and fails on overflow.
     - Runs G1 and G2 (73 overflowing edges before, none after, on the same adjustments); the floorplan check holds
       the channels.
   * - C6
     - low
     - The README showed the picture of run F1 beside the figures of run F2.
     - The picture is taken from the run that gives the README's figures.
     - README.
   * - C7
     - low
     - The kit's extra DRC rules were left out of every run.
     - A variant of the sign-off configuration with the extra rules on runs the drc check alone on a copy of a
       layout (``make extra-drc``).
     - Extra-rule DRC runs on the layouts of runs F2 and C1 (``runs/extra_drc.rst``).

Release 1.1 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - A bank gate's clock pin fires 0.5 to 0.6 ns ahead of its flops at the slow corner, while the constraints keep
       ideal clocks until the tree is built. An enable such as the quad-context loop's meets at synthesis and
       placement, misses at the clock-tree stage, or synthesis drops the gate.
     - Until the tree is built the constraints give every gate's clock pin a latency of -0.6 ns, so placement and
       its repair time each enable against the early edge; synthesis models the tree behind each gate. Gating slack
       is reported after synthesis, placement and the tree.
     - Gating slack in the floorplan, placement and clock-tree reports of run R2 (2.924, 1.328 and 0.790 ns);
       sign-off's gating checks in every mode (slack check of run R2).
   * - P2
     - high
     - The clock-tree stage took the SRAM branch's reference from the registers found by following buffers alone. A
       launching register moved behind a gate drops out of it, lands early at the fast corner and fails write hold
       at the macro pins, which repair then lines with delay cells.
     - Each macro's reference is the set of registers that launch into its pins or capture from them, wherever they
       sit in the tree. The stage fails when a macro input pin is below the 0.05 ns hold margin at either corner, and
       reports launch and capture latency per macro at both corners. The SRAM read registers have no enable and stay
       ungated.
     - Clock-tree report of run R2; hold at both corners in run R2.
   * - P3
     - high
     - With ``test_mode`` as the test enable, every gate is open in capture, so a register-file write enable stuck at
       0 or 1 passes every pattern, and an inferred gate whose test pin is tied low stops the shift.
     - ``scan_en`` is the test enable of every gate, instantiated or inferred. The scan swap step connects every
       gate's test pin to it and fails otherwise.
     - ``make scan-shift`` (trace of every test pin to ``scan_en``, shift of all nine chains, capture run against the
       stitched netlist); ``make scan-selftest`` (a shut gate and gates on ``test_mode`` are refused).
   * - P4
     - medium
     - No idle figure of release 1.0 existed, and pipelines without RTL enables keep clocking at idle, so bank gates
       alone could not reach a quarter of 1.0's idle power.
     - Idle power of 1.0 was measured first on its layout with the sign-off's method (run W0). Unit gates were added
       on the cleanup decoder with its readers, the inverse wavelet and the stripe store, and the target is a third
       of 1.0's idle power.
     - Runs W0 and W1 (``make power-idle``); ``make gating`` holds every gate's enable against the registers behind
       it.
   * - P5
     - medium
     - A shift hop between flops under different gates loses about 0.03 ns to derate on the unshared gate paths at
       the fast corner, against 1.0's margin of 0.051 ns.
     - Stitching keeps each gate's flops together in a chain; the hold margin stays 0.05 ns, and only repair buffers
       that no limit asks for (the crosstalk cures) are removed, counted from 1.1's own logs.
     - Stitch log of run R2 (hops between gates per chain); hold buffers by cause and path kind in the plan's buffer
       table (``make buffer-report``).

Release 1.2 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - high
     - A spare gate's test enable tied low. A change that drives the gate's enable with a new register's load enable
       and puts its flops on a chain then misses shift edges, because in shift that enable comes from flops that are
       themselves shifting, and every bit behind the gate on the chain is wrong. It also breaks the rule that every
       gate's test enable is ``scan_en``.
     - Every spare gate takes ``scan_en`` as its test enable, with its enable tied low. The scan check's trace of
       every gate's test enable covers the spare gates.
     - ``make spare-report`` (every spare gate's ``SCE`` traced to ``scan_en``, refused on ``test_mode`` by
       ``make spare-report-selftest``); ``make scan-shift`` (1,844 gates with the test enable on ``scan_en``,
       run R3).
   * - Q2
     - high
     - A cluster has 29 to 33 spare inputs. With about three tie cells each drives 10 or more, over the fanout limit
       of 8, and no repair may touch a spare net, so every cluster fails the fanout check.
     - Four tielo cells and one tiehi cell in each cluster, with at most 8 inputs each (30 and 2).
     - Sign-off's electrical check (fanout at every corner, run R3); ``make spare-report`` (tie fanout, refused at 9
       inputs by ``make spare-report-selftest``).
   * - Q3
     - medium
     - The nets of the planned register change run several hundred um to over 1 mm from the ingest and the cleanup
       decoder to the register file. A spare NAND2 input allows about 230 um of thin wire before its driver's
       diffusion joins, and a new diode cell would break the metal-only rule.
     - Two unconnected ``sg13g2_antennanp`` diodes in every cluster.
     - ``make spare-report`` (two unconnected diodes in each of the 62 clusters, run R3); the plan's spare table.
   * - Q4
     - low
     - The plan gave 274 pins, while the port table and release 1.1's pin order give 273.
     - 273 pins, taken from the pin contract.
     - Pin placement from ``views/htj2k_decoder_pins.csv`` (273 pins, fails on a port without a row or a row without
       a port, ``make pins-selftest``); sign-off's rebuilt check of the contract (run R3).

Release 1.2.1 review
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - T1
     - high
     - The class of a bad header travels from the ingest to the register file, several hundred um to over 1 mm. A
       spare NOR2, XOR2 or AOI21 driving 1 mm (about 0.18 pF) gives 2.27 to 2.30 ns of transition at the slow
       corner, an OAI21 2.67 ns, against the limit of 2.507 ns, and no cell may be added.
     - A new net longer than about 600 um is driven by a spare buf_2, AND2, OR2, INV or MUX2, with a buf_2 repeater
       about every 1 mm. The spare assignment estimates every new and changed net and refuses a long net on a weak
       driver.
     - ``flow/eco_spares.py`` (refused case ``tests/cases/eco/patch_refused_weak.tsv``, ``make
       eco-spares-selftest``); sign-off's electrical check on the ECO layout of release 1.2.1 (transition,
       capacitance and fanout in every mode and corner, run R4 at commit ea22b96).
   * - T2
     - high
     - The ECO runs on whatever make rebuilds, and [frozen] compares with that rebuild. After a kit or tool change
       the rebuild differs from R3 in a route or a buffer, every frozen figure still reads 0, and the changed masks
       are counted against the wrong base.
     - The SHA-256 of release 1.2's routed DEF and the digest of its GDS by layer, both from a rebuild of 2fe635c,
       are kept with the patch in commit ea22b96. The ECO stage refuses a base DEF with another digest, and the
       changed masks are counted against the layer digests. The next metal change takes the digests of the release
       that it starts from, recorded at that release's run.
     - ``flow/eco_route.tcl`` (``make eco-route-refusal`` on ``tests/cases/eco/base_wrong.sha256``) and ``make
       layers-selftest`` in the tree; the base and mask checks of release 1.2.1 (run R4 at commit ea22b96).
   * - T3
     - medium
     - The register file's clusters sit among the ``reg_clk`` chain's 109 flops and beside the request
       synchronizer. The nearest chain flop puts a ``clk`` flop on the ``reg_clk`` chain, a shift hop that no timing
       check sees because hold is false between the clocks, or between two synchronizer stages.
     - Each used spare flop is stitched only into a ``clk`` chain, at the nearest hop between two flops that are no
       synchronizer stage, and hold is reported on the hop into it and the hop out of it.
     - ``flow/eco_spares.py`` (clock of the chain, synchronizer names); the ECO stage's hop report; the scan shift
       through all nine chains with the four stitched flops and the capture against the 1.2 netlist with the same
       scan connections (run R4 at commit ea22b96); sign-off's slack check in shift mode.
   * - T4
     - medium
     - A decoder error and an ingest error in one cycle. The decoder's error cycle is visible at no port, so a design
       that keeps the ingest's class reads like the right one, and a mutant that swaps the priority survives.
     - A unit testbench of the register file drives both error inputs and the class in chosen cycles, and
       equivalence carries the rule to the netlist. The ``CLEAR`` rule stays in the interface bench, swept cycle by
       cycle.
     - ``make reg-file-unit`` and ``make reg-file-unit-selftest`` on the tree's register file (refuses one that
       keeps the ingest's class, ``tests/cases/reg_file/ingest_class_kept.sed``); sign-off's equivalence and RTL
       checks of both grades.
   * - T5
     - medium
     - The locked bench expects 0 at 0x0018. The patched bench of the ECO copy is unlocked while the 1.2 bench
       stays locked.
     - The patch changes the bench only where the register map changes, and its record lists the changed lines and
       why. The patched bench was locked after release 1.2.1, and the tree's bench now equals it.
     - The record of the patch in commit ea22b96 (lines changed and why); sign-off's lock check of both grades.

Release 1.3 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - U1
     - serious
     - The testbench runs ``clk`` at 8.474 ns, so the workload's activity and the idle run give power and IR drop at
       118 MHz while the 130 MHz configuration holds them to its bounds. Power at 130 MHz is about 10% higher than
       the figure checked.
     - The 130 MHz configuration runs its power workload with ``+period_ns=7.692``, and the idle run takes the
       grade's period (``make power-idle GRADE=130`` or ``GRADE=118``).
     - Release run R5: 72.40 mW on the workload at 7.692 ns in the 130 MHz configuration, IR drop 0.106%; ``make
       power-idle GRADE=130`` on R5's layout, 11.06 mW (10.08 mW with ``GRADE=118``). First seen in run D1.
   * - U2
     - minor
     - The plan's 133 MHz ceiling leaves out the wire and inverters between the 2P macro and its read register. With
       the macro clocked with its register, the placed read path misses 7.692 ns by 0.255 ns, a ceiling of about
       7.95 ns (126 MHz).
     - The derivation is redone with the placed read path (Budgets, Grade ceiling), and the SRAM branch's offset
       must be at least 0.3 ns at the slow corner.
     - Run record P3 and D1: the folded RTL at 7.692 ns, section Read path and grade ceiling (offset 0.927 ns in
       D1); release run R5, whose layout is D1's, keeps the read paths at +0.351 ns at 7.692 ns.
   * - U3
     - minor
     - Each latency fault adds one cycle and is caught because the latency test fails above its threshold. A
       stage added for the faster grade raises the clean latency to 25, and a threshold moved up to the limit of 26
       with it lets the fault pass.
     - The threshold follows release 1.3's measured latency, which stays 24 cycles because no stage was added, so
       the fault keeps ``+threshold=24``.
     - Sign-off's faults check, 6 of 6 caught in both configurations of release run R5, under the release bars too.
   * - U4
     - minor
     - The 118 MHz configuration has no power bound, so a part sold at 118 MHz is signed off without a power
       figure held to anything.
     - The 118 MHz configuration holds workload power to at most 68.1 mW, the 75 mW bound scaled back with the
       clock.
     - Sign-off's power check of the 118 MHz configuration, 65.76 mW in release run R5.
   * - U5
     - minor
     - The plan stated the port-register rule as a skew among the port registers, while the check holds each port
       register to the mean arrival over all ``clk`` registers, so a budget derived from the plan could be wrong by
       the port registers' common offset.
     - The rule is stated as the check applies it, and the port budgets count from the mean arrival (Budgets, Port
       budgets).
     - Sign-off's clocks check of both grades (port skew 0.118 ns in release run R5).

Release 1.4 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - V1
     - serious
     - The plan made the core 2:1 and added the margins, which gives a die of 2,821.92 x 1,425.06 um (1.980:1), where
       release 1.3's die is exactly 2:1. Rows rounded up also leave the starting utilization just under 65%, so a
       check of exactly 65% fails on any outline.
     - The outline is derived as release 1.3's was: die 2:1, rows rounded up, sites rounded down, the same margins
       (Size and floorplan, Compact derivative). The floorplan check holds the 2:1 die, 64% to 66% and the die limit.
     - The floorplan check of the derivative in ``make test``, with its refused cases (a die 100 um narrower, one
       over 4,000,000 um\ :sup:`2`, a netlist without its plain flops); run D2 and release run R6: 2,789.64 x 1,394.82 um,
       64.8%.
   * - V2
     - serious
     - The plan sized the outline from 1.05 mm\ :sup:`2`, release 1.0's ungated netlist, where the netlist of
       release 1.3 has about 0.96 mm\ :sup:`2`. The die would be 22% smaller than planned, every gap and channel 5
       to 7% narrower, and the free area 29% smaller, not a fifth.
     - The outline is sized from the 959,484 um\ :sup:`2` that the floorplan script logs for the frozen netlist,
       and the channels are restated from it. The locked die limit is 4,000,000 um\ :sup:`2`.
     - Sign-off's goal on the die area in run D2 and in release run R6, also under the release bars (3,891,046
       um\ :sup:`2`); the plan's channel table; the congestion maps of run record P4 and D2, from which the
       channels and strips were set.

Release 1.5 review
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - W1
     - serious
     - Software commits a set while a test runs with ``s_axis_tready`` low. Ingest takes the set, copies the header
       beat without a handshake, counts that beat as data on ``s_axis_tvalid`` alone and takes the overlong path
       (``ERROR_COUNT`` 1, ``ERROR_CAUSE`` 5). It writes a zeroed code-block into stripe-store macros that are in
       test and later skips the real packet, so the next tile-component comes out wrong.
     - While a test runs ingest takes no set. A ``COMMIT`` is kept and its set taken when the test ends, and a start
       in the cycle in which ingest takes a set is refused (Interface specification, Memory test).
     - The locked bench's ``memory_test`` run (sign-off's bench, gate-level, coverage and mutant runs, and ``make bench-sim`` with the RTL's assertions): a ``COMMIT`` and a header offered during a test and decoded after it, a refused
       start while busy, and the start swept cycle by cycle across the end of a test with a kept set, where ingest takes it. A start in the
       cycle of a take that follows a ``COMMIT`` can't be reached through the register port.
   * - W2
     - serious
     - The release 1.4 bench lists 0x0030 as unmapped and writes 0xFFFFFFFF there, which in the plan set the mask
       and the start bit. The read-back mismatched, and a test ran into the next run's ``COMMIT``.
     - The test registers move to 0x00C0 to 0x00C8, which no run of release 1.4 reads or writes.
     - Every bench run of release 1.4, unchanged and passing on the release 1.5 design, none of which touches
       0x00C0 to 0x00C8.
   * - W3
     - medium
     - Software sets mask bit 3 at cycle 5,000 of a test. Collar 3 inverts its expected data from the next read, and
       a good macro reports a fail in element 5.
     - The mask is taken with an accepted start, and a write to ``MBIST_CONTROL`` during a test is refused and
       changes nothing else.
     - The locked bench's ``memory_test`` run (sign-off's bench, gate-level, coverage and mutant runs, and ``make bench-sim`` with the RTL's assertions): a write to ``MBIST_CONTROL`` during a test sets ``REFUSED`` and leaves the mask,
       ``PORT_FAIL`` and the first-fail record of a passing test.
   * - W4
     - medium
     - With one fail bit per macro, port A of a segment macro sets bit 8 and the first-fail record in the first half
       of the test, so a port-B collar whose fail output is stuck at pass leaves the same register contents.
     - Twelve fail and mask bits, one per tested port.
     - The locked bench's ``memory_test`` run with the masks 0x555 and 0xAAA, which fail every collar once, with the first fail
       on port 0 and on port 1.
   * - W5
     - minor
     - ``rst_n`` in mid-test clears the collars' flops together, so ``A_BIST_EN`` falls with ``A_BIST_MEN`` high,
       in the cycle that the datasheet keeps free of accesses. The wrapper's assertion fires in the bench's mid-test
       reset, and the word being written can be corrupted.
     - The specification states that the word can be corrupted, which decoding tolerates because every word is
       written before it is read, and the assertion is off while ``rst_n`` is low.
     - The locked bench's ``memory_test`` run (sign-off's bench, gate-level, coverage and mutant runs, and ``make bench-sim`` with the RTL's assertions): ``rst_n`` in mid-test, the wrapper's assertion silent in reset, and a
       tile-component decoded after the reset.
