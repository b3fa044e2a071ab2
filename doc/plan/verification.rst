Verification plan
=================

The block is verified at its ports by one self-checking testbench, ``tb_htj2k_decoder`` in
``tb/tb_htj2k_decoder.sv``. It was written from the interface specification alone and judges the design only by
what the specification states. The expected samples come from the reference model (``model/wavelet.py``,
``model/schedule.py`` and ``model/ht.py``), which ``model/stream.py`` drives to build code-block packets and
expected images. ``model/gen_cases.py`` writes every test input into ``tests/cases/bench/`` and regenerates all of
them, bit for bit, with ``python3 model/gen_cases.py``.

The sign-off tool builds the testbench with Verilator (``--binary --timing``) and runs it once for each entry of the
table below, with ``+period_ns`` for ``clk`` added last. A run passes when its last line is ``BENCH PASS``. A failed
check prints ``BENCH FAIL`` with the reason and ends the run through ``$fatal``. A run that cannot read its case
files fails.

Testbench
---------

The design is instantiated once as ``dut`` with its default ``LANES``. ``clk`` runs at the period from
``+period_ns`` and ``reg_clk`` at 20 ns with an unrelated phase. Every run except the reset run starts with both
resets asserted together for the minimum length of 16 ``reg_clk`` cycles. Inputs change 1 ns after the clock edge
of their domain, and outputs are sampled at the edge.

The testbench has four active parts:

* A register master performs four-phase accesses on ``reg_clk``. It programs a parameter set (``TILE_*``, the 16
  ``STEP`` words and ``COMMIT``) whenever ``STATUS`` [1:0] shows a free set, so sets are committed ahead of the
  tile-component that uses them.
* A codestream source sends the packets of a case. By default ``s_axis_tvalid`` stays high from the first beat to
  the last, across tile-components. The stall run adds random gaps.
* A sample sink takes every output beat, with ``m_axis_tready`` always high or, in the stall run, random with long
  stalls.
* A watchdog ends a run that stops making progress, printing what it waited for and how far the output got.

Each accepted output beat is checked as follows:

* ``m_axis_tuser`` is compared with the next position of the stated beat order (pass, then column group, then line
  of the pass), which the testbench computes from ``W`` and ``H`` alone.
* The beat is placed by its ``m_axis_tuser`` coordinates, and its four samples are compared with the expected image
  at that place. Bits [16 *i* + 15 : 16 *i* + 10] must be zero.
* ``m_axis_tlast`` must be high on the last beat of the tile-component and low on every other beat.
* A beat that is held (``m_axis_tvalid`` high, ``m_axis_tready`` low) must not change or be withdrawn.

