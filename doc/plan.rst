HTJ2K block decoder: plan and specification
============================================

The block decodes HT cleanup-only code-blocks of one tile-component at a time and reconstructs 10-bit samples through
a five-level inverse wavelet. One instance serves one received 1080p30 or 1080i60 4:2:2 10-bit stream, which needs
1920 x 1080 x 2 x 30 / 118 MHz = 1.0544 output samples per cycle. The gateway has two instances. The block is one
flat hardened level, ``htj2k_decoder``, on IHP SG13G2 with the approved cell list, handed to the gateway top as a
routed partition. Its ports, registers and stream formats are specified in the interface specification.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - ``clk``
     - 8.474 ns (118 MHz)
     - all decode and wavelet logic, every SRAM
   * - ``reg_clk``
     - 20 ns (50 MHz), asynchronous to ``clk``
     - register port front end

Both resets are active low, asserted asynchronously and released through a two-stage synchronizer in their own
domain. ``rst_n`` also has a synchronizer in the ``reg_clk`` domain, so the register side knows when the main side
is in reset. The minimum reset length of 16 ``reg_clk`` cycles (320 ns, 37 ``clk`` cycles) covers the two
synchronizers of each domain (2 cycles each), the handshake across the clocks (two synchronizers each way, 2 x (2 +
1) cycles of the slower clock) and the SRAM wrappers' idle cycle, with margin.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
   * - ``func``
     - ``clk`` 8.474 ns, ``reg_clk`` 20 ns
     - ``test_mode`` = 0, ``scan_en`` = 0
   * - ``shift``
     - ``clk`` and ``reg_clk`` 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 1
   * - ``capture``
     - ``clk`` and ``reg_clk`` 40 ns
     - ``test_mode`` = 1, ``scan_en`` = 0

Timing is signed off at ``slow_1p08V_125C`` (setup and hold) and ``fast_1p32V_m40C`` (hold), with 5% OCV on cells
and nets and uncertainty of 250 ps for setup and 50 ps for hold in every mode.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - unit
     - modules
     - function
   * - register port
     - ``reg_port``, ``reg_bridge``, ``reg_file``
     - ``reg_clk`` front end, handshake crossing with two-stage synchronizers, parameter sets, status and counters
   * - segment ingest
     - ``segment_ingest``, ``block_order``
     - header parse and checks against the need order, segment write, buffer ownership, errors
   * - segment buffer
     - ``segment_buffer``
     - two 2P macros, one writer and three readers
   * - stream readers
     - ``magsgn_reader``, ``mel_reader``, ``vlc_reader``
     - word prefetch, byte unstuffing, 64-bit shifters; VLC reads backward from Lcup
   * - cleanup decoder
     - ``cleanup_decoder``, ``mel_decoder``, ``vlc_decoder``, ``vlc_table``, ``quad_context``, ``magsgn_decoder``
     - a quad pair every three cycles, code tables as logic, previous quad row in flops
   * - coefficient writer
     - ``coefficient_writer``
     - four coefficients per word, slot bookkeeping
   * - stripe store
     - ``stripe_store``
     - six 1P macros, wavelet reads before writer writes, six-way read mux
   * - inverse wavelet
     - ``inverse_wavelet``, ``wavelet_scheduler``, ``dequantizer``, ``horizontal_lifting``, ``vertical_lifting``,
       ``lifting_state``
     - five levels time-shared, 5/3 and 9/7
   * - output
     - ``output_stage``
     - DC shift, clip to 10 bits, beat packing, ``m_axis_tuser``
   * - wrappers
     - ``sram_2p_512x32``, ``sram_1p_512x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``
     - the only modules that name kit cells or macros

