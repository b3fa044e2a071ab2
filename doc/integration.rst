Integration notes
=================

``htj2k_decoder`` is handed to the gateway top as a routed partition on IHP SG13G2, one instance for each received
stream. It is a rectangle twice as wide as tall, with the codestream port on the west edge, the sample port on the
east edge and everything else on the south edge. Its ports, registers and stream formats are specified in the
Interface specification, and its design in HTJ2K block decoder: plan and specification. The block is not signed off
yet (see Open items).

Hand-off views
--------------

The views are built by make with the installed tools. ``make place`` runs the cell list, synthesis and
the layout stages up to placement. The later stages are in ``tools/backend.mk``, which is run from the repository
root as ``make -f tools/backend.mk TARGET``. Its ``backend`` target builds the clock tree, routing, the ECO, the
views and the GDS, and then checks every cell of the routed netlist and layout against the approved list. Each stage
starts from the database of the stage before it.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - view
     - file
     - make target
   * - GDS
     - ``build/layout/final.gds``, the routed layout with the kit's cell and SRAM layouts merged in
     - ``gds`` in ``tools/backend.mk``
   * - LEF abstract
     - ``build/layout/views/htj2k_decoder.lef``
     - ``views`` in ``tools/backend.mk``
   * - Liberty
     - ``build/layout/views/htj2k_decoder_slow_1p08V_125C.lib``, ``_typ_1p20V_25C.lib``, ``_fast_1p32V_m40C.lib``
     - ``views``
   * - netlist
     - ``build/layout/final.v``, without fill cells
     - ``views``
   * - DEF
     - ``build/layout/final.def``
     - ``views``
   * - SPEF
     - ``build/layout/views/htj2k_decoder_slow.spef``, ``_fast.spef``, and ``htj2k_decoder.spef`` at the nominal
       extraction
     - ``views``
   * - SDC, ``func``
     - ``build/layout/views/htj2k_decoder.sdc``, as the final session read it, with propagated clocks
     - ``views``
   * - SDC, every mode
     - ``constraints/htj2k_decoder.sdc``, with ``SIGNOFF_MODE`` set to ``func``, ``shift`` or ``capture``
     - source file
   * - pin order
     - ``views/htj2k_decoder_pins.csv``
     - ``floorplan``
   * - cell list
     - ``build/cells/approved.txt``, ``dont_use.txt``, the filtered Liberty of each corner and
       ``cell_list_report.rst``
     - ``cells``
   * - cell check
     - ``build/layout/final_cells.txt`` and ``final_def_cells.txt``
     - ``backend-cells`` in ``tools/backend.mk``

Each Liberty view is written in a session that has only its own corner loaded. The fast view pairs the cells'
``fast_1p32V_m40C`` Liberty with the macros' ``fast_1p32V_m55C`` Liberty, which is the only fast view of the macros
in the kit. The corner SPEF files are copies of one extraction with the kit's rules, with the capacitance scaled by
1.12 for the slow corner and 0.88 for the fast one, so their parasitics are estimates. The LEF blocks every layer
that the block uses over its whole area, up to TopMetal1, and leaves TopMetal2 free. The layout views are written
against the technology LEF of the flow platform for IHP SG13G2, which sign-off also reads. The chip should read the
same technology LEF, because the kit's own technology LEF has different via rules.

``constraints/htj2k_decoder.sdc`` takes the port budgets from the mean arrival of the built clock tree through a
procedure of the sign-off installation, so it reads only where that installation is present. The written ``func`` view
holds the resolved values. No written view exists for ``shift`` and ``capture``.

Supply pins
-----------

