Integration notes
=================

``htj2k_decoder`` is handed to the gateway top as a hardened partition on IHP SG13G2, one instance for each
received stream. It is a rectangle twice as wide as tall. The codestream port is on the west edge, the sample port
on the east edge and every other port on the south edge. Signals are routed on Metal1 to Metal5, the supply pins
are the block's TopMetal1 straps, and TopMetal2 is left to the chip. Its ports, registers and stream formats are
specified in the Interface specification, and its design in HTJ2K block decoder: plan and specification.

The release handed over is 1.6, built from commit ca891cc and signed off by release run R8 (``runs/r8_release.rst``).
It is release 1.5 with three repairs of the RTL (Release history, 1.6) in new layouts of both outlines. Footprints,
pins, pin contracts, macros, clocks, modes, port budgets and the register map are those of release 1.5, and the
sections below that name an earlier release still hold for 1.6 except where a section gives a release 1.6 figure.
For the chip, three things change. ``reg_ack`` is decoded from the register port's state registers in the cycle in
which the bridge completes an access, with the same latency as before and within the same output budget; after a
main reset the held access is issued two ``reg_clk`` cycles later than in release 1.5. The ``shift`` and ``capture``
constraints time the paths between ``clk`` and ``reg_clk`` (Scan). The layouts are new, so every figure of the
Liberty views, the SPEF and the clock arrivals comes from R8 (the README's targets table).

Release 1.3
-----------

Release 1.3 is one layout sold in two grades, a 130 MHz part and a 118 MHz part. Both have the footprint, pins and
pin order (pin contract ``views/htj2k_decoder_pins.csv``), macros, floorplan and register map of release 1.2.1, with
``ERROR_CAUSE`` at 0x0018 as from 1.2.1. The unit-read latency (from the last stripe-store read of a sample's own
unit to the output register) stays 24 cycles at either grade. Counted from the last coefficient read that a sample
depends on, column 4g of each group and the even row of a pass's first step take longer (Plan and specification,
Latency budget). The grades differ only in the ``func`` period of ``clk`` and in the bounds that
they are signed off against.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - grade
     - value
     - bound
   * - power on the workload run of the testbench, at the grade's clock
     - 130 MHz
     - 72.40 mW
     - 75 mW
   * - power on the workload run of the testbench, at the grade's clock
     - 118 MHz
     - 65.76 mW
     - 68.1 mW
   * - power at idle, both clocks running, resets released, registers set up, no codestream
     - 130 MHz
     - 11.06 mW
     - 22.79 mW
   * - power at idle, as above
     - 118 MHz
     - 10.08 mW
     - none stated
   * - setup, ``func``, slow corner / hold, fast corner, every mode
     - 130 MHz
     - +0.324 / +0.068 ns
     - at least 0
   * - setup, ``func``, slow corner / hold, fast corner, every mode
     - 118 MHz
     - +1.106 / +0.068 ns
     - at least 0
   * - IR drop on the workload
     - 130 MHz / 118 MHz
     - 0.106% / 0.096%
     - 1.5%

These figures are from release run R5 (commit 164af89, ``runs/r5_release.rst``), power at the typical corner, and
both grades are signed off on the one layout (SIGNOFF PASS under the release bars). Power is the block's own,
macros included; the workload is the testbench's workload run at the grade's ``clk`` period.

The layout of release 1.3 is new, so its clock and spare figures differ from those of release 1.2 given in the
sections below, where a figure names run R3. In R5 the ``clk`` tree has a skew of 0.297 ns and a latency of 2.568
ns at the slow corner, and the port registers lie within 0.118 ns of the mean arrival. The layout holds 64 spare
clusters (1,408 cells), and every register is within 178.8 um of a spare flop and 187.2 um of its tenth nearest
spare gate. No spare is used.

Register map: that of release 1.2.1, now in the RTL, with ``ERROR_CAUSE`` at 0x0018 (read-only, bits [2:0] the
class of the first code-block error after reset or ``CLEAR``; Interface specification, Error cause). Every other
register behaves as in release 1.2.

Base of a metal change of release 1.3: the SHA-256 of R5's routed DEF and the digest of its GDS by layer, kept in
the tree up to commit 12e7466 (``eco/base_1.3.sha256``, ``eco/base_1.3_layers.txt``). From release 1.5 on, the bases
are release 1.5's (Memory test (release 1.5)).

The chip team picks a grade's constraints by the mode variable ``CLK_PERIOD_NS`` of ``constraints/htj2k_decoder.sdc``,
7.692 ns for the 130 MHz part and 8.474 ns for the 118 MHz part. Without it the file gives 7.692 ns. The variable
changes only the ``func`` period of ``clk``. The port budgets below stay the same, so the block keeps 0.782 ns more
of each ``clk`` interface at 118 MHz. One set of views serves both grades.

