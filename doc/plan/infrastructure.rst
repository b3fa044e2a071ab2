Ingest, buffers, output and register port
=========================================

These units carry code-blocks from the codestream port to the cleanup decoder, coefficients from the decoder to
the stripe store, and samples from the inverse wavelet to the sample port. The register port sets the parameters
of each tile-component.

Segment ingest
--------------

``segment_ingest`` reads one packet per code-block. The header beat is copied into a register while it is still
offered (``s_axis_tready`` low) and checked from that copy in the next cycle, so the input pins drive flops only.
The header is compared with the next code-block of the need order, which ``block_order`` produces. Only after the
decision is the header beat taken, or left on the port to be checked again.

``block_order`` walks the need order in hardware. For each level *k* it keeps the next stripe *s* not yet handed
out and the pass in which that stripe is first needed. That pass follows from the rows of LL\ :sub:`j`
(*N*\ :sub:`j` = ceil(``H`` / 2\ :sup:`j`)) by one step per level. Row *m* = 4 *s* of level *k* needs row
clamp(2 *m* - 4, 0, *N*\ :sub:`j-1` - 1) of level *j* - 1 for *j* = *k* down to 2, and level 1 performs step *m* in
pass floor(*m* / 4). A pass needs at most one new stripe per level, the same stripe for every orientation of the
level. The iterator steps through passes, levels 5 to 1, orientations and block columns, skipping a level that
needs no stripe in one cycle. It computes the subband geometry of Rec. ITU-T T.800, Annex B.5 once per subband,
then the first column, width and height of each code-block. It looks one code-block ahead, so that
``last_in_component`` is known when a code-block is handed over. The same datapath answers the header query: the
pass of the header's stripe, the range check of its stripe and column, and the comparison of the two positions as
the key (pass, 5 - *k*, orientation, stripe, column).

The header carries the block column in 3 bits. The iterator keeps 5 bits, because the level-1 column reaches 17
when ``x0`` + ``W`` exceeds 2048. A header column is taken as the one column of the subband whose low 3 bits match.
A subband has at most three block columns, so the match is unique.

.. list-table:: Header outcomes
   :header-rows: 1
   :widths: 40 60

   * - header
     - action
   * - expected code-block
     - a free segment buffer is taken, the header and ceil(Lcup / 8) data beats are accepted, the descriptor follows
       the last beat
   * - marker, reserved bits [55:48], Zblk above 15, Lcup, Scup or ``s_axis_tlast`` on the header wrong, or level,
       orientation, stripe or column outside the tile-component
     - zero descriptor for the expected code-block, packet skipped to ``s_axis_tlast``, one error
   * - later in the need order
     - zero descriptor for the expected code-block, one error, and the header is checked again against the next one
   * - earlier in the need order
     - packet skipped, one error
   * - another component, shaped as a first code-block (level 5, LL, stripe 0), after at least one code-block of
       this tile-component was handed over
     - zero descriptors for every outstanding code-block (one error each), then the next parameter set is taken
       and the header is checked again
   * - another component otherwise
     - packet skipped, one error
   * - ``s_axis_tlast`` before the last data beat
     - buffer returned, zero descriptor, one error
   * - no ``s_axis_tlast`` on the last data beat
     - buffer returned, zero descriptor, one error, beats skipped to ``s_axis_tlast``

The first-block rule needs a code-block of the present tile-component first. Without it a stray header of another
component would zero a whole tile-component that has not yet received anything.

``s_axis_tkeep`` is not checked. Lcup alone sets the length of a segment and the number of data beats, and the bytes
of the last beat beyond Lcup are written to the buffer but never read.

Ingest holds ``s_axis_tready`` low in reset, while it checks a header, while it waits for a free segment buffer, and
before the first header of a tile-component until ``set_ingest_valid`` is high. When the last code-block of the need
order has been handed over it pulses ``set_ingest_done`` and waits for the next set. A zero descriptor uses no segment
buffer. The two descriptors of the queue and the two segment buffers decouple ingest from the decoder. Each data beat is
written as two words in the same cycle, the low word through port A and the high word through port B of the owned
buffer, so ``s_axis_tready`` stays high through a segment. A buffer is owned from the header until the decoder pulses
``buf_release``, which it does only for descriptors with ``zero`` low.

Segment buffer
--------------

