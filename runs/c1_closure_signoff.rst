C1: closure sign-off
====================

Run C1 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit 5d2aad2, at eight threads. It is
the first whole run with the frozen outline, the soft channels beside the macro pairs and the route stage's single
adjustment set (runs G1 and G2), and the first with the latency test that pairs every beat with its own unit.
Synthesis to GDS, the sign-off and the project's own checks took 38 minutes 28 seconds. The verdict::

   SIGNOFF PASS htj2k_decoder: 30 passed; not applicable: frozen, rebuilt, levels, record

``record`` wrote the figures of this run to ``runs/signoff.csv`` and compared nothing. ``frozen`` and ``levels``
have nothing to judge, because the configuration freezes nothing and no macro is a hardened block of the project,
and ``rebuilt`` listed no view at this commit. The three faults of the latency test were each caught.

Timing
------

Worst setup and hold slack of each mode and corner, with 5% OCV and the specification's uncertainty, from the
``slack`` check::

   setup/func/slow_1p08V_125C       0.56948 ns  u_lifting_state.u_ram1.rdata[30] to u_dequantizer.one_low_product[29]
   hold/func/slow_1p08V_125C        0.22914 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/func/typ_1p20V_25C         2.7486 ns   m_axis_tready to u_output_stage.head_valid
   hold/func/typ_1p20V_25C          0.11604 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/func/fast_1p32V_m40C       3.1368 ns   reg_rst_n to _069398_/A1
   hold/func/fast_1p32V_m40C        0.051103 ns scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/shift/slow_1p08V_125C      25.996 ns   scan_in[7] to u_stripe_store.u_ram5.rdata[40]/SCD
   hold/shift/slow_1p08V_125C       0.22914 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/shift/typ_1p20V_25C        27.59 ns    scan_in[7] to u_stripe_store.u_ram5.rdata[40]/SCD
   hold/shift/typ_1p20V_25C         0.11604 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/shift/fast_1p32V_m40C      28.506 ns   s_axis_tvalid to u_segment_ingest.state[0]
   hold/shift/fast_1p32V_m40C       0.051103 ns scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/capture/slow_1p08V_125C    25.996 ns   scan_in[7] to u_stripe_store.u_ram5.rdata[40]/SCD
   hold/capture/slow_1p08V_125C     0.22914 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/capture/typ_1p20V_25C      27.59 ns    scan_in[7] to u_stripe_store.u_ram5.rdata[40]/SCD
   hold/capture/typ_1p20V_25C       0.11604 ns  scan_in[2] to u_block_order.rows_low[30]/SCD
   setup/capture/fast_1p32V_m40C    28.506 ns   s_axis_tvalid to u_segment_ingest.state[0]
   hold/capture/fast_1p32V_m40C     0.051103 ns scan_in[2] to u_block_order.rows_low[30]/SCD

In the shift and capture modes the worst setup path starts at a scan input, whose budget is 10 ns of the 40 ns
period. The recorded setup figure of the test modes (21.12 ns at the slow corner) is the recovery check of
``rst_n``, which the check reports as an item of its own. Recovery, removal, pulse width and the output checks all
passed as well, and hold at the fast corner (0.051 ns) binds in every mode.

Layout and decks
----------------

::

   PASS  drc          3 of 3 items passed, 1421 s
     gds/wires   0 shapes of the database are missing from the GDS
     gds/cells   0 cells differ between the GDS and the database
     deck        ran 590 KLayout rules
   PASS  lvs          11 of 11 items passed, 1449 s
     opens 0, shorts 0, ports 0 faults, devices 0, top/htj2k_decoder compared 249922 instances, 79739 nets and 275 ports
   PASS  routing      6 of 6 items passed (0 violations, 0 of 79737 signal nets open, 0 nets above Metal5)
   PASS  ir           drop/VDD 0.0765 % (at most 3), drop/VSS 0.045917 %

The drc deck ran the kit's main rules. The extra rules stay off in the main configuration for their run time and
were run on this layout in a run of their own (``extra_drc.rst``). Density was not checked, because the block is
delivered without fill.

Project checks
--------------

``make checks`` passed on the routed netlist: the cell list (``check_cells: PASS, 79109 instances of 53 masters``
in the netlist and 249,922 with fill in the DEF, 0 off-list), the scan shift through all nine chains (``SCAN PASS:
2748 shift cycles at 40.0 ns``), the four-state reset run from X and from two random starts, and the latency test
(24 cycles at worst on 11,232 beats, ``LATENCY PASS``).

=======================================  ==============  ==============
figure                                   F2 (4383d3b)    C1 (5d2aad2)
=======================================  ==============  ==============
verdict                                  FAIL (stale)    PASS
cells (synthesis)                        66,292          66,292
placed cells without fill                79,852          79,098
cell area (mm2)                          1.301           1.301
setup, func, slow corner (ns)            +0.887          +0.569
hold, fast corner (ns)                   +0.062          +0.051
clock skew, latency (ns)                 0.181, 2.099    0.178, 2.258
port skew (ns)                           0.055           0.038
power (mW), IR drop                      94.02, 0.066%   93.86, 0.077%
wire length (mm)                         5,225           5,154
global-route overflow, first set         73              0
=======================================  ==============  ==============

Setup lost 0.32 ns against F2. The worst path now starts at a read-data register of the lower lifting-state macro,
which sits at the macro's south pin edge, and ends in the dequantizer north of the pair, so it is the path that the
channels let climb past the pair's west end. It keeps 0.57 ns, and the route stage's detailed route gave +0.507 ns
on the same database.
