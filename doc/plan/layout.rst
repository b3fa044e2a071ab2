Layout after placement
----------------------

The placed block goes through four stages, each of which reads the database of the stage before it and writes its
own: the clock tree (``6_cts``), routing (``7_route``), a timing ECO on the routed design (``8_eco``) and the final
layout with its parasitics (``9_final``). The hand-off views are written from that last database. Timing is repaired
in every stage at both sign-off corners at once, with the slow Liberty for setup and the fast Liberty for hold, and
with ``scan_en`` left free so that shift paths are repaired too. Every cell that the stages add comes from the
approved cell list.

Spare cells
~~~~~~~~~~~

From release 1.2 the block carries spare clusters, so that a functional change can be made in metal alone. A
cluster holds 22 cells from the approved list, about 318 um\ :sup:`2`:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - cells
     - master
     - connection
   * - 2 flops
     - ``sg13g2_sdfrbpq_1``
     - clock from the cluster's gate, ``RESET_B`` high, ``D``, ``SCD`` and ``SCE`` low, ``Q`` open
   * - 1 clock gate
     - ``sg13g2_slgcp_1``
     - clock from the ``clk`` tree as a balanced sink, ``GATE`` low, ``SCE`` on ``scan_en``
   * - NAND2, NOR2, AND2, OR2, 2:1 mux, XOR2, AOI21, OAI21
     - ``_nand2_1``, ``_nor2_1``, ``_and2_1``, ``_or2_1``, ``_mux2_1``, ``_xor2_1``, ``_a21oi_1``, ``_o21ai_1``
     - inputs low, output open
   * - 2 inverters, 2 buffers
     - ``sg13g2_inv_1``, ``sg13g2_buf_2``
     - input low, output open
   * - 2 antenna diodes
     - ``sg13g2_antennanp``
     - unconnected, for the long nets of a change
   * - 4 + 1 tie cells
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - at most 8 inputs each, the fanout limit of the kit's Liberty, because no repair may buffer a spare net

The gate's enable is tied low, so the spare flops see no clock in functional mode and draw no clock power beyond
the gate's own clock pin. A change that uses the flops drives the gate's enable and puts the flops on the nearest
chain. Because the gate opens on ``scan_en`` like every other gate, those flops then shift with their chain, and a
new sink never has to join a full leaf of the tree. The spare flops are on no chain in release 1.2, so the scan
check counts them apart.

The clusters are placed by ``flow/spares.tcl`` in the placement stage, after the first global placement and the
scan stitch, and fixed there. The incremental placement, repair and legalization then work around them. The logic
cells, tie cells, diodes and tie nets are ``dont_touch``. The gates and flops are left free for the tree builder,
which connects the gates and builds the branch to their flops. The spare report checks after routing that every
spare input is still on its tie, on the tree or on ``scan_en``.

Every register must have a spare flop and ten spare gates within 200 um (Euclidean, between cell centres). The
cells of a cluster lie within about 15 um of its centre, so each register must lie within 185 um of a cluster centre.
The grid is derived from the floorplan as follows:

- Band. The band between the keep-outs of the two stripe-store rows runs from y = 222.68 to 1,359.70 um, 1,137.02 um
  tall. With *n* rows of points, a cell of the grid is 1,137.02 / *n* tall, and its half diagonal stays within
  185 um only if the cell is at most 2 (185\ :sup:`2` - (1,137.02 / 2\ *n*)\ :sup:`2`)\ :sup:`1/2` wide. Four rows need
  14 columns across the core width of 3,147.36 um, five rows 11, six rows 10. Five rows of 11 is the smallest grid,
  55 points at a pitch of 286.12 x 227.40 um, 182.7 um from a point to the corners of its cell.
- Keep-outs. A cluster needs 20 um of clearance from the macros, their keep-outs, the soft channels and the pin
  strips. The 21 points that fall inside the two macro pairs with their channels are dropped.
- Row gaps. Each of the four gaps between the stripe-store macros is 356.80 um wide and 211.34 um tall between its
  keep-outs, and takes two clusters at half its height, 178.40 um apart.
- Cover. The registers that are then beyond 185 um, along the long sides of the two macro pairs, each get a cluster
  where it reaches most of them, at least 92.5 um from every other cluster: 15 clusters.
- Control units. The register file, segment ingest, block order, wavelet scheduler and output stage each get one
  more cluster, nearest the mean position of their registers and at least 92.5 um from every other cluster.

This gives 62 clusters with 1,364 cells and 19,686 um\ :sup:`2`. The plan's estimate of 55 to 60 clusters assumed an
unbroken grid. The two macro pairs take 21 grid points, and their long sides need 15 clusters of their own. The grid
file ``build/layout/spares_grid.txt`` gives each cluster's point and the rule that placed it, and
``make spare-report`` reads the routed layout.

.. list-table:: Spare clusters within 200 um of the registers of each unit (``make spare-report``, run E1)
   :header-rows: 1

   * - unit
     - registers
     - clusters within 200 um, mean
   * - register file (with register port and bridge)
     - 853
     - 2.52
   * - segment ingest
     - 286
     - 2.93
   * - block order
     - 392
     - 2.75
   * - wavelet scheduler
     - 1,862
     - 2.29
   * - output stage
     - 1,031
     - 2.30
   * - all control units
     - 4,424
     - 2.42
   * - lifting datapath (horizontal and vertical lifting, lifting state)
     - 3,882
     - 1.88