``segment_buffer`` holds ``u_ram0`` and ``u_ram1``, both ``sram_2p_512x32``. Segment byte *i* is byte *i* mod 4 of
word *i* / 4. A write of ingest takes both ports of its buffer. Otherwise port A serves the MEL and VLC readers and
port B the MagSgn reader.

.. list-table:: Read ports
   :header-rows: 1
   :widths: 20 80

   * - reader
     - rule
   * - MEL, VLC
     - ``*_rd_req`` carries ``*_rd_buf`` and ``*_rd_addr``, and ``*_rd_gnt`` answers in the same cycle. When both
       ask for port A of one buffer, they are granted in turn. ``*_rd_valid`` and ``*_rd_data`` follow two cycles
       after the grant.
   * - MagSgn
     - Always granted unless ingest writes the same buffer. ``magsgn_rd_valid`` follows two cycles after the
       request.

A reader never addresses a buffer that ingest owns, so the write priority does not take effect in operation.

Coefficient writer
------------------

``coefficient_writer`` takes one quad pair, two rows of four coefficients, when its word register and the second row
register are both empty and no slot fill is pending, and writes one row per stripe-store cycle. The second row is
skipped when it lies at or beyond the block height. A pair therefore takes three cycles without stalls, which matches
the decoder's rate. The word address follows the stripe store's map from level, orientation, stripe bit 0 (the slot),
row and column ``col_start`` / 4 + pair. ``col_start`` counts from the subband's first column ``u0``, which is a
multiple of 4 at levels 1 and 2 but not always at levels 3 and 4, so a block column after the first of such a
subband can start inside a word. Each row of such a block is rotated by ``col_start`` mod 4 lanes and written twice
under a lane mask: the lanes from the offset up at the pair's word, the lanes below it at the next word. The second
write is skipped when it holds none of the block's columns, which keeps the last pair of a full subband from wrapping
to word 0. Such a pair takes up to five cycles, and every other block keeps one full-word write a row. A word waits
while ``slot_full`` of its subband and slot is set. One cycle
after the last word of a code-block with ``last_in_stripe`` the writer pulses ``slot_fill``, so the flag is set before
the next word can be checked. Every code-block, zeroed or decoded, pulses ``block_done`` at its last pair.

Stripe store
------------

``stripe_store`` holds ``u_ram0`` to ``u_ram5``, each ``sram_1p_512x64``. A wavelet read always takes its macro in
that cycle, and a writer word for the same macro waits (``sw_ready`` low). Writes to the five other macros go on.
A write takes the writer's four-lane mask (``sw_lanes``) on the macro's bit-write mask, 16 bits a lane, and a
memory-test write the full mask.
Read data pass a six-way select after the wrappers' capture flops, controlled by the macro number delayed two
cycles, so the wavelet sees the data two cycles after the address.
``slot_full`` holds one flag per subband and slot, set by ``slot_fill`` and cleared by ``slot_release``.

Output stage
------------

``output_stage`` takes the wavelet's pairs of one column group, one pair per column. Each value is shifted and
clipped as it arrives (9/7: clip(((*v* + 2) >>> 2) + 512), 5/3: clip(*v* + 512), both to 0 to 1023). The first three
pairs are held in lane registers. The fourth completes the group, which then holds the even line's beat and, when
``wo_odd_valid`` is high, the odd line's beat, together with the line pair, the column ``x0`` + 4 *g*, the last flag
and the end-of-line flag.

A completed group goes to the head register when the head is empty, and otherwise to a queue of eight groups behind
it, so the stage holds nine groups (``OUTPUT_GROUPS`` in ``htj2k_pkg``). The head drives the port from registers, the
even line's beat first and then the odd line's. ``m_axis_tuser`` is {line, ``x0`` + 4 *g*}. ``m_axis_tlast`` is high on
the last beat of the tile-component and is qualified by ``m_axis_tvalid``, because the head register has no reset.
``m_axis_tvalid`` is low in reset.

The wavelet sends a level-1 column group only against a credit. Its scheduler starts with nine credits, takes one
when it decides a level-1 unit that emits a group, and gets one back when the output stage raises ``wo_credit``. The
output stage raises ``wo_credit`` from a register in the cycle after the last beat of a group has transferred, so the
queue can never overflow and ``wo_valid`` needs no ready. A credit returns about 35 cycles after the decision that
took it, and level-1 units are at least four cycles apart, so nine credits keep them issuing at full rate while
``m_axis_tready`` is high.