The reset rules are checked on every clock edge of every run: ``s_axis_tready`` and ``m_axis_tvalid`` are low
while ``rst_n`` is low, ``reg_ack`` is low while ``reg_rst_n`` is low, and ``reg_ack`` never rises while ``rst_n``
is low. After each sequence the testbench reads ``ERROR_COUNT``, ``BLOCK_COUNT``, ``LINE_COUNT`` and ``STATUS`` and
compares them with the case (every code-block of the need order is taken once, zeroed or not, and every line counts
once). The first 20 differences are printed with the tile-component, line, column and lane.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - run
     - what it does and checks
     - covers
   * - ``+test=workload``
     - Y (480 x 540), Cb and Cr (240 x 540) of one tile column of a 1080i field, 9/7, about 2.1 to 2.5 bits per
       sample. Input always valid, output always ready. Prints ``FIGURE output_samples_per_cycle`` (samples
       divided by the cycles from the first accepted header beat to the last sample beat, both included) and
       ``FIGURE cycles``.
     - throughput goal of at least 1.055 (R1, R6) and the activity for power
   * - ``+test=lossless``
     - Two reversible 5/3 tile-components (128 x 80 at ``x0`` = 48, and 64 x 67 at ``x0`` = 1856). The expected
       image is the source image itself.
     - lossless 5/3 and the horizontal-first order (R2)
   * - ``+test=geometry``
     - The shapes 512 x 64, 32 x 517 (a height that is neither a multiple of 8 nor of 4), 240 x 72 at ``x0`` = 240
       (an odd first column at level 5), 480 x 64 at the origins of luma tile columns 1 to 3 (480, 960 and 1440) and
       240 x 65 in 5/3 at chroma tile column 3 (``x0`` = 720). Every first and last stripe and every partial
       code-block of these shapes is decoded.
     - subband geometry, block columns, stripe heights, beat order (R9)
   * - ``+test=stalls +seed=3``
     - A 9/7 and a 5/3 tile-component with ``s_axis_tvalid`` low for 1 to 6 cycles before 30% of the beats and
       ``m_axis_tready`` low 40% of the time, with stalls of 8 to 127 cycles.
     - back-pressure through the whole block and beat order under stalls (R9)
   * - ``+test=errors``
     - Thirteen tile-components with one fault each: Lcup of 2100 in a header, a segment of more than 2048
       bytes, a missing code-block, two code-blocks swapped, a repeated code-block, ``s_axis_tlast`` one beat
       early, a packet of another component, a wrong marker, a header with ``s_axis_tlast`` and Lcup of 0,
       cleanup data replaced by noise, a Zblk too large for the block's magnitudes, and the last three
       code-blocks missing with the next component's first packet following. Each tile-component must complete
       with the zeroed areas the model predicts (for undecodable data, the model's own decoder gives the rows up
       to the first bad quad pair), and ``ERROR_COUNT`` and ``STATUS`` [3] are read after each. ``CLEAR`` is
       checked at the end.
     - error handling (R7)
   * - ``+test=registers``
     - Reset values of every register, writes to read-only and unmapped addresses, field widths, address bits
       [1:0], the staged set and ``COMMIT`` (one set, two sets, a refused write, a refused ``COMMIT``, the sticky
       bits and ``CLEAR``), ``busy`` and the set count while two tile-components decode, and the counters. Then
       ``rst_n`` is asserted at each ``clk`` cycle of a register read and of a write, from the request to the fall
       of the acknowledge, and ``reg_rst_n`` at each ``reg_clk`` cycle of a read and of a write. No acknowledge
       may rise while ``rst_n`` is low, the read must return the correct data after release, and the write must
       be visible exactly when its acknowledge came after the reset. After ``reg_rst_n`` a write in flight is
       either performed or lost, and an access in the first ``reg_clk`` cycle after release must complete.
     - register map, parameter sets and R8
   * - ``+test=resets +seed=5``
     - Starts with no reset and random inputs for 300 cycles, then asserts both resets together. Then, while a
       tile-component decodes: ``reg_rst_n`` alone (decoding continues, every beat is checked, the set and counters
       survive), ``rst_n`` alone halfway through the input, and both together once output has begun. All resets last
       exactly 16 ``reg_clk`` cycles. After each, a register access starts in the first ``reg_clk`` cycle and the
       codestream is offered from the first ``clk`` cycle. After ``rst_n`` no beat may be taken before a set is
       committed, the counters read 0, and the restarted tile-component must decode completely.
     - reset behaviour of the specification, and the requirement to test each reset alone in mid-traffic, both
       together, at the minimum length and from a random start
   * - ``+test=components``
     - Y (256 x 64), then Cb (128 x 64) with the input always valid and the Cb set committed while Y decodes,
       then Cr whose set is committed only after its first header has waited 3000 cycles. No Cr beat may be taken
       before that ``COMMIT``.
     - parameter-set hand-over and the hold of ``s_axis_tready``

Test inputs
-----------

The images are made by ``model/gen_cases.py`` from fixed seeds: a gentle gradient, ten rectangles and ellipses
with sharp edges, a patch of sinusoidal texture and Gaussian noise. The 9/7 step sizes follow one scale factor
with finer steps at coarse levels, which gives 2.1 to 2.5 bits per sample on the workload. Each case folder holds
``case.hex`` (the register values of each tile-component, where its beats lie, and the expected error and
code-block counts), ``input.hex`` (one line per input beat: ``tlast``, ``tkeep`` and ``tdata``) and
``expected.hex`` (one line per output beat in raster order, four 10-bit samples). The testbench checks the sum of
each tile-component's input and expected lines against ``case.hex`` before it starts. The generator also checks
that the model's beat order equals the stated rule, that the 5/3 model returns the source image, and that every
injected fault changes the expected image.

Latency test
------------