The figures below name the run that made them. Run R5, the release run of 1.3 (commit 164af89) with the verdict
SIGNOFF PASS for both grades, is recorded in ``runs/r5_release.rst`` and ``runs/signoff.csv``. Figures marked "R5,
views" were measured by ``make views-compare`` on the build folder of R5 after its release runs, at commit 146d653,
whose layout and views are those that R5 signed off. Run R3 is the release run of 1.2 (commit 2fe635c,
``runs/r3_release.rst``); a figure marked R3 is release 1.2's and stands where 1.3 was not measured again, or where
the outline, pins and floorplan that 1.3 keeps give the same value. Where a figure of release 1.1 (run R2, commit
612bd9b) or 1.0 (runs C1 and R1) is given, the text says so.

Compact derivative
------------------

``htj2k_decoder_compact`` is a second part of release 1.4: the netlist of release 1.3 laid out in a smaller outline
at 130 MHz, with the same ports, pin order per edge, register map, clocks, modes, port budgets and macros. Its views
carry the same cell name, ``htj2k_decoder``, and are built into ``build/views_compact`` by ``make OUTLINE=compact
views``. A chip instantiates one of the two parts, and its top routes to the pins of the one it takes.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.3
     - compact derivative (R6)
   * - die (outline of the abstract)
     - 3,167.64 x 1,583.82 um
     - 2,789.64 x 1,394.82 um
   * - die area
     - 5,016,972 um\ :sup:`2`
     - 3,891,046 um\ :sup:`2`
   * - core, inside the die
     - 3,147.36 x 1,561.14 um at (10.08, 11.34) um
     - 2,769.12 x 1,372.14 um at (10.08, 11.34) um
   * - pin contract
     - ``views/htj2k_decoder_pins.csv``
     - ``views/htj2k_decoder_compact_pins.csv``
   * - south pins (Metal2), x
     - 1,140.00 to 1,186.08 and 1,980.96 to 2,086.56 um
     - 950.88 to 996.96 and 1,791.84 to 1,897.44 um
   * - west pins (Metal3), y
     - 428.82 to 518.70 um
     - 334.32 to 424.20 um
   * - east pins (Metal3), y
     - 532.14 to 607.74 um
     - 437.64 to 513.24 um
   * - supply straps on TopMetal1, each net
     - 31
     - 28 ``VDD`` and 27 ``VSS``
   * - power on the workload at 130 MHz
     - 72.40 mW (R5)
     - 70.42 mW
   * - power at idle at 130 MHz
     - 11.06 mW (R5)
     - 10.04 mW
   * - IR drop on the workload, worse rail
     - 0.106% (R5)
     - 0.091%
   * - ``clk`` latency and skew, slow corner; port skew
     - 2.568 and 0.297 ns; 0.118 ns (R5)
     - 2.472 and 0.224 ns; 0.068 ns
   * - spare clusters; reach of a spare flop and of ten spare gates
     - 64; 178.8 and 187.2 um (R5)
     - 37; 174.7 and 179.4 um
   * - Liberty views against the routed block, every corner (``make views-compare``)
     - within 0.006 ns (R5, views)
     - within 0.003 ns (R6, views)

Each edge keeps its pins in release 1.3's order and spacing. The south pins lie 189.12 um further west, beside the
middle macro of the south row as in release 1.3, and the west and east pins 94.50 um lower, with the band's middle
line. The derivative's contract is the order written from its routed views, and ``make OUTLINE=compact pin-order``
holds the routed pins to it byte for byte. The grid has the same straps, width and pitch, the first ``VDD`` strap at
the same offset from the core, so the chip reaches the pins from TopMetal2 as for release 1.3. The figures of the
derivative come from release run R6 of commit 63b2cca (``runs/r6_release.rst``), whose layout of the derivative is
byte for byte that of development run D2, with SIGNOFF PASS of ``signoff/htj2k_decoder_compact.toml`` under the
release bars. The IR drop of the derivative is 0.077% on ``VDD`` and 0.091% on ``VSS``. Figures marked "R6, views"
were measured by ``make OUTLINE=compact views-compare`` on the build folder of R6 after its release runs, in a clean
checkout of 63b2cca, with the views that R6 signed off.

