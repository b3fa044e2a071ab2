============================================
HTJ2K block decoder: plan and specification
============================================

The block decodes HT cleanup-only code-blocks of one tile-component at a time and reconstructs 10-bit samples through
a five-level inverse wavelet. One instance serves one received 1080p30 or 1080i60 4:2:2 10-bit stream, and the
gateway has two instances. The block is one flat hardened level, ``htj2k_decoder``, on IHP SG13G2 with the approved
cell list, handed to the gateway top as a routed partition. Its ports, registers and stream formats are specified in
the Interface specification, and its hand-off to the chip in the Integration notes.

Units
=====

Code-blocks enter on the codestream port and pass through segment ingest, the segment buffer, the cleanup decoder
and the coefficient writer into the stripe store. The inverse wavelet reads the stripe store in passes of eight
output lines and hands column groups to the output stage, which sends them on the sample port. The register port
holds the parameters of each tile-component. Every unit except the front end of the register port runs on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit
     - modules
     - function
   * - segment ingest
     - ``segment_ingest``, ``block_order``
     - header checks against the need order, segment write, buffer ownership, errors
   * - segment buffer
     - ``segment_buffer``
     - two 2P macros, one writer and three readers
   * - stream readers
     - ``magsgn_reader``, ``mel_reader``, ``vlc_reader``
     - word prefetch, byte unstuffing and bit buffers, the VLC reader working backward from Lcup
   * - cleanup decoder
     - ``cleanup_decoder``, ``mel_decoder``, ``vlc_decoder``, ``vlc_table``, ``quad_context``, ``magsgn_decoder``
     - a quad pair every three cycles, code tables as logic, previous quad row in flops
   * - coefficient writer
     - ``coefficient_writer``
     - four coefficients per word, slot bookkeeping
   * - stripe store
     - ``stripe_store``
     - six 1P macros, wavelet reads ahead of writer writes, six-way read select
   * - inverse wavelet
     - ``inverse_wavelet``, ``wavelet_scheduler``, ``dequantizer``, ``horizontal_lifting``, ``vertical_lifting``,
       ``lifting_state``
     - five levels time-shared, 5/3 and 9/7
   * - output stage
     - ``output_stage``
     - DC shift, clip to 10 bits, room for nine column groups, beat order and ``m_axis_tuser``
   * - register port
     - ``reg_port``, ``reg_bridge``, ``reg_file``
     - ``reg_clk`` front end, handshake crossing, parameter sets, status and counters
   * - memory test
     - ``memory_test``
     - March C- over the ten macros through their BIST pins, its registers and first-fail record
   * - wrappers
     - ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the only modules that name kit cells or macros, with a test collar for each macro port

``LANES`` is the sizing parameter of the top. A lane lifts one sample per cycle. With two lanes the horizontal stage
lifts one low and one high sample per cycle and the vertical stage performs one column step per cycle. The
requirements accept two to four lanes, and a column step always yields two rows, so only 2 and 4 are valid. The
inverse wavelet implements two lanes, and elaboration stops with an error for any other value.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - instances
     - macro
     - contents
   * - ``u_segment_buffer.u_ram0``, ``u_ram1``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - one cleanup segment each (2,048 bytes), filled by ingest while the other is decoded
   * - ``u_stripe_store.u_ram0`` to ``u_ram2``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - HL1, LH1 and HH1, two slots of four rows of 64 words
   * - ``u_stripe_store.u_ram3`` to ``u_ram5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - HL, LH and HH of levels 2 to 5 (480 words), and LL5 in ``u_ram3`` (32 words)
   * - ``u_inverse_wavelet.u_lifting_state.u_ram0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - vertical state of level 1, one word for each of up to 512 columns
   * - ``u_inverse_wavelet.u_lifting_state.u_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - vertical state of levels 2 to 5 (480 words) and the waiting LL3 and LL4 rows (24 words)

A stripe-store word holds four horizontally adjacent coefficients of one row, 16 bits each in sign and magnitude, so
a quad pair is exactly two words. Every SRAM output is captured by a flop in its wrapper, because the macros'
clock-to-output at the slow corner is 6.5 ns (1P) and 6.6 ns (2P). All selection comes after that flop, so every
read has a latency of two cycles. The BIST pins of the macros are driven by the memory test (Release 1.5: memory
built-in self-test), whose enables are low in function, and ``A_DLY`` and ``B_DLY`` are tied high.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 7.692 ns (130 MHz grade, at which the block is laid out), or 8.474 ns (118 MHz grade, on the same layout)
     - all decode and wavelet logic, every SRAM
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - front end of the register port