``tests/latency/run.sh`` (``make latency``) builds a separate testbench of the same top with the kit's SRAM models.
It decodes the four 9/7 tile-components of ``tests/cases/latency/`` in turn, with the codestream offered without
gaps and ``m_axis_tready`` always high, so the wavelet is never stalled.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - tile-component
     - ``x0``
     - reason
   * - 128 x 64
     - 0
     - first tile column
   * - 96 x 72
     - 240
     - chroma tile column 1, odd first column at level 5
   * - 240 x 67
     - 720
     - chroma tile column 3, odd height, so the last step before the flush reads the L row alone
   * - 480 x 36
     - 1440
     - luma tile column 3

Every stripe-store read is tagged with the unit that issued it. The testbench registers the scheduler's read
descriptor (level, vertical step and column group of the unit in its read window) in the cycle in which the
scheduler registers the read command, so tag and command reach the store port together. The test fails on a read
without a tag, on a level-1 tag at a macro other than HL1, LH1 and HH1 or the reverse, on a word other than the
unit's own (the row of its step and the word of its group, or the word of the group before for the last group of a
line, which lifts the mirror), and on a macro read twice by one unit.

The unit of a beat follows from ``m_axis_tuser``: step *m* = *y* / 2 + 2 and group *x* / 4. That unit must have
read exactly the words of its rows, HL1 for the L row and LH1 and HH1 for the H row where the step has one, or the
test fails. The beat is measured from the last read of its own unit to the clock edge that loads it into the output
register, which is the edge before its first cycle at the port, so the packing of four columns into a beat
and the wait of the odd line's beat behind the even one are included. The two flush steps at the bottom of a
tile-component read no level-1 row, because their lines are lifted from rows read by earlier steps. Their beats
are counted but not measured, and the test fails if a flush unit reads the store.

The test measures the unit-read latency alone. The two kinds of sample that the schedule forms before their own
unit's reads (column 4g of each group and the even row of a pass's first step) are not measured from their
supplying reads, and they miss the requirement's 26 cycles (Budgets, Latency budget). The test fails when a measured
beat takes more than 26 cycles (``+threshold`` sets another limit), when a sample
differs from the model, when a tile-component sends other than *W* x *H* / 4 beats, or when one of the classes
below has no beat in some tile-component. It prints the worst case of each class for each tile-component and
for the whole run, the latter as ``FIGURE latency_worst_cycles``, ``_inner``, ``_last_group`` and ``_last_step``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - class
     - beats
   * - every beat
     - every measured beat
   * - groups before the last
     - beats of every group but the last of a line, in every step but the last before the flush
   * - last group of a line
     - beats of the group that lifts the mirrored inputs, in every step
   * - last step before the flush
     - beats of step ceil(*H* / 2) - 1, in every group

The sign-off configuration plants three faults in copies of the project (``tests/faults/``), and the test catches
each. Pairing every beat with the unit of the group before gives up to 79 cycles. Three register stages added
between the wavelet and the output stage give 27 cycles. A single added stage gives 25 cycles, which is within the
limit of 26, so that fault runs the test with ``+threshold=24``.

Top-level testbench
-------------------

``tests/top/top_tb.sv`` (``make top-bench``) drives a case folder of ``tests/cases/top/`` through the ports in
Verilator. It programs each tile-component's parameter set, offers the packets back to back and can hold
``s_axis_tvalid`` low for a given number of cycles before the header of a chosen packet (``+gap``, with the packet
named by its index or by level, orientation and stripe). It checks every beat against the model, the beat order,
``ERROR_COUNT``, ``BLOCK_COUNT``, ``LINE_COUNT`` and the idle ``STATUS``, and fails when a tile-component does not
complete. ``tests/top/gen_top_cases.py`` writes the cases, and ``tests/cases/top/runs.txt`` lists the runs.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - what it meets
   * - ``first_pass_53``
     - a 64 x 64 5/3 tile-component with the codestream held back 300 or 5,000 cycles before the first code-block of
       HL1 to HL4 in the first pass, and two runs with the gap where no sweep waits (before LL5, before HL1 stripe 1)
   * - ``first_pass_97``
     - the first tile-component after reset, 512 x 64, 9/7 at Delta 0.5 (13.4 bits per sample), at full rate
   * - ``split_subbands``
     - level-3 and level-4 subbands split into two block columns that start inside a stripe-store word: 32 wide at
       ``x0`` 1008 and 2032 and 512 wide at 2000 (5/3, lossless), and 64 wide at 2032 (9/7)