Base of a metal change of the derivative of release 1.4: the SHA-256 of R6's routed DEF and the digest of its GDS
by layer, kept in the tree up to commit 12e7466 (``eco/base_1.4_compact.sha256``, ``eco/base_1.4_compact_layers.txt``).

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with the read-only register ``ERROR_CAUSE`` at 0x0018, added in metal only on the
routed database of release 1.2. It builds from commit ea22b96, which keeps its patch, the base digests of release
1.2 and its make targets. The tree now holds the register in its RTL. For integration release 1.2.1 differs from
release 1.2 as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - release 1.2.1 against release 1.2
   * - register map
     - ``ERROR_CAUSE`` at 0x0018, RO, bits [2:0] the class of the first code-block error after reset or ``CLEAR``
       (Interface specification, Error cause); in release 1.2 the address is unmapped and reads 0. Every other
       register and port behaves as in release 1.2.
   * - pins and outline
     - unchanged: the pin order written from the ECO database equals the pin contract byte for byte, and sign-off's
       frozen check holds ports, pins, pin order and outline against release 1.2's routed DEF
   * - base layers and cells
     - unchanged: no cell added, removed, moved or resized, and every layer below Metal1 equal to the digest of
       release 1.2 (the digest by layer kept in commit ea22b96)
   * - masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5. Metal1 changes only by the via pads of new
       pin connections. TopVia1 and TopMetal1 are unchanged, and the block draws nothing on TopVia2 and TopMetal2.
   * - views
     - the same set of views, written from the ECO database by the make targets of commit ea22b96, replace those of
       release 1.2, and the ports were timed through them against the ECO layout
   * - spares
     - 43 spare cells of 10 clusters are used, 1,321 are left. The four used flops are on scan chains 1 and 2, so
       those chains are one and three flops longer, and the chain lengths of the test program change with them.

The figures of release 1.2.1 in this document are those of release run R4 (commit ea22b96, ``runs/r4_release.rst``),
which equal those of development run M1, unless they name another run. Port timing, clock arrivals, supplies and IR
drop are those of release 1.2 within the figures' last digit: sign-off gives the same clock skew (0.298 ns), port
register spread (0.156 ns) and IR drop (0.085%), and the views of the ECO layout agree with the block within 0.006
ns. Workload power is 64.59 mW and idle power 9.90 mW, 0.05 mW above release 1.2 in both.

Memory test (release 1.5)
-------------------------

Release 1.5 (commit 0c60ddd, release run R7) adds a test of the ten SRAM macros through their own BIST pins, run at
the ``clk`` rate and controlled through the register port. The chip's test program starts it with a write of 1 to
``START`` of ``MBIST_CONTROL`` while the block is idle and reads the result when ``MBIST_STATUS`` shows ``DONE``.
The Interface specification (Memory test) gives the registers, the order of the twelve tested ports and the cases in
which a start is refused.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - register
     - address
     - use
   * - ``MBIST_CONTROL``
     - 0x00C0
     - [0] ``START``; [15:4] a diagnostic mask that makes exactly the masked ports fail, to test the collars' compare
       and fail paths (0x555 and 0xAAA together cover all twelve)
   * - ``MBIST_STATUS``
     - 0x00C4
     - [0] running, [1] done, [2] refused, [3] fail, [15:4] one fail bit for each tested port
   * - ``MBIST_FAIL``
     - 0x00C8
     - the first failing read: [31] valid, [27:24] port, [18:16] March element, [12] background, [8:0] address

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (release run R7, commit 0c60ddd; development run D4 gave the same)
     - base outline
     - compact derivative
   * - test length
     - 20,488 cycles, 157.6 us at 130 MHz, 173.6 us at 118 MHz
     - the same at 130 MHz
   * - power during the test at 130 MHz, typical corner (all single-port macros accessed each cycle)
     - 121.09 mW
     - 120.10 mW
   * - static IR drop during the test, worse rail
     - 0.113%
     - 0.103%

The test draws about 48 mW more than the workload for 158 us, so the chip's supply budget in test must allow for
both instances running it at once. During a test the block takes no parameter set and ``s_axis_tready`` stays low.
Afterwards the macros hold the test's last pattern, which decoding needs no clearing of. The test runs only in
function (``test_mode`` low). A ``rst_n`` aborts it, and ``reg_rst_n`` does not.