``LANES`` is the sizing parameter of the top. A lane lifts one sample per cycle. With two lanes the horizontal
stage lifts one low and one high sample per cycle and the vertical stage performs one column step per cycle. Only 2
and 4 are valid.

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
     - HL1, LH1, HH1: 2 slots x 4 rows x 64 words
   * - ``u_stripe_store.u_ram3`` to ``u_ram5``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - HL, LH, HH of levels 2 to 5 (480 words), and LL5 in ``u_ram3`` (32 words)
   * - ``u_inverse_wavelet.u_lifting_state.u_ram0``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - vertical state of level 1, one word for each of up to 512 columns
   * - ``u_inverse_wavelet.u_lifting_state.u_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - vertical state of levels 2 to 5 (480 words) and the waiting LL3 and LL4 rows (24 words)

A stripe-store word holds four horizontally adjacent coefficients of one row, 16 bits each in sign and magnitude,
so a quad pair is exactly two words. Every SRAM output is captured by a flop in its wrapper, because the macros'
clock-to-output at the slow corner is 6.5 ns (1P) and 6.6 ns (2P). All muxing comes after that flop, so every read
has a latency of two cycles. The ten macro clock pins are on their own branch of the clock tree, earlier than the
registers around them, because the write data and address need 0.85 to 0.99 ns of hold at the slow corner while the
write side has more than 7 ns of setup margin.

.. include:: plan/cleanup.rst

.. include:: plan/wavelet.rst

.. include:: plan/infrastructure.rst

Floorplan
---------

The die is a rectangle twice as wide as tall. Its core is sized by the floorplan script from the synthesized cell
area so that standard cells and macros fill 52% of it. The eight 1P macros are 784.48 x 191.34 um and the two 2P
macros 685.49 x 219.77 um, 1.502 mm\ :sup:`2` together. With the planned 0.6 mm\ :sup:`2` of cells the core is
(1.502 + 0.6) / 0.52 = 4.04 mm\ :sup:`2`, about 2,845 x 1,422 um.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - place
     - contents
   * - north edge
     - stripe-store macros 0 to 2, pins facing south, with channels between them
   * - south edge
     - stripe-store macros 3 to 5, mirrored, pins facing north; register, clock and test pins in the gaps, the clock
       in the gap nearest the middle
   * - band, west half
     - the two segment macros back to back, pins facing north and south, set in from the west edge so that the
       codestream pins and the ingest logic sit between them and the edge
   * - band, east half
     - the two lifting-state macros back to back, pins facing north and south
   * - logic
     - ingest and readers around the segment macros, decoder west of centre, writer at the centre, wavelet around the
       state macros, output stage at the east edge with the sample pins

The band between the macro rows is the core height less two rows of 191 um, about 1,040 um. Each back-to-back pair
(383 um of 1P or 440 um of 2P) leaves channels of about 300 um above and below it, through which every sample crosses
from west to east, so the band keeps Metal2 to Metal4 free of straps. Signals use Metal1 to Metal5. The grid uses
Metal1 rails, horizontal Metal5 straps (also across every macro, to reach its vertical Metal4 supply pins) and
vertical TopMetal1 straps, which carry the block's supply pins. TopMetal2 stays empty for the chip. No macro is
turned, because its Metal4 supply pins would then run parallel to the Metal5 straps.

Test and clock gating
---------------------

Scan uses the kit's scan flops in nine chains: eight in the ``clk`` domain and one in the ``reg_clk`` domain,
because the approved list has no latch for a lockup. No chain ends on a synchronizer's first stage. The flops are
swapped after the floorplan and stitched by location after a first global placement. Clock gates are the kit's gate
with test enable, behind ``clock_gate``, one for each unit that idles, enabled in test by ``test_mode``. SRAM BIST
inputs are tied inactive and ``A_DLY`` and ``B_DLY`` are tied high.

Cell list
---------

A build-time script reads the installed kit and writes a filtered Liberty for each corner and a don't-use list. They
remove the four-input NAND and NOR, the 4:1 mux, tri-state buffers and inverters, latches, every x16 drive and all
delay cells but the shortest. Clock gates, scan flops and ties stay. Synthesis, placement, clock tree, repair and the
ECO all use them, and a separate check lists every cell of a netlist and fails on any cell off the list.

.. include:: plan/verification.rst
