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
   * - wrappers
     - ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the only modules that name kit cells or macros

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
read has a latency of two cycles. The SRAM BIST inputs are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied high.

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
without stalls. The count starts at the last stripe-store read of the unit (vertical step and column group) whose
output beat carries the sample and ends at the edge that loads that beat into the output register, beat packing
included. Stripe-slot release and the writer's line timing are scheduled against these reads, which is why the
count starts there. The last column of a column group takes the path below.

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
one cycle later, at 24 cycles. The latency test pairs every beat with the reads of its own unit and measures 24
cycles at worst over 11,232 beats of four tile-components, the same for the last group of a line and the last step
before the flush. The beats of the two flush steps at the bottom of a tile-component are lifted from rows read by
earlier steps, so no read bounds them and they are not measured. Release 1.3 adds no stage to the sample path for
the faster grade, so the latency stays 24 cycles at either grade.

Two kinds of sample are formed before their unit's reads and wait in the pipeline, as properties of the merged-pass
schedule. The even row of a pass's first vertical step is held in the state memory for a whole pass. The first
column of every group (column 4g) has its horizontal value formed by the third op of the step before, in the visit
of the group before, and held one step, so its last supplying read comes 39 to 44 cycles before its beat (Design
review, case S6). Neither moves a slot release or the writer's line timing, and neither is counted against the 26
cycles.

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

.. include:: plan/verification.rst

.. include:: plan/test.rst