Base of the next metal change of release 1.5: ``eco/base_1.5.sha256`` and ``eco/base_1.5_compact.sha256`` (SHA-256
of R7's routed DEFs of the base outline and of the derivative) and ``eco/base_1.5_layers.txt`` and
``eco/base_1.5_compact_layers.txt`` (digests of their GDS files by layer). ``make base-digest`` (``OUTLINE=compact``
for the derivative) checks a rebuilt routed DEF against them.

Hand-off views
--------------

``make views`` writes every view from the routed database into ``build/views``, each timing view and each mode in a
session of its own. ``make backend`` and ``make signoff`` build them on the way. Only the pin contract is committed.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file in ``build/views``
     - contents
   * - ``htj2k_decoder.odb``
     - the routed database in the router's own format, which OpenROAD cannot read
   * - ``htj2k_decoder.def``
     - the routed layout, for OpenROAD and other tools
   * - ``htj2k_decoder.gds``
     - the routed layout with the kit's cell and SRAM layouts merged in, without metal fill, pins on the pin
       datatype and labels on the text datatype of each metal
   * - ``htj2k_decoder.lef``
     - the abstract: outline, every signal pin with its layer and shape, the TopMetal1 supply pins and obstructions
       over the whole outline on Metal1 to Metal5 and TopMetal1
   * - ``htj2k_decoder_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - timing models, one for each corner, each written with only its own corner loaded
   * - ``htj2k_decoder.v``
     - the gate-level netlist without fill cells
   * - ``htj2k_decoder_power.v``
     - the same netlist with the ``VDD`` and ``VSS`` pins and the supply connection of every cell, for the top's
       LVS
   * - ``htj2k_decoder_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of the routed layout at each corner
   * - ``htj2k_decoder_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - the block's constraints of each mode, as read on the routed database with propagated clocks
   * - ``htj2k_decoder_cells.txt``
     - the cell report of the routed netlist (see Cell list)
   * - ``htj2k_decoder_pins.csv``
     - the pin order of the routed database, equal to the pin contract ``views/htj2k_decoder_pins.csv``

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - make target
     - what it does
   * - ``views``
     - writes the views above from the routed database, and checks the cell list of the routed netlist
   * - ``pin-order``
     - fails where the routed pin order differs from the pin contract ``views/htj2k_decoder_pins.csv``, or the
       contract from the LEF abstract in a pin's name, edge, layer or position
   * - ``pin-order-selftest``
     - runs the pin check on copies of the pin order with one pin moved, put on another edge or layer, or renamed
       (``tests/cases/pin_order``), each of which it must refuse
   * - ``views-compare``
     - times the ports through each Liberty view and through the routed block at the same corner, and prints a
       few lines a corner (see Timing views)

``make views`` took 1 minute 16 seconds on four cores on a routed database of the size of run C1, and 11 seconds when
nothing had changed.

The Liberty views are written from the block's ``func`` constraints without their ``set_driving_cell`` lines,
since a driving cell would count into every arc of the view. The fast view pairs the cells'
``fast_1p32V_m40C`` Liberty with the macros' ``fast_1p32V_m55C`` Liberty, the only fast view of the macros in the
kit. The corner SPEF files hold one extraction with the kit's rules, its capacitance scaled by 1.12 for the slow
corner and 0.88 for the fast one, so their parasitics are estimates. The constraint files give each port budget
against a named register's clock pin, which exists only in the block's netlist, so they describe the block and do
not serve as constraints of the top. The views are written against the technology LEF of the flow platform for IHP
SG13G2, which sign-off also reads. The chip must read the same technology LEF, because the kit's own technology LEF
has different via rules.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - value
     - run
   * - die (outline of the abstract)
     - 3,167.64 x 1,583.82 um
     - R3
   * - core, inside the die
     - 3,147.36 x 1,561.14 um at (10.08, 11.34) um
     - R3
   * - signal pins on the south edge, Metal2
     - 107
     - R3
   * - signal pins on the east edge, Metal3
     - 91
     - R3
   * - signal pins on the west edge, Metal3
     - 75
     - R3

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - edge
     - pins
   * - west, in the band between the macro rows
     - ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``, then ``s_axis_tdata``
   * - east, in the band between the macro rows
     - ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``, then ``m_axis_tdata``
   * - south, west gap of the stripe-store row
     - ``scan_in`` [7:0] and ``scan_out`` [7:0] in pairs, then ``scan_en``, ``rst_n``, ``test_mode``
   * - south, east gap of the stripe-store row
     - ``clk`` at the end nearest the middle of the die, then ``reg_wdata``, ``reg_addr``, ``reg_rdata``,
       ``reg_rst_n``, ``reg_clk``, ``reg_write``, ``reg_req``, ``reg_ack``, ``scan_in`` [8], ``scan_out`` [8]
   * - north
     - none

Pin contract
~~~~~~~~~~~~

From release 1.2 the pin order file ``views/htj2k_decoder_pins.csv`` is the block's pin contract. It gives every
signal pin with its edge, its position along the edge (the centre of the pin in um from the die origin, x on the
south and north edges, y on the west and east edges), its name and its layer, sorted by edge (south, east, north,
west) and position. Pin placement (``flow/pins.tcl``) reads it and places each pin exactly there, 0.20 um wide and
0.72 um deep, on Metal2 on the south edge and Metal3 on the west and east edges. The step fails if a port of the
netlist has no row, a row names no port or a second row, or a pin lies off its layer's track grid (0.48 um on
Metal2, 0.42 um on Metal3), and ``make pins-selftest`` shows it refusing a contract with one pin missing and one off
the grid. The final stage writes the pin order again from the routed database, ``make pin-order`` compares it with
the contract byte for byte and with the LEF abstract, and sign-off's rebuilt check holds the contract unchanged.