In run E1 every register has a spare flop within 180.9 um and its tenth nearest spare gate within 187.1 um.

Clock tree
~~~~~~~~~~

``clk`` and ``reg_clk`` each get a buffer tree of ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, with a
``sg13g2_buf_8`` at the root. A leaf buffer drives at most eight clock pins, the fanout limit of the kit's Liberty,
and the tree builder balances the branches behind each clock gate against the ungated registers. Before the tree
is built, every port that switches gets a buffer.

The clock pins of the ten SRAM macros are taken off the register tree and get a branch of their own. Its root is
a ``sg13g2_buf_8`` beside the ``clk`` port, and the tree builder lays a small balanced tree from it to the macros.
The branch reaches the macros earlier than the register tree reaches the registers around them, because the
macros' write data and address need 0.85 to 0.99 ns of hold at the slow corner while the write side has more than
7 ns of setup margin. The offset that each corner needs is the largest hold requirement of the macros' inputs
less the shortest clock-to-output of an approved flop, plus a margin of 0.1 ns at the slow corner and 0.05 ns at
the fast one. ``flow/sram_hold.py`` reads both from the Liberty files of the two macros and of the cells, which
gives about 0.78 ns at the slow corner and 0.30 ns at the fast one. Where the branch comes out too late, buffers
are added at the root of the register tree. Where it comes out earlier than needed at both corners, they are
added at the root of the branch. The branch's delay falls less from the slow to the fast corner than the
register tree's, so the fast corner's offset binds and the slow corner's comes out near 1 ns. The branch is then
kept as built through every later repair.

The branch's offset is taken against the registers wired to each macro (those that launch its address, data and
controls and the read registers that capture its outputs), wherever they sit in the tree. A register that synthesis
moved behind a gate therefore stays in the reference. The stage fails when any macro input pin keeps less than the
0.05 ns hold margin at either corner.

.. list-table:: Clock insertion delay after the tree (run R2)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk``, 10,938 registers
     - 2.210 to 2.340 ns, mean 2.277 ns
     - 0.950 to 1.055 ns, mean 1.010 ns
   * - ``reg_clk``, 109 registers
     - 0.440 ns
     - 0.190 to 0.195 ns
   * - registers wired to the macros
     - 2.215 to 2.335 ns
     - 0.955 to 1.055 ns
   * - SRAM branch ahead of the mean of its registers
     - 1.012 ns (target 0.784 ns)
     - 0.379 ns (target 0.295 ns)

After routing, the sign-off measured a mean ``clk`` arrival of 2.282 ns at the slow corner, a skew of 0.274 ns over
all registers and of 0.095 ns over the 249 ``clk`` port registers. The 66 ``reg_clk`` port registers are within
0.007 ns of each other at every corner.

After the tree the constraints are read again, so that the port budgets count from the mean arrival of the built
tree, and setup and then hold are repaired. The stage report ``6_cts_report.txt`` gives for each corner the spread
and mean of the register latencies, the offset of the SRAM branch against its target, the latency of each macro
clock pin and the latencies behind each clock gate.

Routing
~~~~~~~

Signals and clocks use Metal2 to Metal5. Metal1 serves only inside the cells and for pin access, TopMetal1
carries the supply straps and TopMetal2 stays empty for the chip. Tracks run at 0.48 um in x and 0.42 um in y on
Metal1 to Metal5, on the cells' grid. Global routing keeps back 65% of Metal2, 50% of Metal3 and 15% of Metal4
and Metal5 for pin access, which shortens detailed routing, and the stage stops on any overflow. The soft channels
beside the macro pairs leave room for the buses that pass the pairs' ends.

Before global routing, an ``sg13g2_antennanp`` diode is placed beside each input port, because the abstract that
the chip reads has no antenna values for the block's inputs. After the global route and its timing repair,
detailed routing starts only if the global route has no overflow and the worst setup and hold slack are above
-0.1 ns (``ROUTE_FORCE=1`` routes a layout with missed timing all the same). Antenna violations are then repaired
with diodes, the rows are filled with ``sg13g2_fill`` cells (no decap cells, which break rule M1.b) and the design
is routed in detail.

The ECO stage extracts the routed design, repairs the remaining setup and hold misses with sizing and buffers,
lets only new and resized cells move, removes the wires of every net whose pins changed and routes those nets
again. It runs at most two rounds and stops as soon as setup keeps 0.02 ns and hold 0.03 ns in hand.

Extraction uses the kit's rules. The slow corner counts 12% more capacitance and the fast corner 12% less, as the
sign-off corners do.

Hand-off views
~~~~~~~~~~~~~~

The final stage writes ``final.def``, ``final.v`` (without fill cells) and the extracted parasitics into
``build/layout``, and the GDS merge puts the kit's cell and SRAM layouts in place of their abstracts in
``final.gds``, with pins on the pin datatype and labels on the text datatype of each metal. ``make views`` then
writes the views that the gateway top reads into ``build/views``, each from the routed database in a session of its
own. Each Liberty view is written with only its own corner loaded, from the block's constraints without the
``set_driving_cell`` lines, since a driving cell would count into every arc of the view. The views are written from
the built tree, so the early gate clock of placement is no longer in the constraints, and the arcs of a port register
behind a gate include that gate. The gating checks stay inside the block and have no arc in the views. Each mode's
constraints are written in a session that reads them with that mode set. The files are listed in the integration
notes, section Hand-off views.