The ``func`` period of ``clk`` is the mode variable ``CLK_PERIOD_NS`` of the constraints, 7.692 ns when none is
given. Release 1.3 is one layout signed off at both grades, each with its own sign-off configuration.

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in each domain
that they reach. ``rst_n`` also reaches the ``reg_clk`` side of the register bridge, so that an access is held while
the main domain is in reset. What each reset clears and its minimum length of 16 ``reg_clk`` cycles are given under
Resets in the chapter on ingest, buffers, output and register port.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` ``CLK_PERIOD_NS`` (7.692 or 8.474 ns), ``reg_clk`` 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``reg_clk`` 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``clk`` and ``reg_clk`` 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 0

Timing is signed off at ``slow_1p08V_125C`` (setup and hold) and ``fast_1p32V_m40C`` (hold), with 5% OCV on cells
and nets and an uncertainty of 250 ps for setup and 50 ps for hold in every mode. The ten macro clock pins are fed by
a branch of the ``clk`` tree of their own, which reaches them ahead of the registers around them (see Clock tree).

.. include:: plan/cleanup.rst

.. include:: plan/wavelet.rst

.. include:: plan/infrastructure.rst

.. include:: plan/registers.rst

Budgets
=======

Latency budget
--------------

The requirements allow at most 26 cycles from a coefficient read to the output register for a 9/7 level-1 sample
without stalls, counted from the last coefficient read that the sample depends on. Two kinds of level-1 sample miss
this bound, because the merged-pass schedule forms them before their own unit's reads and holds them:

.. list-table::
   :header-rows: 1

   * - sample
     - cycles from its last supplying read to the output register
   * - column 4g of every column group, whose horizontal value is formed by the third op of the step before, in the
       visit of the group before, and held one step (Design review, case S6)
     - 39 to 44
   * - the even row of a pass's first vertical step, held in the state memory for a whole pass (Design review, case
       S5)
     - a whole pass
   * - every other sample
     - at most 24

The requirement is therefore not met, and the miss is listed among the open items. Meeting it would take a schedule
that forms these samples within their own unit.

The other samples take the path below, counted from the last stripe-store read of the unit (vertical step and column
group) whose output beat carries the sample to the edge that loads that beat into the output register, beat packing
included. This unit-read latency is what stripe-slot release and the writer's line timing are scheduled against. The
last column of a column group takes the path below.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - read and capture
     - 2
   * - wait for the horizontal slot (one word serves both pairs)
     - 2
   * - dequantization
     - 2
   * - horizontal lifting
     - 8
   * - hand-over to the vertical stage
     - 1
   * - vertical lifting, DC shift and clip
     - 8
   * - output register, loaded at the edge that ends the vertical output cycle
     - 0
   * - total
     - 23

The four columns of a group reach the output stage in consecutive cycles, and the group enters the output register
with its last column. Beat packing therefore adds nothing to the even line's beat, and the odd line's beat follows
one cycle later, at 24 cycles. The latency test pairs every beat with the reads of its own unit only and measures a
unit-read latency of 24 cycles at worst over 11,232 beats of four tile-components, the same for the last group of a
line and the last step before the flush. It does not measure the beats of the two flush steps at the bottom of a
tile-component, which are lifted from rows read by earlier steps, nor the two kinds of sample above. The faster grade
adds no stage to the sample path, so the figures hold at either grade.

Throughput budget
-----------------

One stream needs 1920 x 1080 x 2 x 30 / 118 MHz = 1.0544 output samples per cycle, and the goal of the workload run
is at least 1.055. Each output sample costs 1 + 1/4 + 1/16 + 1/64 + 1/256 = 1.332 lifted samples over the five
levels, so two lanes give at most 2 / 1.332 = 1.50 output samples per cycle. Pass start-up and drain take part of
this. The workload run of the testbench, which decodes Y, Cb and Cr of one tile column of a 1080i field, measures
1.1665 output samples per cycle, 10.6% above the need of one stream. At the 130 MHz grade one stream needs 0.957
output samples per cycle, so the same design has 22% in hand.

Port budgets
------------

The budgets of the ``clk`` ports count from the mean clock arrival over all ``clk`` registers, and sign-off's port
skew check holds every port register within 0.5 ns of that mean. The chip takes 3.4 ns of the codestream interface
and 4.2 ns of the sample interface. After the 0.25 ns setup uncertainty the block keeps the rest of the period.

.. list-table::
   :header-rows: 1

   * - paths inside the block
     - 130 MHz grade (7.692 ns)
     - 118 MHz grade (8.474 ns)
   * - codestream inputs to their registers, register to ``s_axis_tready``
     - 4.04 ns
     - 4.82 ns
   * - ``m_axis_tready`` to its registers, registers to the sample outputs
     - 3.24 ns
     - 4.02 ns

A port register clocked ahead of the mean loses its offset on an input path, and one clocked behind it loses its
offset on an output path. In release run R5 (and run D1, the same layout) the ``clk`` port registers lie within
0.118 ns of the mean arrival.

Grade ceiling
-------------

The read paths of the segment buffer bound the grade. With the 2P macro clocked together with its read register,
the worst read path of the placed design at 7.692 ns has 6.958 ns from clock to output with the late derate, 0.38 ns
through four inverters and 0.02 ns of wire into the read register, whose setup is 0.339 ns. With the 0.25 ns
uncertainty that is 7.947 ns, a miss of 0.255 ns. Without an offset of the macro clock the block therefore stops at
about 7.95 ns (126 MHz). An earlier estimate of 133 MHz left the wire and inverters out.

The SRAM branch (Clock tree) clocks the macros ahead of their registers, and the read path gains that offset. At the
slow corner the offset must be at least 0.3 ns, the 0.255 ns miss with about 0.05 ns in hand. The branch is built
for write hold, which asks 0.784 ns at the slow corner, so it meets the minimum with room. In run D1 it is 0.927 ns
and the read paths keep +0.351 ns, as in release run R5 on the same layout (run record P3 and D1: the folded RTL at
7.692 ns, section Read path and grade ceiling).

Power budget
------------

Power is taken at the typical corner (1.20 V, 25 C) with the extracted parasitics, by the sign-off's power check on
the workload run of the testbench and by ``make power-idle`` at idle. The idle run holds both clocks running and
both resets released, with the registers set up and one parameter set committed, and offers no codestream for
1,200 ``clk`` cycles (10.17 us). Release 1.1 must draw at most 75 mW on the workload, 20% below release 1.0, and at
most a third of the idle power of 1.0, which is 22.79 mW. The SRAM figures rest on the macros' typical Liberty and
are estimates.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - workload, 1.0 (W0)
     - workload, 1.1 (R2)
     - idle, 1.0 (W0)
     - idle, 1.1 (W1)
   * - clock tree
     - 20.86
     - 15.98
     - 18.91
     - 4.82
   * - clock gates
     - 0.02
     - 3.85
     - 0.01
     - 0.52
   * - registers
     - 51.75
     - 24.37
     - 48.94
     - 3.63
   * - SRAM macros
     - 13.08
     - 13.08
     - 0.49
     - 0.49
   * - repair, hold and port buffers
     - 3.17
     - 2.94
     - 0.00
     - 0.00
   * - other cells
     - 4.99
     - 4.76
     - 0.01
     - 0.00
   * - total
     - 93.86
     - 64.99
     - 68.36
     - 9.47
   * - target
     -
     - 75
     -
     - 22.79

Run W0 measured 1.0 on the layout of run R1, and run W1 measured 1.1 on the layout of run R2 with the same script.
Workload power falls by 31% and idle power by 86%. At idle the tree still runs up to the gates and to the registers
on the free clock. Of the 9.47 mW, the tree draws 4.82 mW, the gates' clock pins 0.52 mW, the 640 SRAM read
registers 2.42 mW and the register port and bridge 0.55 mW. Segment ingest keeps its gate open while it waits for a
header. The registers behind a gate in each unit are given under Clock gating.

Release 1.3 keeps the bounds of 1.1 at the 130 MHz grade. At the 118 MHz grade the workload bound is scaled back with
the clock to 68.1 mW. The 130 MHz configuration runs the workload again at 7.692 ns, because the testbench itself
runs at 8.474 ns, and ``make power-idle GRADE=130`` or ``GRADE=118`` measures idle power at that
grade's period. The figures below are from release run R5 (commit 164af89), whose layout is that of development
run D1.

.. list-table:: Power of release 1.3 (mW, run R5)
   :header-rows: 1

   * - figure
     - 130 MHz grade
     - 118 MHz grade
   * - workload
     - 72.40 (clock tree 22.37, SRAM macros 14.40)
     - 65.76 (clock tree 20.32, SRAM macros 13.08)
   * - workload bound
     - 75
     - 68.1
   * - idle
     - 11.06
     - 10.08
   * - idle bound
     - 22.79
     - 22.79

Size and floorplan
==================

Cell count
----------

The requirements estimate about 32,000 standard cells. The first synthesis at ``LANES`` = 2 gave 65,480 cells and
the frozen RTL gives 66,292, with the ten macros on top. Two lanes are the smallest setting that the requirements
accept and the only one the wavelet implements, so the planned size is corrected to the measured one: about 66,300
cells after synthesis and about 80,000 after placement, clock tree and repair. The block is about twice the
estimate, and no setting of the design reaches the estimate without removing function. The size check of sign-off
allows up to 96,000 cells, 1.5 times the specification's 64,000.

The cause is the register count. Synthesis of release 1.0 keeps 11,037 registers, and every flop of the approved list
has an asynchronous reset pin, so they take 52% of the standard-cell area. More than half of them are in the inverse
wavelet, mostly the horizontal row contexts, the LL row buffer of the lifting state and the scheduler's ring of unit
descriptors. The output queue and the two committed register sets come next. The approved list has no latch, so none
of these stores can be a latch array.

Release 1.1 moves the enables of the register banks into clock gates, which removes their enable multiplexers.
Synthesis then gives 51,496 standard cells with 11,047 registers and 1,782 clock gates, and the routed block holds
67,884 placed cells (run R2). A gate that synthesis inferred counts with the unit of the registers that it clocks.

.. include:: plan/sizes.rst

Die
---

The outline is frozen with the RTL. It was derived from the frozen netlist so that standard cells and macros fill
52% of the core, with the die twice as wide as tall. The eight 1P macros are 784.48 x 191.34 um and the two 2P macros
685.49 x 219.77 um, 1,502,120 um\ :sup:`2` together. With 1,040,075 um\ :sup:`2` of synthesized cells the core needs
(1,040,075 + 1,502,120) / 0.52 = 4,888,837 um\ :sup:`2`. The core height was rounded up to whole rows of 3.78 um and
the width down to whole sites of 0.48 um, with margins of 10.08 um at the sides and 11.34 um at the top and bottom.
This gives a core of 3,147.36 x 1,561.14 um (413 rows of 6,557 sites) in a die of 3,167.64 x 1,583.82 um, which the
specification's limits hold as a goal on the die area (5,000,000 to 5,030,000 um\ :sup:`2`). The floorplan script now
takes these figures as they stand, and the floorplan check fails when a netlist fills less than 47% or more than 54%
of the frozen core. The netlist of release 1.0 filled 51.7%, and the gated netlist of release 1.1 fills 50.0%.

Macro placement
---------------

The macros are found by master and instance name and placed by the floorplan script. No macro is turned, because its
Metal4 supply pins would then run parallel to the Metal5 straps.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - place
     - contents
   * - north edge
     - stripe-store macros 0 to 2 at the west end, centre and east end, pins facing south
   * - south edge
     - stripe-store macros 3 to 5, mirrored, pins facing north, with the register, clock and test pins in the two
       gaps between them
   * - band, west half
     - the two segment macros back to back, pins facing north and south, centred at a quarter of the core width, so
       that the codestream pins and the ingest logic sit between them and the west edge
   * - band, east half
     - the two lifting-state macros back to back, pins facing north and south, centred at three quarters of the core
       width

The standard cells are placed by timing-driven and routability-driven global placement at a target density of
0.55, without regions. Every macro has a keep-out of 20 um. The lower macro of each back-to-back pair faces south,
while the logic that it feeds lies north and west of the pair, so its buses climb past the pair's ends and turn west
and east right in front of its pins. A soft placement blockage 80 um wide beside each end of each pair, from the
lower macro's keep-out to the upper macro's, and a soft strip 20 um high in front of the lower macro's keep-out,
across the pair and both channels, keep the placer's cells out of that path. Clock and repair buffers can still be
legalized there. Without the channels the global route overflowed at the west end of the lifting-state pair (runs
G1 and G2). Channels of 60 um were enough for release 1.0, but the gated netlist overflowed by 1 to 12 tracks there
and at the pin corners of the lower macros (run G3). The channels below follow from the frozen outline.

.. list-table::
   :header-rows: 1

   * - channel
     - size
   * - band between the macro rows
     - 1,177 um tall
   * - gaps between the stripe-store macros of a row
     - 397 um wide, two in each row
   * - above and below the segment pair (446.57 um tall)
     - 370 um above, 361 um below
   * - above and below the lifting-state pair (387.90 um tall)
     - 398 um above, 391 um below
   * - beside each end of each pair
     - a soft channel of 80 um outside the 20 um keep-out
   * - in front of the lower macro's pins
     - a soft strip of 20 um outside the 20 um keep-out

The keep-outs take 40 um of each channel from the cells. Every sample crosses the band from west to east through
these channels. Outside the macros the grid has only the Metal1 rails and the TopMetal1 straps with their via
stacks, so Metal2 to Metal5 are left to signals.

Pins and power grid
-------------------

The codestream pins are on the west edge and the sample pins on the east edge, both within the band. The south edge
holds the rest in the two gaps of its macro row: ``rst_n``, ``test_mode``, ``scan_en`` and scan chains 0 to 7 in the
west gap, and ``reg_clk``, ``reg_rst_n``, the register port and scan chain 8 in the east gap. ``clk`` is placed at
the end of a gap nearest the middle of the die. South pins are on Metal2, west and east pins on Metal3. From
release 1.2 the pins are placed from the pin contract ``views/htj2k_decoder_pins.csv``, which holds the positions that
the pin placer gave release 1.1, so that the chip's routes to the block stay where they are (integration notes, Pin
contract).

The grid has Metal1 rails along the rows, joined by via stacks to vertical TopMetal1 straps 4.0 um wide at a pitch
of 100.8 um, which carry the block's supply pins. Over each macro, horizontal Metal5 straps 2.0 um wide at a pitch of
20 um join its vertical Metal4 supply pins to the TopMetal1 straps. Metal5 carries no strap outside the macros,
because a Metal5 strap beside a rail blocks that rail's via stack. The grid uses no layer above TopMetal1.

Compact derivative
------------------

Release 1.4 adds the level ``htj2k_decoder_compact``: the same netlist, macros, pins, pin order per edge, register
map, clocks, modes and port budgets, laid out at 130 MHz in an outline sized for 65% starting utilization. Its
routed cells in release 1.3 cover only 38% of the core outside the macros, so the smaller outline recovers about
1.1 mm\ :sup:`2` of each instance. One tree builds both layouts. ``OUTLINE=base`` (the default) builds release
1.3 in ``build/layout`` and ``OUTLINE=compact`` the derivative in ``build/layout_compact``. Each layout's outline,
macro spacing, keep-outs, channels, placement density and global-route adjustments stand in ``flow/outline_base.tcl``
or ``flow/outline_compact.tcl``, which the floorplan, placement and routing stages and the floorplan check read.
Release 1.3's routed DEF stays byte for byte the one that its release run built (``make base-digest``).

The outline is derived as release 1.3's was. The floorplan script logs 959,484 um\ :sup:`2` of synthesized cells
for the frozen netlist, so the core needs (959,484 + 1,502,120) / 0.65 = 3,787,083 um\ :sup:`2`. With the die
twice as wide as tall and release 1.3's margins, a core height *h* gives a core width of 2\ *h* + 25.2 um, and
(2\ *h* + 25.2) *h* = 3,787,083 gives *h* = 1,369.77 um. Rounded up to 363 rows of 3.78 um, the core is 1,372.14
um tall and the die 1,394.82 um tall and 2,789.64 um wide. The core width, 2,789.64 less 20.16 um, is snapped down
to 5,769 sites of 0.48 um, 2,769.12 um. The die has 3,891,046 um\ :sup:`2`, 22.4% less than release 1.3, and the
netlist fills 64.8% of the core. Rows rounded up always leave the figure just under 65%, so the floorplan check
holds 64% to 66%, the 2:1 die and the die limit of 4,000,000 um\ :sup:`2`.

The floorplan script places the macros as for release 1.3, from the outline. The stripe-store macros of each row sit
at the west end, the centre and the east end, the segment pair is centred at a quarter of the core width and the
lifting-state pair at three quarters, both pairs on the band's middle line.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - channel
     - release 1.3
     - compact derivative
   * - band between the macro rows
     - 1,177 um
     - 988 um
   * - gaps between the stripe-store macros of a row
     - 397 um
     - 208 um (168 um between keep-outs)
   * - above and below the segment pair
     - 370 and 361 um
     - 275 and 266 um
   * - above and below the lifting-state pair
     - 398 and 391 um
     - 304 and 296 um
   * - between the pairs; east of the lifting-state pair
     - 839 and 395 um
     - 649 and 300 um
   * - soft channels at the west and east ends of the segment pair
     - 80 and 80 um
     - 80 and 80 um
   * - soft channels at the west and east ends of the lifting-state pair
     - 80 and 80 um
     - 120 and 80 um
   * - soft strips in front of the lower and the upper macros' pins
     - 20 um and none
     - 20 um and 20 um

The channels and strips of the derivative were set from the congestion maps of its first global routes (run record
P4 and D2). With release 1.3's channels the route overflowed by 34 tracks at the pin corners of both pairs. Most of
the overflow lay at the west end of the lifting-state pair, where the read data of the lower macro climb past the
pair to the wavelet logic above it, and at the upper macros' pin edges, where the band above each pair is now less
than 310 um and the buses turn as close to the pins as those of the lower macros. Global placement runs at a target
density of 0.70, against a minimum of 0.657 for the cells over the free area. Global routing keeps back less capacity
than in release 1.3 (60% of Metal2, 35% of Metal3 and 10% of Metal4 and Metal5), because the last overflow was one
track on single edges at the pin corners, while Metal3 to Metal5 are less than half used over the block.

The pins keep their edges, layers and order. Each edge's pins move along the edge with the macros that they sit
beside: the south pins by -189.12 um with the middle macro of the south row, the west and east pins by -94.50 um with
the band's middle line. ``flow/pin_contract.py`` derives these rows from release 1.3's contract, and ``make
compact-pins`` compares them with the derivative's contract ``views/htj2k_decoder_compact_pins.csv``, which is the
order written from its routed views. The south pins lie from 950.88 to 996.96 um and from 1,791.84 to 1,897.44 um,
the west pins from 334.32 to 424.20 um and the east pins from 437.64 to 513.24 um. ``clk`` is 5.12 um east of the
middle south macro, the gap end nearest the middle of the die. The power grid has the same straps and pitch.

.. include:: plan/layout.rst

.. include:: plan/buffers.rst

Test and cell list
==================

Scan
----

Scan uses the kit's scan flops in nine chains, eight in the ``clk`` domain and one in the ``reg_clk`` domain, because
the approved list has no latch for a lockup between the domains. No chain ends on a synchronizer's first stage. The
flops are swapped for scan flops after the floorplan and stitched by location after a first global placement. In
``test_mode`` the reset synchronizers pass their inputs through, as described under Resets.

Every clock gate takes ``scan_en`` as its test enable, whether it is instantiated in the RTL or inferred by
synthesis. The swap step connects the test pin of every gate to ``scan_en`` and fails if one is left elsewhere. A
gate is then open in shift, so every flop shifts, and follows its own enable in the capture cycle, so the patterns
reach the enable logic.

Stitching keeps the flops behind one clock gate together in a chain. A shift from a flop under one gate to a flop
under another has both gate paths outside the common clock path, and their derate takes hold margin at the fast
corner. The flops of a gate are ordered by location among themselves, the groups of a chain by their centres, and
a group is split only where a chain ends, so that the chains stay equal in length. Flops on the root clock are
ordered by location alone. The stitch log gives the number of hops between gates for every chain, 1,912 over the
eight ``clk`` chains in run R2. The 124 spare flops of release 1.2 are on no chain (Layout after placement, Spare
cells).

Cell list
---------

A build-time script reads the installed kit and writes a filtered Liberty for each corner and a don't-use list. They
remove the four-input NAND and NOR, the 4:1 mux, tri-state buffers and inverters, latches, every x16 drive and all
delay cells but the shortest. Clock gates, scan flops and ties stay. Synthesis, placement, clock tree, repair and the
ECO all use them, and a separate check lists every cell of a netlist and fails on any cell off the list.

Release 1.5: memory built-in self-test
======================================

Release 1.4 (commit 63b2cca, release run R6) tests its ten macros only through the decoder's function. Every BIST
input of every macro is tied off, so production test can neither find a failing bit cell nor tell which macro holds
it. The macros hold 8 x 512 x 64 + 2 x 512 x 32 = 294,912 bits (0.295 Mbit) in each instance and take most of the
block's area. Release 1.5 adds a memory test that drives the macros' own BIST pins at the ``clk`` rate and is
controlled and read through the register port. Its registers, its tested ports, its results and every case in which
its requests meet others are specified in the Interface specification, section Memory test.

Release 1.5 is a full-layer revision of both parts, the base outline at 130 and 118 MHz and the compact derivative,
with the same outlines, floorplans, macros, pins and pin contracts. Releases 1.3 and 1.4 stay buildable from their
commits. The new netlist changes release 1.3's layout, so the check of its routed DEF against its digest leaves the
head.

Macro pins
----------

Each macro selects every input of a port, its clock included, between the functional pins and the BIST pins with
``A_BIST_EN`` (``B_BIST_EN`` for port B). The wrappers remain the only modules that name the macros.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - macro pins
     - connection
   * - ``A_BIST_CLK``, ``B_BIST_CLK``
     - the net of ``A_CLK`` or ``B_CLK``, so no clock is selected outside the macro and ``A_DOUT`` keeps its one
       Liberty arc, from ``A_CLK``
   * - ``A_BIST_EN``, ``B_BIST_EN``
     - the enable flop of the port's collar, ANDed with the inverse of ``test_mode``
   * - ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN`` (and port B's)
     - the collar's access, write and address flops, with ``A_BIST_REN`` the inverse of write, and the background
       word
   * - ``A_BIST_BM``, ``B_BIST_BM``
     - tied high, so every test write replaces the whole word
   * - ``A_DLY``, ``B_DLY``
     - tied high, as before

The macros' Liberty has no timing check on ``A_BIST_EN``. It may therefore change only while both memory enables
of its port (``A_MEN`` and ``A_BIST_MEN``) have been low for a cycle and stay low in the next cycle. The controller
raises the enable a quiet cycle before the first access of a test and lowers it a quiet cycle after the last, and
the functional side makes no access during a test, because a test starts only while no unit is busy and ingest
takes no parameter set while it runs. Both ports of a segment macro keep their BIST enable high for the whole test,
and a port is idle in the other port's phase with its BIST memory enable low. An assertion in each wrapper checks
the rule in every simulation. It is off while ``rst_n`` is low, because a reset clears the collars' flops together,
so ``A_BIST_EN`` can then fall with ``A_BIST_MEN`` high (Design review, W5).

``test_mode`` forces every BIST enable low, so scan shift and capture use the functional pins alone, as in release
1.4. The BIST pins have the setup and hold of the functional pins. The collar flops that drive them are registers
wired to their macro and join the SRAM branch's reference, and the BIST clock pins are on the macro clock net that
the branch already drives (Clock tree).

Controller and collars
----------------------

The controller ``memory_test`` is placed near the coefficient writer, between the macro rows. It holds the three
registers, steps through the test and broadcasts each access (BIST enable, phase, access strobe, write, address,
background and value) to the ten wrappers, about 15 nets across the band, with a mask bit to each collar and a fail
flag back from it. Each wrapper has a collar for each tested port. The collar registers the broadcast next to its
macro, forms the background word, drives the BIST pins and compares every read after the wrapper's read register.
The compare is placed there so that the macro output keeps its one load and the read path of release 1.3 (6.5 to 6.6
ns of the 7.692 ns period) is unchanged. A mismatch in any bit sets the collar's sticky fail flop, and the
controller registers the twelve fail flags once. Broadcast, compare and return are each one cycle of local or
registered logic at 130 MHz.

A collar takes its port's mask bit when its enable rises at the start of a test and inverts its expected word with
it. Its fail flop clears in the same cycle, so an accepted start clears the results of the previous test, and a
write to ``MBIST_CONTROL`` during the test cannot change the mask (Design review, W3). The controller delays the
element, background and address of every read by the cycles that the read takes from the broadcast to the returned
flags, and records the first read whose flags are not all clear, with the lowest flagged port. Twelve fail and mask
bits, one per tested port, let both ports of a segment macro be seen on their own (Design review, W4).

Holding ``s_axis_tready`` low does not hold ingest, whose state machine takes a committed set and then copies a
header beat without a handshake. The controller's ``running`` output therefore blocks the take itself, so that
ingest sees a waiting set only while no test runs. A start is accepted only while ``STATUS`` busy is clear and no
set waits. A set that waits while ingest is idle is taken in that very cycle, so when a start and the take fall in
one cycle, the set is taken and the start refused (Design review, W1). The registers sit at 0x00C0 to 0x00C8,
which no run of the release 1.4 testbench reads or writes (Design review, W2).

Algorithm and test time
-----------------------

Every tested port runs March C-, whose six elements with ten operations per address the Interface specification
lists, once with a solid and once with an alternating-bit data background. The eight single-port macros and port A
of both segment macros run together in phase A. Port B of both segment macros follows in phase B, with port A idle,
so that each port is tested on its own and the two ports of a macro never access its array in the same cycle. The
twelve tested ports are numbered in this order: the stripe-store macros 0 to 5, the lifting-state macros 6 and 7,
then port A and port B of the first segment macro (8 and 9) and of the second (10 and 11). A fault of a segment
macro's array that both ports see is therefore recorded on port A.

Each background of a phase takes 10 x 512 = 5,120 access cycles, so a test takes 2 x 2 x 5,120 = 20,480 access
cycles. Three cycles lead the first access, in which the BIST enables rise with no access, and five follow the last,
in which the enables fall and the last read passes the compare into the results. A test runs for 20,488 cycles,
157.6 us at 7.692 ns and 173.6 us at 8.474 ns. The single-port macros finish in the first half.

Clocks and power
----------------

The controller has a unit gate of its own (``clock_gate``), open in reset, for a register write to 0x00C0 to
0x00C8 and while a test runs. The stripe store, the lifting state and the segment buffer each get one more gate for
the collars of their wrappers, open in reset and while a test runs. The macros and the read registers stay on the
free clock, as in release 1.1. Of the existing unit gates only the inverse wavelet's also opens while a test runs,
because its lifting pipelines load the lifting-state and stripe-store read data in every cycle and a test changes
that data. In function the collars are not clocked at all and the controller only for its register writes, so the
workload and idle power move by little.

A test accesses all eight single-port macros in every cycle of phase A, more than the workload does. Its power and
its IR drop, with the test's own activity, are therefore measured by the project's power script and held within the
project's 1.5%.

Size budget
-----------

The estimate is 500 cells for the controller with its register fields, 125 cells for the collar of a 64-bit port and
75 for that of a 32-bit port, 500 + 8 x 125 + 4 x 75 = 1,800 cells, about 1,900 with the clock gates and the buffers
of the broadcast. About 300 of them are flops. In the synthesized netlist a flop (``sg13g2_dfrbpq_1``) takes 49.0
um\ :sup:`2` and the other cells 10.3 um\ :sup:`2` on average (Cells by unit), so the estimate adds 300 x 49.0 +
1,600 x 10.3 = 31,200 um\ :sup:`2`. The netlist grows from 51,804 to about 53,700 cells, under the specification's
64,000.

Both outlines and pin contracts stay, so the added area is a budget. The compact core of 2,769.12 x 1,372.14 um
(3,799,620 um\ :sup:`2`) reaches the 66% bound of its floorplan check with 0.66 x 3,799,620 - 1,502,120 =
1,005,629 um\ :sup:`2` of cells beside the macros, 46,145 um\ :sup:`2` more than the 959,484 um\ :sup:`2` of release
1.4's netlist. The memory test may therefore add at most 0.046 mm\ :sup:`2`, about 2,500 cells at the netlist's
average of 18.5 um\ :sup:`2` per cell. The base core (3,147.36 x 1,561.14 um, 4,913,470 um\ :sup:`2`) stays well
inside its check.

.. list-table:: Starting utilization
   :header-rows: 1

   * - cells
     - base outline
     - compact derivative
   * - release 1.4's netlist, 959,484 um\ :sup:`2`
     - 50.1%
     - 64.8%
   * - with the estimate, 31,200 um\ :sup:`2` more
     - 50.7%
     - 65.6%
   * - with the whole budget, 46,145 um\ :sup:`2` more
     - 51.0%
     - 66.0%
   * - floorplan check
     - 47 to 54%
     - 64 to 66%

The collars sit in front of their macros' pin edges, whose BIST pins release 1.4 already wires to tie cells.

Fault models
------------

The reference model ``model/memory_test.py`` runs the test over the twelve ports in the order above. For a mask and
at most one fault it gives ``MBIST_STATUS`` after ``DONE``, ``MBIST_FAIL`` and the number of access cycles. It
treats each macro as the kit's behavioural model does: a read returns the stored word of the decoded address, and a
write with every mask bit high replaces the whole word. The two ports of a segment macro share one array, so port
B's test starts from the words that port A's test left, the alternating background of value 0. Before the test
every bit holds 0, or 1 with ``--start 1``.

A fault is placed at one tested port (``--port``) and acts on the accesses made through that port. With
``--both-ports`` it acts on both ports of a segment macro, as a fault of the shared array does. Bit *i* counts from
the least significant bit of the word.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - fault
     - options
     - behaviour
   * - stuck-at
     - ``--fault stuck0`` or ``stuck1``, ``--address`` *A*, ``--bit`` *i*
     - every write to word *A* leaves bit *i* at 0 or at 1, and the other bits are written
   * - transition
     - ``--fault no-rise`` or ``no-fall``, ``--address`` *A*, ``--bit`` *i*
     - a write to word *A* leaves bit *i* at 0 while it holds 0 (the cell cannot rise), or at 1 while it holds 1
       (the cell cannot fall)
   * - address alias
     - ``--fault alias``, ``--address`` *A*, ``--word`` *W*
     - address *A* decodes to word *W*, so a read of *A* returns word *W* and a write to *A* writes word *W*.
       Address *W* still reaches word *W*, and word *A* is not reached.
   * - coupling
     - ``--fault coupling``, ``--address`` *A*, ``--victim`` *V*, ``--bit`` *i*, ``--trigger`` ``rise``,
       ``fall`` or ``write``, ``--effect`` ``0``, ``1`` or ``invert``
     - after a write to word *A* in which bit *i* rose, fell, or after any write, bit *i* of word *V* is set to 0,
       set to 1 or inverted. The testbenches take a neighbour, *V* = *A* + 1 or *A* - 1.

``python3 model/memory_test.py --mask 0x555`` prints ``MBIST_STATUS 0x0000555A``, ``MBIST_FAIL 0x80010000`` and
``access_cycles 20480``, and ``--fault stuck1 --port 9 --address 0x10 --bit 31`` gives ``MBIST_FAIL 0x89010010``.
``python3 model/memory_test.py --cases tests/cases/memory_test`` writes the expected words for the testbenches:
19 masks in ``masks.hex`` and 164 faults in ``faults.hex``, thirteen on every port, two on both ports of each
segment macro and four together with a mask. Every one of these faults is found. A stuck-at 1 is found by the
first read of its word (element 1) and a stuck-at 0 by the second (element 2). An alias is found in element 1 at
the higher of its two addresses. Among the coupling faults, a victim above the aggressor that a fall sets to 1 is
found only in element 5, and one that a rise clears only in element 4. ``make unit`` runs the model's tests, which check these results and that the committed expected files are the
model's.

Verification
------------

The testbench gains a ``memory_test`` run: a passing test of all ten macros, the masks 0x555 and 0xAAA with their
fail bits and first-fail records, a refused start while busy and a refused write to ``MBIST_CONTROL`` during a
test, a ``COMMIT`` and a header offered during a test and decoded after it, the start swept cycle by cycle across
the cycle in which ingest takes a set, both resets in mid-test with an access in the first cycle after each, and a
tile-component decoded after a test. Every run of release 1.4 is kept unchanged. A unit testbench of each wrapper
type replaces the macro with a faulty model of the kinds above and shows each fault found on each port with the
model's first-fail record, and it is seen to fail with the comparator disabled. The locked testbench stays
release 1.4's until the development run lands, so ``lock`` is in the pending list until the new testbench is
locked after a review of its difference. (The sign-off refused a pending row for ``lock``, so the new run stood in a
proposed bench during development; the locked bench holds it from release run R7 on.)

Targets of release 1.5
----------------------

A development run comes first. It builds both layouts from the release 1.5 RTL, runs the three configurations and
the project's checks, measures the memory test's cycle count and power, and its record compares every figure with
run R6. The release run then repeats the build from a clean checkout. The targets are:

- SIGNOFF PASS of the three configurations, also under the release bars
- setup at least 0 at 7.692 ns on both layouts and at 8.474 ns on the base layout, hold at least 0 in every mode
  and corner
- outlines, die areas, macros and layers as in release 1.4, pins against both contracts byte for byte, and the
  added cell area at most 0.046 mm\ :sup:`2`
- IR drop within 1.5% on the workload and on the memory test, DRC, LVS, antenna, the kit's extra rules and 0
  off-list cells, spares as in release 1.2 in both layouts
- workload power within 1 mW of run R6 in each configuration (72.40 mW at 130 MHz and 65.76 mW at 118 MHz on the
  base layout, 70.42 mW on the derivative) and idle power at most 22.79 mW
- the memory test's cycle count and power, measured and recorded
- latency at most 26 cycles and throughput at least 1.055
- coverage and mutants at least the bars, with every survivor read against the RTL

.. include:: plan/verification.rst

.. include:: plan/test.rst