The contract holds the 273 pins of release 1.1 as laid out in run R2 of commit 612bd9b. In that commit itself the
file still held the positions of release 1.0, because ``make pin-order`` copied the routed pin order over it before
the rebuilt check. The positions of R2 were committed with R2's record. A later release that moves a pin changes
this file and must call the change an interface change.

Supplies and power grid
-----------------------

``VDD`` and ``VSS`` are the block's only supplies, and the SRAM supplies join them inside the block. Their pins are
the vertical TopMetal1 straps of the block's grid, which is designed in ``flow/pdn.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - grid element
     - value
   * - supply pins, TopMetal1 straps, vertical
     - 4.0 um wide, over the height of the core
   * - strap pitch of each net
     - 100.8 um, 31 straps of each net
   * - first ``VDD`` strap, centre
     - x = 35.28 um (offset 25.2 um from the core)
   * - distance between a ``VDD`` and the next ``VSS`` strap
     - 50.4 um
   * - cell rails, Metal1
     - 0.44 um, joined to the straps by via stacks
   * - SRAM supply straps, Metal5, horizontal over each macro
     - 2.0 um wide at a pitch of 20.0 um, joined to the macro's Metal4 pins and to the TopMetal1 straps

The chip connects each rail on TopMetal2. Its straps must cross the block horizontally, at a pitch of the chip's
choosing, with a TopVia2 to every TopMetal1 strap of their net. The block's drop was measured with the whole length
of its straps held at the supply, so the drop along the straps between the chip's TopMetal2 straps is on the chip's
side of the pins. The abstract blocks TopMetal1 over the whole outline, so the chip must place no TopMetal1 wire over
the block and must reach the pins from TopMetal2 only.

IR drop
-------

The gateway owner states 3% per rail for this partition, measured from its TopMetal1 supply pins. The block is the
project's only level, so the 3% is the block's own figure, and the chip's grid above the pins is the chip's, with a
budget of its own. The sign-off feeds each rail at the block's TopMetal1 pin shapes, over their whole length. The
block keeps a margin of its own with a goal of 1.5% per rail in its sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - figure
     - value
     - source
   * - block's static drop on the workload at 130 MHz, ``VDD``, from its pins
     - 0.0861% (1.03 mV)
     - run R5 (R3 at 118 MHz: 0.0845%)
   * - block's static drop on the workload at 130 MHz, ``VSS``, from its pins
     - 0.1055% (1.27 mV)
     - run R5 (R3 at 118 MHz: 0.0508%)
   * - specification's limit for the block
     - 3% per rail
     - specification
   * - project's own goal
     - 1.5% per rail
     - sign-off goal

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - figure
     - value
     - run
   * - power on the workload run of the testbench at 130 MHz (7.692 ns), ``func``, extracted parasitics
     - 72.40 mW
     - R5
   * - power on the workload run of the testbench at 118 MHz (8.474 ns), as above
     - 65.76 mW (R3, release 1.2: 64.54 mW)
     - R5
   * - power at idle at 130 MHz, both clocks running, resets released, registers set up, no codestream
     - 11.06 mW
     - R5
   * - power at idle at 118 MHz, as above
     - 10.08 mW (R3: 9.85 mW)
     - R5

All figures are at the typical corner (1.20 V, 25 C). The SRAM share rests on the macros' typical Liberty and is an
estimate. At idle nearly all of the power is clock power in the tree up to the gates and in the registers on the
free clock (the SRAM read registers, the register port and bridge). In release 1.2 (R3) the spare gates' clock pins
drew 0.11 mW of both figures; that share was not measured again for 1.3. Release 1.1 drew 64.99 mW and 9.47
mW, release 1.0 93.86 mW and 68.36 mW.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - port
     - period
     - use
   * - ``clk``
     - 7.692 ns (130 MHz part) or 8.474 ns (118 MHz part) in ``func``, 40 ns in ``shift`` and ``capture``
     - the main clock of the stream ports and the decoder
   * - ``reg_clk``
     - 20 ns (50 MHz) in ``func``, asynchronous to ``clk``, 40 ns in ``shift`` and ``capture``
     - the clock of the register port and its requester, in phase with ``clk`` in the test modes

The tables below give the clock arrival at the registers, from the clock pin of the block, midway between the early
and late arrival with the block's 5% OCV. The macros are left out, since their clock is taken early on purpose
(the plan, section Clock tree). The port registers are those that the worst path of each port starts or ends at.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - clock
     - corner
     - every register: range, mean (R5, views)
     - port registers: range (R5, views)
   * - ``clk``
     - slow
     - 2.283 to 2.571 ns, mean 2.406 ns
     - 2.283 to 2.541 ns
   * - ``clk``
     - typ
     - 1.405 to 1.577 ns, mean 1.485 ns
     - 1.407 to 1.560 ns
   * - ``clk``
     - fast
     - 0.911 to 1.010 ns, mean 0.961 ns
     - 0.910 to 1.004 ns
   * - ``reg_clk``
     - slow
     - 0.434 to 0.449 ns, mean 0.440 ns
     - 0.434 to 0.449 ns
   * - ``reg_clk``
     - typ
     - 0.271 to 0.277 ns, mean 0.274 ns
     - 0.271 to 0.277 ns
   * - ``reg_clk``
     - fast
     - 0.179 to 0.183 ns, mean 0.182 ns
     - 0.179 to 0.183 ns