``set_release`` and ``line_done`` are registered in the same way. ``set_release`` pulses in the cycle after the beat
with ``m_axis_tlast`` has transferred, and ``line_done`` in the cycle after each beat of the last column group of a
line, one pulse for each line.

Register port
-------------

The front end ``reg_port`` runs on ``reg_clk``. It captures ``reg_write``, ``reg_addr`` and ``reg_wdata`` when
``reg_req`` rises, holds them, and requests the access from ``reg_bridge``. It loads the bridge's read data in every
cycle of the request. ``reg_ack`` is decoded from its state: it rises in the cycle in which the bridge's
``port_done`` register is high and stays high until ``reg_req`` falls. In that cycle the request to the bridge is
already low, so the bridge does not start the access again.

``reg_bridge`` crosses with a four-phase level handshake, ``sync_2ff`` in each direction:

1. The ``reg_clk`` side raises ``request`` only while the synchronized acknowledge is low. The acknowledge is carried
   as its complement (``released``), so that its synchronizer's reset value reads as acknowledge high.
2. The ``clk`` side sees the synchronized request, copies the held address and data into its own flops, performs the
   access in the next cycle and keeps the read data in a held register.
3. The ``clk`` side raises ``acknowledge``. The ``reg_clk`` side sees it, copies the held read data and lowers
   ``request``.
4. The ``clk`` side lowers ``acknowledge`` when the request is gone. When the ``reg_clk`` side sees it low, the
   access is complete, and the bridge sets ``port_done`` for one ``reg_clk`` cycle.

Everything that reaches ``reg_port`` from the bridge (``port_done`` and the read data) is a ``reg_clk`` flop without
a main reset, so it changes only at ``reg_clk`` edges, also while ``rst_n`` is asserted. The condition that sets
``port_done`` (waiting for release, and the acknowledge seen low) can only fall while the two reset synchronizers of
the bridge clear its state, in whichever order their nets reach it.

Data cross only into flops enabled by the synchronized request or acknowledge, and stay stable for the whole
phase. ``reg_file`` holds the registers, the two parameter sets with their commit rule, status and counters. The
outcome of requests that meet on one register is stated in Register notes.

Resets
------

Each domain has its own ``reset_sync``: ``rst_n`` on ``clk`` for the main domain and ``reg_rst_n`` on ``reg_clk``
for ``reg_port``. ``reg_bridge`` holds two more on ``reg_clk``: one of ``rst_n`` for the acknowledge synchronizer,
and one of the AND of both pins for its ``reg_clk`` state machine. A main reset therefore also restarts the
``reg_clk`` side of the handshake. The access held in ``reg_port`` is requested again after release and performed
then, and no acknowledge can reach ``reg_port`` while the main domain is in reset. The one exception is inherent to
an asynchronous reset: if ``rst_n`` falls less than the reset path's delay (about 1.2 to 1.4 ns at the slow corner
before layout) before the ``reg_clk`` edge that sets ``port_done``, and the ``clk`` side has already performed the
access, the access is acknowledged and the reset then clears its effect. After release the ``reg_clk`` side waits
for the synchronized acknowledge to read low, two ``reg_clk`` cycles, before it issues the held access.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - clears
   * - ``rst_n`` alone
     - every flop of the ``clk`` domain with a reset: parameter sets, pointers, status, counters, ingest and order
       state, descriptor queue, buffer ownership, slot flags, writer, output groups and credits, SRAM capture flops,
       the ``clk`` side of the bridge, and the ``reg_clk`` side state machine and acknowledge synchronizer of the
       bridge. SRAM contents are kept but unused.
   * - ``reg_rst_n`` alone
     - ``reg_port`` and the ``reg_clk`` side state machine of the bridge. ``reg_ack`` is low until release. An access
       in flight is abandoned. Its write may already have been performed once. The ``clk`` side completes its
       handshake by itself when the request falls.
   * - both
     - all of the above