Skewed resets
-------------

``tests/unit/reg_reset_skew_tb.sv`` (``make reg-reset-skew``) runs the register port, bridge and register file in
the project's four-state simulator with one of the bridge's two synchronized resets forced 0.3 ns late (the
``reg_clk`` state machine's, the acknowledge synchronizer's, or neither). For a ``COMMIT`` write and an ``ID`` read,
``rst_n`` falls at every 0.1 ns step before each ``reg_clk`` edge of the access and stays low for 320 ns, 6,368
trials for each reset. A trial fails when ``reg_ack`` rises while ``rst_n`` is low, when an access is not
acknowledged exactly once within a bound after release, or when a write acknowledged after release is not in effect
after it. ``make reg-reset-skew-selftest`` runs it on a bridge whose acknowledge synchronizer a main reset clears to
"released", which it must refuse.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - run
     - result
     - figures
   * - the ten runs of the bench, in the bench group of sign-off (``memory_test`` among them from release 1.5)
     - passes
     - workload run 1.1665 output samples per cycle over 444,394 cycles
   * - the same ten runs in the project's four-state simulator, with the RTL's assertions (``make bench-sim``)
     - nine pass, ``resets`` a listed miss
     - 602 assertion failures in the ``resets`` run, all before its first reset (below), none after it
   * - latency test (``make latency``)
     - passes
     - 11,232 beats measured and 884 beats of flush steps, worst case 24 cycles in every class and every
       tile-component (23 on the even line of a step, 24 on the odd line)
   * - top-level testbench (``make top-bench``)
     - passes
     - nine runs; on the RTL before release 1.6's repairs, six of the eight first-pass runs failed (524 to 4,033
       wrong samples) and the split subbands had 40,647 wrong samples
   * - skewed resets (``make reg-reset-skew``)
     - passes
     - 0 failures in 3 x 6,368 trials; before release 1.6's repair of the bridge, 23 trials failed with the
       ``reg_clk`` state machine's reset late