The sign-off command reported a skew of 0.297 ns and a latency of 2.568 ns for ``clk`` in run R5 (R3: 0.298 and
2.362 ns; R2: 0.274 and 2.282 ns). Those figures count
the registers of this level only. Most registers sit behind a clock gate, so their arrivals include the gate's delay,
and the gates and their enable checks are inside the block. The chip's tree in front of the ``clk`` pin adds to every
arrival, and the chip's own registers that talk to the block are not among them.

The port budgets assume that the chip's registers at the other end of each interface are clocked at the mean arrival
of the block's registers. The chip must therefore feed the ``clk`` pin ahead of its own registers by about the
block's insertion delay, rather than meet the inputs' hold with delay cells.

Timing views
------------

Each Liberty view relates every arc to the rising edge at the block's clock pin and includes the block's clock
tree. Its setup and hold checks include the block's 5% OCV, and its clock-to-output arcs do not. The chip must
therefore derate the block's cell like its own cells, and must add no derate to the block's checks nor any clock
latency at its clock pins.

``make views-compare`` times each port through the view and through the routed netlist with its parasitics, at
one corner per session. Both sides use the block's ``func`` constraints with every port delay at zero, no clock
uncertainty, the 5% OCV derate, the clocks kept apart, and without the bounds that ignore clock latency (on the
resets, the scan ports and between the clocks), which a view cannot hold. At every corner the views gave the
block's own timing within 0.006 ns (R8 for release 1.6; R5 and R3 also within 0.006 ns), and the compact
derivative's views gave its block's timing within 0.008 ns (R8; 0.003 ns in R6).

The worst figures of each interface follow. An input's setup and hold are relative to the clock edge at the block's
pin, with zero input transition, so the hold of an input is largest at the slow corner, where the block's insertion
delay is longest. An output's clock to output is measured with the loads of the constraints.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - inputs (R5, views)
     - setup, slow
     - setup, fast
     - hold, slow
     - hold, fast
   * - codestream, ``clk``
     - -0.040 ns
     - -0.069 ns
     - 1.707 ns
     - 0.701 ns
   * - ``m_axis_tready``, ``clk``
     - -0.839 ns
     - -0.376 ns
     - 1.574 ns
     - 0.647 ns
   * - register port, ``reg_clk``
     - 2.117 ns
     - 0.822 ns
     - 0.000 ns
     - 0.000 ns
   * - ``scan_in``
     - 0.118 ns
     - 0.031 ns
     - 1.767 ns
     - 0.743 ns
   * - ``rst_n``, ``reg_rst_n`` (recovery)
     - 0.398 ns
     - 0.146 ns
     - not checked
     - not checked

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - outputs (R5, views)
     - latest, slow
     - latest, fast
     - earliest, slow
     - earliest, fast
   * - ``s_axis_tready``, ``clk``
     - 4.817 ns
     - 1.886 ns
     - 3.871 ns
     - 1.521 ns
   * - samples, ``clk``
     - 4.450 ns
     - 1.752 ns
     - 3.100 ns
     - 1.230 ns
   * - register port, ``reg_clk``
     - 1.250 ns
     - 0.491 ns
     - 0.937 ns
     - 0.381 ns
   * - ``scan_out``
     - 4.802 ns
     - 1.794 ns
     - 1.046 ns
     - 0.425 ns

For flat timing across the hierarchy the chip reads ``htj2k_decoder.v`` and the corner's SPEF for each instance
(``read_spef -path``).

Port budgets
------------

The budgets of ``constraints/htj2k_decoder.sdc`` are the time that the chip takes of each interface, given as the
same input and output delay. Each is counted from the mean clock arrival at the block's registers, with a minimum
of 0 ns for hold. ``SIGNOFF_MODE`` selects the mode.