VDD and VSS are the block's only supplies, and the macros' supply pins join them inside the block. Their pins are the
vertical TopMetal1 straps of the grid, 4.0 um wide and running the height of the core. The straps of the two nets
alternate 50.4 um apart, so each net has 31 straps at a pitch of 100.8 um. TopMetal2 carries nothing over the block,
so the chip's TopMetal2 grid can cross it and connect to the straps with vias.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - edge
     - pins
     - layer
   * - west, within the band between the macro rows
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
     - Metal3
   * - east, within the band
     - ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``
     - Metal3
   * - south, west gap
     - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` [7:0], ``scan_out`` [7:0]
     - Metal2
   * - south, east gap
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``scan_in`` [8], ``scan_out`` [8]
     - Metal2
   * - south, the end of a gap nearest the middle
     - ``clk``
     - Metal2

The north edge has no pins. The gaps are those between the stripe-store macros of the south row. The pin order file
``views/htj2k_decoder_pins.csv`` is a generated view. ``flow/pins.tcl`` writes it into ``build/layout/`` in the
pin stage, ``make signoff`` copies it into ``views/``, and its first line names that script. Buses keep their bit
order within their regions, but the pin placer chooses the positions, so a change of the netlist can move pins along
an edge. It has one line for each signal pin, sorted by edge
(south, east, north, west) and then by position, with the columns below. The final stage writes the same table from
the routed database into ``build/layout/views/``.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``edge``
     - ``south``, ``east``, ``north`` or ``west``
   * - ``position_um``
     - centre of the pin along its edge in um from the die origin, x on the south and north edges, y on the west and
       east edges
   * - ``pin``
     - port name with its bit index
   * - ``layer``
     - pin layer

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - port
     - what the top provides
   * - ``clk``
     - 118 MHz (8.474 ns) in ``func``, 25 MHz (40 ns) in ``shift`` and ``capture``
   * - ``reg_clk``
     - 50 MHz (20 ns) in ``func``, asynchronous to ``clk``, and 40 ns in ``shift`` and ``capture``, where the scan
       shift run drives it in phase with ``clk``
   * - ``rst_n``
     - active low, asserted and released asynchronously, low for at least 16 ``reg_clk`` cycles (320 ns) with both
       clocks running
   * - ``reg_rst_n``
     - as ``rst_n``, alone or together with it
   * - ``test_mode``
     - 0 in ``func``, 1 in ``shift`` and ``capture``, held static
   * - ``scan_en``
     - 1 in ``shift``, 0 otherwise

The block releases each reset through its own synchronizers, so the top needs no reset synchronizer of its own. The
constraints assume that ``clk`` and ``reg_clk`` are driven as by an ``sg13g2_buf_8`` and every other input as by an
``sg13g2_buf_4``. No input reaches an output without passing a flop.

Port timing
-----------

The budgets below apply in ``func`` against the clock at the block's pin, with a minimum of 0 ns for hold.

.. list-table::
   :header-rows: 1
   :widths: 16 42 10 12 12 8

   * - interface
     - ports
     - clock
     - input delay
     - output delay
     - load
   * - codestream
     - ``s_axis_tdata``, ``s_axis_tkeep``, ``s_axis_tlast``, ``s_axis_tvalid`` in, ``s_axis_tready`` out
     - ``clk``
     - 3.4 ns
     - 3.4 ns
     - 10 fF
   * - samples
     - ``m_axis_tready`` in, ``m_axis_tdata``, ``m_axis_tuser``, ``m_axis_tlast``, ``m_axis_tvalid`` out
     - ``clk``
     - 4.2 ns
     - 4.2 ns
     - 20 fF
   * - register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk``
     - 9.0 ns
     - 9.0 ns
     - 10 fF

The register port is synchronous to ``reg_clk``. ``reg_req`` goes to the state flop of the front end without a
synchronizer, and ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured on the edge at which ``reg_req`` is
first seen high. The requester must therefore drive all four from ``reg_clk`` within the 9 ns budget and hold them
stable while ``reg_req`` is high. ``reg_ack`` and ``reg_rdata`` come from flops.

In ``shift`` and ``capture`` every interface port has a budget of 10 ns. The resets, ``test_mode``, ``scan_en`` and
the scan ports have a budget of a quarter of their clock's period in every mode. The paths from both resets are also
bounded by one ``clk`` period, and those through the scan ports by one period of their chain's clock.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops in the placement run
     - pins
   * - 0 to 7
     - ``clk``
     - 1,363 or 1,364 each
     - ``scan_in`` [7:0] and ``scan_out`` [7:0], south edge, west gap
   * - 8
     - ``reg_clk``
     - 109
     - ``scan_in`` [8] and ``scan_out`` [8], south edge, east gap

Each chain stays in one clock domain, because the approved list has no latch for a lockup. The chains are shifted
with ``test_mode`` and ``scan_en`` at 1, at up to 25 MHz. Stitching writes the order of every chain to
``build/layout/scan_chains.txt`` (chain, clock, position and flop name), which is not among the views. The SRAM macros
are not on the chains, and their BIST inputs are tied inactive inside the block.

IR drop
-------

In a hierarchy the drops of the levels add, so the requirement's static drop of 3% per rail is shared between the
block and the top. The block is signed off to the limit of its sign-off configuration, measured from its TopMetal1
pins with those pins held at the supply. That limit is at present the full 3% per rail, which leaves no share for
the top. The block's share must be set below 3% in its sign-off configuration, and the top keeps the rest of the 3%
for its own grid.

Open items
----------

No full sign-off run has passed, so the block is not signed off. The hand-off views come from the best routed
database, and no timing, power or IR-drop figure of the routed partition is given here. These items are open:

* the full sign-off run of the routed design, with DRC and LVS,
* the block's share of the IR-drop limit (see IR drop),
* the size target of 32,000 cells, which is missed at about 66,000 (see Size and floorplan in the plan),
* written SDC views of the ``shift`` and ``capture`` modes.