Coverage and mutants come from the sign-off's own runs of the bench. Release 1.4's figures below are those of
release run R6 (commit 63b2cca), whose three configurations draw the same mutants and give the same verdicts, with
the eight runs of its bench; release 1.5's follow.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - check
     - result
     - figures
   * - coverage (sign-off's ``coverage`` check)
     - passes
     - 99.08% of the RTL's lines and 98.42% of its branches; the bar is 90%
   * - mutants (sign-off's ``mutants`` check)
     - passes
     - 28 of 30 drawn over all modules caught (bar 26) and 18 of 20 in control logic (bar 14); one more drawn in
       control logic (``query_done`` of the block order without its reset) was set aside by the check's own rule
       for changes that reach only a RAM's idle pins, unused reads, the order of words or scan mode, and redrawn

Four mutants survive, the same in every configuration. Each was read against the RTL; none changes a port in the
runs, and the reasoning below says why none can while the specification's reset length is kept. The testbench is
a locked file, so no probe inside the design can be added to it, and the four stay listed as misses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mutant
     - why no run at the ports fails
   * - ``fifo_count`` of the magnitude-sign reader loses its reset (``magsgn_reader``)
     - The reader's ``start`` sets ``fifo_count`` to 0, and with it ``count``, ``valid_count``,
       ``words_to_append`` and the bit buffer, which are all that a pop before ``start`` can move. The head of the
       queue is read only while ``fifo_count`` is not 0, so entries are written before they are read. The reset is
       therefore redundant with ``start``, which precedes every code-block.
   * - ``access_write`` inverted in the wavelet's wake-up (``register_write`` at the top level)
     - Reads wake the unit and writes don't. The registers that then move behind the closed gate are the
       scheduler's copies of the parameter set, which it reloads on the edge of ``set_wavelet_valid`` that wakes the
       unit itself. The unit's assertion and ``make gating`` catch it; the mutant run reads neither. The release
       history (Release 1.1) gives the runs.
   * - ``lift_valid`` of the dequantizer loses its reset (``dequantizer``)
     - The reset presets the unit's settle count, so the unit clock runs during a reset, and ``lift_valid`` takes
       ``one_valid``, which the reset clears, at the first edge. At that edge the lifting pipeline that reads it is
       held in reset itself. A reset of the specification's minimum of 16 ``reg_clk`` cycles spans many edges, so
       the lost reset shows at no port; the reset run, which resets in mid-traffic, passes with it.
   * - ``out_unit.sink_odd == SINK_WAIT`` stuck at 1 in the wavelet scheduler's ``next_out_pack``
     - The four-column pack registers of the lifting state then load in every output cycle, not only for rows that
       go to memory. Every unit whose rows go to memory loads all four lanes again before its even row is written
       (in the cycle of lane 3) and its odd row (the cycle after), so the extra loads are always overwritten first.

Release 1.5's RTL draws a new set of mutants, and its locked bench adds the ``memory_test`` run to the nine of
release 1.4 (eight and ``error_cause``). In development run D4 (commit adf98b0) the sign-off counted that run as an
extra bench and gave 99.14% of the lines and 98.50% of the branches, and 28 of 30 and 18 of 20 mutants caught. The
fourth survivor of D4, 94, held the ``test_mode`` term of a single-port collar's BIST enable at 1, which shows only
with ``test_mode`` high; the bench now starts a test with ``test_mode`` high and expects every port to fail, a run
that fails on a copy of the RTL whose single-port wrappers lose the term.

With the locked bench in its place (commit 0c60ddd, ``make function``, the 130 MHz configuration) the sign-off gave
99.14% of the lines (3,009 of 3,035) and 98.57% of the branches (1,450 of 1,471), and 28 of 30 mutants caught over
all modules (bar 26) and 19 of 20 in control logic (bar 14), at least release 1.4's 99.08%, 98.42%, 28 of 30 and 18
of 20. Three mutants survive, each release 1.4's under a new number and read against the RTL in the table above:
``fifo_count`` of the magnitude-sign reader without its reset (2), ``access_write`` inverted in the wavelet's
wake-up (27) and ``lift_valid`` of the dequantizer without its reset (105). Release 1.4's fourth survivor (the
``SINK_WAIT`` term of ``next_out_pack``) is not in release 1.5's draw. Release run R7 (``runs/r7_release.rst``) gave the same figures and survivors in each of its three configurations.

Release 1.6's RTL (release run R8, ``runs/r8_release.rst``, all three configurations) gives 98.99% of the lines and
98.31% of the branches, 0.15 and 0.26 points below release 1.5, and the same mutant figures and survivors (2, 27 and
105). The register port now acknowledges in the cycle in which the bridge's ``port_done`` is high, so the locked
bench, which lowers ``reg_req`` one cycle after it sees ``reg_ack``, no longer reaches two of its branches: a request
withdrawn in that cycle, and a request held in ``ACKNOWLEDGE``. The sign-off's coverage counts the locked bench
alone, and no coverage was taken of the project's own register testbenches.

Limits of the checks
--------------------

The saturation of ``ERROR_COUNT`` at 0xFFFF and the wrap of ``BLOCK_COUNT`` and ``LINE_COUNT`` are not reached,
since they need more than 65,535 code-blocks. Requests that meet in one ``clk`` cycle (a ``COMMIT`` with a release,
a ``CLEAR`` with an error) are not placed on purpose, so their stated outcomes are not checked. The random start
of the reset run drives random inputs before any reset, but the state of the flops at time 0 is whatever the
simulator gives: zero in every register in the sign-off's Verilator runs, unknown in the project's four-state
simulator (``make bench-sim``). From an unknown start, and from random two-state starts in either simulator, the
RTL's assertions fail during those 300 cycles, since they are disabled only while the unit's reset is low and judge
a block that has never been reset: 602 failures in four states, in the cleanup decoder's, the inverse wavelet's and
the stripe store's clock-gate assertions (an unknown enable), and with random starts one to three failures of the
BIST-enable assertion of the macro wrappers (a random enable register that changes). None fails at or after the
first reset in four states or in three random two-state starts of the project's simulator (Verilator, which stops at
a first failure, passed one of three random starts whole and stopped the other two before the first reset), so no
clock-gate enable is unknown and no event meets a stopped clock once the specification's reset has acted. ``make bench-sim`` lists the run as a miss
with that cause and fails on any assertion after the first reset; its self-test gives it a cleanup decoder whose
clock does not run for a descriptor alone, which fails there. The first reset of a run is judged from its second
clock edge in each domain, because a simulator that starts from random flops applies an asynchronous reset only at
the first edge.