The minimum length of either reset, alone or together, is the specification's 16 ``reg_clk`` cycles (320 ns, 37
``clk`` cycles) with both clocks running. Every control flop has an asynchronous reset, so the assertion itself
clears the pipelines. The length has to cover the handshake that a register reset leaves behind. The request falls
at once, the ``clk`` side sees it after its two-stage synchronizer and lowers the acknowledge in the next cycle, and
the acknowledge reaches the ``reg_clk`` side after two more stages. With one cycle of sampling uncertainty at each
synchronizer this takes at most 4 ``clk`` and 3 ``reg_clk`` cycles (94 ns), well within the minimum. The ``reg_clk``
side issues no request while the synchronized acknowledge is high, so an access in the first cycle after release is
safe even when the reset was shorter. In ``test_mode`` each ``reset_sync`` passes its input through.

Clock gating
------------

The clock is gated at two levels, both with the kit's gate with test enable (``sg13g2_slgcp_1``). Six unit gates
are written in the RTL, each a ``clock_gate`` wrapper, and stop a whole unit while it is idle. Synthesis turns the
enables of register banks into bank gates (1,776 gates over 7,767 registers in run R2), behind the unit gates as
well, but not in the register port and the register bridge, whose registers carry the clock crossing. The test
enable of every gate is ``scan_en``, as described under Scan.

.. list-table:: Unit gates
   :header-rows: 1
   :widths: 25 75

   * - unit
     - clock enabled while
   * - ``segment_ingest`` with ``block_order``
     - ``s_axis_tvalid``, a tile-component is open, a descriptor is queued, a segment buffer is owned, a parameter
       set is waiting, or an error pulse is high
   * - ``coefficient_writer``
     - ``cw_valid``, a word or second row is held, a slot fill is pending, or a ``slot_fill`` or ``block_done``
       pulse is high
   * - ``output_stage``
     - ``wo_valid``, a group is held, or a ``wo_credit``, ``set_release`` or ``line_done`` pulse is high
   * - ``cleanup_decoder`` with its readers, decoders and quad context
     - ``desc_valid``, the loop runs, a block is queued or in the MagSgn stage, ``cw_valid``, a pair is
       loaded or a bound update is pending, a ``buf_release`` or ``error`` pulse is high, and 15 cycles after all of
       these or after reset
   * - ``inverse_wavelet`` with the scheduler, dequantizer, lifting stages and lifting state
     - ``set_wavelet_valid``, the scheduler is not idle, a ``set_release`` or ``wo_credit`` pulse, a
       register write, and 31 cycles after all of these or after reset
   * - ``stripe_store``
     - reset, ``slot_fill`` or ``slot_release``, or ``st_rd_macro`` differs from the first or second read select
       register

Every pulse that a gated unit raises is either combinational or cleared in a cycle in which its enable is still
high. The enables come from registers through a few gates, because the gate's clock pin fires about 0.6 ns ahead
of the registers behind it at the slow corner. A simulator applies an asynchronous reset that is low from time zero
only at a clock edge, so a gate that started closed would leave its registers unreset. The hold counts of the
decoder and the wavelet therefore run on the free clock and are reset to their full value, and the stripe store
keeps a free-running flag that is set in reset, so that all three gates open in reset. Taking ``main_rst_n`` into
the enable instead put the whole reset tree on the gates' setup path.

The stream readers keep filling their bit buffers past a segment's end for a few cycles after the block has left,
and the wavelet's pipeline registers load in every cycle while the scheduler follows the parameter set at the
register file. The decoder and the wavelet therefore hold their clock for 15 and 31 cycles after the last event, so
that every register behind the gate has settled before the clock stops. The longest such chain in the wavelet runs
from a step register through the dequantizer and the four horizontal lifting operations, about 13 cycles. The
stripe store's read select registers follow ``st_rd_macro`` in every cycle, valid or not, so its gate is open
exactly while they would change.

No unit gate covers the SRAM macros, the wrappers' read registers, which capture the macro outputs in every cycle,
the segment buffer, the synchronizers, the reset synchronizers or the register units. The lifting state therefore
takes the free clock for its two macros and the gated clock for its own registers.

Each gated unit of release 1.1 asserts that an input event it must see (a descriptor or read return in the decoder, a
parameter set, release, credit or register write in the wavelet, a slot flag or a new read select in the stripe
store) never meets a closed gate. The wavelet also asserts that the parameter set at its input changes only while its
clock runs. The testbench stops on any of them. Three planted faults, each leaving one term out of an enable, are
caught this way (``tests/faults/gating_*.patch``).

Enable timing
~~~~~~~~~~~~~