.. list-table::
   :header-rows: 1
   :widths: 20 40 10 15 15

   * - interface
     - ports
     - clock
     - delay, ``func``
     - delay, ``shift`` and ``capture``
   * - codestream
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``clk``
     - 3.4 ns
     - 10 ns
   * - samples
     - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid`` out
     - ``clk``
     - 4.2 ns
     - 10 ns
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 9.0 ns
     - 10 ns
   * - main resets and test
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` [7:0], ``scan_out`` [7:0]
     - ``clk``
     - 2.1185 ns
     - 10 ns
   * - register reset and scan
     - ``reg_rst_n``, ``scan_in`` [8], ``scan_out`` [8]
     - ``reg_clk``
     - 5.0 ns
     - 10 ns

The resets and test ports get a quarter of their clock's period. The paths from both resets are also bounded by one
``clk`` period, and those through the scan ports by one period of their chain's clock, without clock latency.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - port
     - driver or load that the constraints assume
   * - ``clk``, ``reg_clk``
     - driven as by an ``sg13g2_buf_8``
   * - every other input
     - driven as by an ``sg13g2_buf_4``
   * - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``
     - 20 fF
   * - every other output
     - 10 fF

The register port is synchronous to ``reg_clk``. ``reg_req`` goes to the state flop of the front end without a
synchronizer, and ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured on the edge at which ``reg_req`` is
first seen high. The requester must therefore drive all four from ``reg_clk`` within the budget and hold them
stable while ``reg_req`` is high. No input reaches an output without passing a flop. ``s_axis_tkeep``,
``reg_addr`` [1:0] and ``reg_wdata`` [31:16] are not read, and the top six bits of each 16-bit lane of
``m_axis_tdata`` are constant 0.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what the top provides
   * - ``rst_n``
     - active low, asserted and released asynchronously, low for at least 16 ``reg_clk`` cycles (320 ns) with both
       clocks running
   * - ``reg_rst_n``
     - as ``rst_n``, alone or together with it

Each reset is released through two-stage synchronizers inside the block, so the top needs no reset synchronizer
of its own. The effect of each reset and the first access after it are specified in the Interface specification,
section Resets.

The RTL carries assertions on its clock gates and macro wrappers that are disabled only while the unit's reset is
low. A chip-level simulation that clocks the block before its first reset sees them fail on the unknown (or random)
start state, though nothing the specification defines has happened yet: hold both resets low from time zero. After
the first reset none fails (the bench's ``resets`` run, verification plan, Limits of the checks).

Test
----

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - port
     - ``func``
     - ``shift``
     - ``capture``
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0

``test_mode`` is held static in each mode. With it high, the reset synchronizers pass their reset inputs straight
through. Each of the 1,782 clock gates (six unit gates and 1,776 inferred by synthesis, R3) and each of the 62 spare
gates of release 1.2 takes ``scan_en`` as its test enable, so it is open in shift and follows its own enable in
capture, where the chip's patterns therefore reach the enable logic. The chains are shifted at up to 25 MHz, and the
scan shift run drives both clocks in phase at 40 ns. Each chain stays in one clock domain, because the approved list
has no latch for a lockup.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - chain
     - clock
     - flops (R3)
     - ports
   * - 0 to 7
     - ``clk``
     - 1,368 in chains 0 and 4, 1,367 in the others
     - ``scan_in`` [*i*] and ``scan_out`` [*i*], south edge, west gap
   * - 8
     - ``reg_clk``
     - 109
     - ``scan_in`` [8] and ``scan_out`` [8], south edge, east gap

Stitching writes the order of every chain to ``build/layout/scan_chains.txt`` (chain, clock, position and flop name),
which the chip's pattern generation needs. The flops behind one clock gate are kept together in a chain. The 124
spare flops are on no chain and hold constant inputs, so a pattern generator sees them as untestable. The ten SRAM
macros are outside the chains and on the free clock. Up to release 1.4 their BIST ports (``A_BIST_*`` and
``B_BIST_*``) are tied inactive inside the block, so the memories can be tested only through the function of the
block, by decoding codestreams from the chip's test program. From release 1.5 the block's memory test drives those
ports and is run through the register port (Memory test, below). ``test_mode`` forces every BIST enable low, so
shift and capture use the macros' functional pins alone and the memory test is not part of a scan pattern.

The scan protocol holds ``rst_n`` and ``reg_rst_n`` inactive (high) through shift and capture and changes them only
while ``clk`` and ``reg_clk`` are stopped. In those modes the synchronizers pass the pins straight to every flop's
reset, and the constraints check no removal from the pins, which rests on this protocol. Both clocks run at 40 ns in
phase in shift and capture, and a capture cycle may pulse both. The paths between them (the register bridge) are
timed for setup and hold in those modes like paths within one clock, from release 1.6 on, and their hold is
repaired at both corners. The ``shift`` and ``capture`` constraints therefore carry no exception between the
clocks. In ``func`` the clocks are asynchronous, and the bridge's crossings keep their bounds without hold.

Cell list
---------

Every cell comes from the yield-approved list, which ``flow/cell_list.py`` writes from the installed kit into
``build/cells`` (``approved.txt``, ``dont_use.txt`` and the filtered Liberty of each corner). ``make views`` runs
``flow/check_cells.py`` on the routed netlist and on the routed DEF. Its report, ``htj2k_decoder_cells.txt`` in
``build/views``, gives every master with its count, then the cells that the layout stages inserted, named by the
stage (the clock tree, hold buffers, repair buffers and remapped gates, port buffers, antenna diodes and the scan
output buffers), and ends with the line that gives the number of off-list cells.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - figure
     - value
     - run
   * - off-list cells in the routed netlist and layout
     - 0
     - R3
   * - placed cells without fill, spare cells included
     - 69,564
     - R3
   * - clock gates (``sg13g2_slgcp_1``), spare gates included
     - 1,844
     - R3
   * - instances of the routed layout with fill
     - 235,861
     - R3

Spare cells
-----------

Release 1.3 holds 64 spare clusters for metal-only changes, 1,408 cells in all (R5; release 1.2 held 62 with
1,364 cells, R3). A cluster's
cells are named ``spare_NN_ROLE``, with ``NN`` from 00 in the south-west, row by row, and its tie nets
``spare_NN_low0`` to ``low3`` and ``spare_NN_high0``. Its contents, connections and grid are given in the plan
(Layout after placement, Spare cells), and ``make spare-report`` lists every cluster with its place.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - role
     - master
     - connection in release 1.2
   * - ``flop0``, ``flop1``
     - ``sg13g2_sdfrbpq_1``
     - clock from ``spare_NN_gclk``, ``RESET_B`` on the tiehi, other inputs on a tielo, ``Q`` open
   * - ``gate``
     - ``sg13g2_slgcp_1``
     - ``CLK`` on the ``clk`` tree, ``SCE`` on ``scan_en``, ``GATE`` on a tielo
   * - ``nand2``, ``nor2``, ``and2``, ``or2``, ``mux2``, ``xor2``, ``aoi21``, ``oai21``, ``inv0``, ``inv1``, ``buf0``,
       ``buf1``
     - the kit's ``_1`` sizes, ``sg13g2_buf_2`` for the buffers
     - inputs on a tielo, output open
   * - ``diode0``, ``diode1``
     - ``sg13g2_antennanp``
     - unconnected
   * - ``tielo0`` to ``tielo3``, ``tiehi0``
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - at most 8 inputs each

A metal-only change reconnects spare cells and reroutes the nets that it touches, and leaves every other cell where
it is. It uses a spare flop by driving its cluster's gate enable from the new logic and freeing ``D`` from the tie.
The flop then clocks only when that enable is high, as every other gated register does, and needs no new sink on the
tree. A spare flop is on no chain in release 1.2, so a change that uses one puts it on the nearest chain or states
why not. A net of the change that runs far from its driver takes one of the cluster's diodes. Spare logic is
``dont_touch`` in the layout database, so repair after a change leaves it alone unless the change uses it.

The views show the spares as follows. The netlists and the SPEF hold every spare cell with its tie nets, the gates'
clock and ``scan_en`` branches and the ``spare_NN_gclk`` nets. The DEF and GDS hold the clusters at their fixed
places. The LEF abstract and the Liberty views show none of them, since no spare reaches a port. The spare flops and
gates add 124 clock pins behind closed gates and 62 on the tree, which the power figures of R3 include.

Fill and density
----------------

The block is delivered without metal fill. Its rows are filled with the kit's filler cells. Metal fill on every
layer and the kit's density rules are the chip's, and the block's own DRC runs without the density rules. The chip
fills the whole die after merging the block's GDS, and its fill must keep the kit's spacing to the block's shapes.

What the top must do
--------------------

* read the abstract with the flow platform's technology LEF, and route to the pins of the pin contract,
* feed both rails on TopMetal2 across every TopMetal1 strap, with the drop of its own grid down to the pins in
  its own budget,
* time the block with its Liberty view of each corner, derating the block's cell like its own cells,
* feed ``clk`` ahead of the registers that talk to the block by about the block's insertion delay,
* drive ``test_mode`` and ``scan_en`` as the mode asks, and hold each reset for at least 320 ns with both clocks
  running,
* in shift and capture, hold both resets high and change them only with both clocks stopped,
* run metal fill and the density rules over the block, and run LVS with ``htj2k_decoder_power.v``.

What the top must not assume
----------------------------

* that a pin keeps its position from one delivered run to the next,
* that any routing layer up to TopMetal1 is free over the block,
* that the Liberty views leave out the block's clock tree, or that their clock-to-output arcs include OCV,
* that the block's drop stays at the figure of one run rather than within the specification's 3% per rail,
* that the SRAM macros are covered by the scan chains, or that their BIST pins can be reached from outside the
  block other than through the memory test's registers (release 1.5),
* that the block's constraint files can be read in the chip's design,
* that the routed database opens in OpenROAD (the DEF does).