A gate's clock pin fires ahead of the registers behind it by the gate and its buffer, about 0.6 ns at the slow
corner. Until the clock tree is built, the constraints therefore time every enable against an edge 0.6 ns early
(a gating check in synthesis, a clock latency of -0.6 ns on the gates' clock pins in placement), and from the tree on
against the propagated clock. The gating report of each stage gives the worst enable setup slack over all 1,782 gates.

.. list-table:: Worst enable setup slack (run R2)
   :header-rows: 1

   * - stage
     - slack
   * - synthesis, reported at the floorplan
     - 2.924 ns
   * - placement
     - 1.328 ns
   * - clock tree
     - 0.790 ns

No enable had negative slack at any stage. After routing the enables are timed with the other paths by the sign-off.

Registers behind a gate
~~~~~~~~~~~~~~~~~~~~~~~

A register counts as gated when its clock pin is reached from a gate output through buffers and inverters alone.
The units are those of the size table. Of the 11,047 registers, 10,132 (92%) are behind a gate, against 1,879 of
11,037 (17%) in release 1.0.

.. list-table:: Registers behind a gate by unit (run R2)
   :header-rows: 1
   :widths: 28 12 12 48

   * - unit
     - registers
     - behind a gate
     - registers on the free clock
   * - segment ingest
     - 286
     - 286
     -
   * - block order
     - 392
     - 392
     -
   * - segment buffer
     - 13
     - 0
     - read arbitration flags in sets of one and two bits, too small for a bank gate
   * - MagSgn, MEL and VLC readers
     - 674
     - 674
     -
   * - cleanup control and queues
     - 196
     - 192
     - the decoder's hold count (4), which opens the gate in reset
   * - MEL decoder, VLC decoder, quad context, MagSgn decoder
     - 833
     - 833
     -
   * - coefficient writer
     - 170
     - 170
     -
   * - stripe store
     - 39
     - 38
     - the flag that opens the gate in reset (1)
   * - wavelet scheduler, dequantizer, horizontal and vertical lifting, lifting state
     - 5,911
     - 5,911
     -
   * - inverse wavelet, top level
     - 5
     - 0
     - the wavelet's hold count (5), which opens the gate in reset
   * - output stage
     - 1,031
     - 1,031
     -
   * - register port and register bridge
     - 167
     - 0
     - the ``reg_clk`` front end and the clock crossing, excepted from gating in synthesis
   * - register file
     - 678
     - 605
     - block and line counters (64) and nine status flags and set pointers, which synthesis left on enable
       multiplexers
   * - SRAM read registers
     - 640
     - 0
     - load in every cycle and have no enable
   * - reset and two-flop synchronizers
     - 12
     - 0
     - synchronizer stages are never gated
   * - total
     - 11,047
     - 10,132
     - 915

The counts are those of the netlist that the sign-off's power check exported, as ``make power-groups`` reports them.

Transparency of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

``make gating`` runs every run of the testbench with the gates held open (``tests/gating/open_gate.sv``) under a
monitor that ``tests/gating/monitor.py`` writes from the elaborated RTL. The monitor lists every register and array
clocked from each gate and fails on any of them that changes across an edge whose enable was low, because the
gated design would have lost that change. Cycles around a reset assertion are not compared. Because the gates are
open, the run cannot show what a closed gate does to the simulation itself, such as the reset from time zero above,
so the testbench with the gates in place is still needed.
``make gating-selftest`` shortens the decoder's hold to 2 cycles (``tests/cases/gating/short_settle.sed``), which the
monitor must refuse.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - gate
     - registers behind it
     - shortest hold that passed the monitor
   * - ``u_cleanup_decoder.u_clock_gate``
     - 1,699 of 1,703
     - 3 cycles (2 fail after reset and after blocks)
   * - ``u_inverse_wavelet.u_clock_gate``
     - 5,911 of 6,044
     - 11 cycles (7 fail in the horizontal lifting)
   * - ``u_stripe_store.u_clock_gate``
     - 38 of 423
     - no hold

The register counts are those of synthesis (``build/synth/registers.tsv``). The registers of these units that stay
on the free clock are the read registers of the SRAM wrappers, the hold counts and the stripe store's reset flag.
With the 170, 678 and 1,031 registers behind the gates of release 1.0, 9,527 of the 11,047 registers are behind a
unit gate. The monitor covers the sequences that the testbench runs, so the holds are set at about twice the longest
chain found by reading the RTL.
