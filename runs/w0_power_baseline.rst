W0: power baseline of release 1.0
=================================

Run W0 measures the power of release 1.0 by cell group and by unit, on the workload and at idle, as the baseline
for the clock gating of release 1.1. It uses the routed layout of commit d64cee1 (release 1.0), which is identical
to the layout rebuilt from main at 2c4cb2c (the same SHA-256 of ``final.def``, ``edb8b1e18701ddfd``). Every figure
is at the typical corner (1.20 V, 25 C) with the typical Liberty of cells and macros, as sign-off's power check
computes it. The SRAM figures rest on the kit's typical-only macro Liberty and are estimates.

Method
------

``make power-idle``, ``make power-workload`` and ``make power-groups`` ran with ``POWER_LAYOUT`` set to the 1.0
layout, ``POWER_SIGNOFF`` set to a sign-off power run on it (``signoff run --only power``) and ``POWER_DIR`` set to
``build/power/w0``. The layout step extracts the typical parasitics of the routed DEF with the kit's rules and keeps
the port drivers and loads of the func constraints. Its SPEF is byte for byte the one that sign-off extracts, with
770.187 pF on 79,737 nets. The flow's own ``final.spef`` is not used, because the router's extraction gives
786.356 pF (2.1% more) and its typical and slow files differ only in the unit of capacitance.

The clocks of the constraints are left out of the power session. OpenSTA gives every pin of a clock network the
activity of its clock definition before any simulated activity, so a gated clock that stands still would still be
counted as running. A virtual clock is kept only because the VCD reader needs one. Each instance is then reported
into ``instances.tsv``, and ``flow/power_groups.py`` sums it by group (by master, then by the names that the layout
gives its cells) and by unit (the units of the plan's size table, found as ``flow/unit_sizes.py`` finds them, with
each macro in the unit of its wrapper). Clock-tree, repair, hold and port buffers keep rows of their own and are not
attributed to units. A register counts as gated when its clock pin is reached from a clock-gate output through
buffers and inverters alone.

To check the method, the sign-off run's own activity was fed through the same session. It gave 93.867 mW against
sign-off's 93.861 mW (+0.0054 mW, +0.006%)::

   power_groups: 93.8666 mW against 93.8613 mW of sign-off, +0.0054 mW (+0.006%): PASS

The difference is in the 2,410 pins on the nets of the SRAM data outputs, which report no activity origin because
the kit's macro Liberty gives those outputs clock-edge arcs. The registers behind them differ by +0.026 mW, the
repair buffers on those nets by -0.015 mW and the macros by -0.006 mW. Sign-off's own table, summed by the same script, gives its figures exactly:
51.749 mW in registers, 20.876 mW in the clock tree with its three gates, 13.078 mW in the macros.

Idle testbench
--------------

``tests/power/idle_tb.sv`` runs the routed netlist with the kit's cell and SRAM models in the simulator, from a
random start state (seed 1), with ``clk`` at 8.474 ns and ``reg_clk`` at 20 ns. Both resets are held for 16
``reg_clk`` cycles and released. Through the register port it reads ``ID``, writes ``TILE_WIDTH`` 480,
``TILE_HEIGHT`` 540, ``TILE_X0`` 0, ``TILE_MODE`` 0 (9/7) and the sixteen ``STEP`` values of the workload's first
tile-component, reads ``TILE_HEIGHT`` back and writes ``COMMIT``. ``STATUS`` then reads one committed set and no
error flag. After 256 further ``clk`` cycles the VCD is opened 1 ns after a rising edge and covers exactly 1,200
``clk`` cycles::

   window 9182.579 ns to 19351.379 ns, 1200 cycles of clk, 10168.800 ns long
   IDLE PASS

No codestream beat is offered. The segment ingest holds the committed set and waits for a header, so its unit gate
stays open, while the gates of the coefficient writer and the output stage are closed. The reader annotated
283,222 of the 285,632 cell pins from the VCD, and the remaining 2,410 are the SRAM output nets named above, which
do not toggle at idle.

Figures
-------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - group
     - cells
     - workload, sign-off
     - workload, this method
     - idle
   * - clock tree
     - 2,149
     - 20.860
     - 20.860
     - 18.910
   * - clock gates
     - 3
     - 0.016
     - 0.016
     - 0.009
   * - registers
     - 11,037
     - 51.749
     - 51.775
     - 48.939
   * - SRAM macros
     - 10
     - 13.078
     - 13.072
     - 0.490
   * - hold buffers
     - 81
     - 0.010
     - 0.010
     - 0.000
   * - repair buffers
     - 13,925
     - 3.132
     - 3.117
     - 0.002
   * - port buffers
     - 218
     - 0.024
     - 0.024
     - 0.000
   * - other cells
     - 51,544
     - 4.994
     - 4.994
     - 0.006
   * - total
     - 249,922 with fill
     - 93.861
     - 93.867
     - 68.356

At idle the block draws 68.36 mW, 73% of its workload power. Of that, 67.86 mW (99.3%) is drawn by the clock tree,
its gates and the registers, whose data stand still, so nearly all of it is clock power. Release 1.1 must therefore reach 22.79 mW or less at
idle (a third of 68.356 mW), measured by ``make power-idle`` on its own layout.

.. list-table:: Power by unit (mW) and registers behind a clock gate
   :header-rows: 1

   * - unit
     - workload
     - idle
     - registers
     - behind a gate
   * - segment ingest
     - 1.329
     - 1.463
     - 286
     - 286
   * - block order
     - 1.838
     - 2.003
     - 392
     - 392
   * - segment buffer
     - 0.996
     - 0.219
     - 13
     - 0
   * - MagSgn reader
     - 1.507
     - 1.539
     - 302
     - 0
   * - MEL reader
     - 0.748
     - 0.823
     - 162
     - 0
   * - VLC reader
     - 0.968
     - 1.067
     - 210
     - 0
   * - cleanup control and queues
     - 0.970
     - 0.978
     - 192
     - 0
   * - MEL decoder
     - 0.114
     - 0.112
     - 22
     - 0
   * - VLC decoder and code tables
     - 0.452
     - 0.301
     - 59
     - 0
   * - quad context
     - 0.599
     - 0.674
     - 132
     - 0
   * - MagSgn decoder
     - 3.168
     - 3.160
     - 620
     - 0
   * - coefficient writer
     - 0.868
     - 0.000
     - 170
     - 170
   * - stripe store
     - 7.567
     - 0.445
     - 38
     - 0
   * - wavelet scheduler
     - 9.658
     - 9.471
     - 1,862
     - 0
   * - dequantizer
     - 3.055
     - 1.504
     - 295
     - 0
   * - horizontal lifting
     - 8.948
     - 7.929
     - 1,554
     - 0
   * - vertical lifting
     - 6.731
     - 5.403
     - 1,060
     - 0
   * - lifting state
     - 9.662
     - 5.902
     - 1,140
     - 0
   * - output stage
     - 3.641
     - 0.001
     - 1,031
     - 1,031
   * - register port
     - 0.140
     - 0.143
     - 66
     - 0
   * - register bridge
     - 0.402
     - 0.410
     - 101
     - 0
   * - register file
     - 3.417
     - 3.440
     - 678
     - 0
   * - SRAM read registers
     - 3.004
     - 2.411
     - 640
     - 0
   * - clock gates
     - 0.016
     - 0.009
     -
     -
   * - reset and two-flop synchronizers
     - 0.037
     - 0.037
     - 12
     - 0
   * - clock tree, hold, repair and port buffers
     - 24.026
     - 18.912
     -
     -
   * - total
     - 93.861
     - 68.356
     - 11,037
     - 1,879 (17%)

The workload column is sign-off's own table. The macros count with their units (the stripe store holds six, the
lifting state two and the segment buffer two). The unit gate of ``u_segment_ingest`` clocks 678 registers, those of
the segment ingest and the block order, ``u_coefficient_writer`` 170 and ``u_output_stage`` 1,031. Per register the
register file draws about 5.1 uW at idle and the wavelet scheduler 5.1 uW, both with their clocks always running.

Not checked
-----------

Glitch power is left out on both sides, since the activity comes from simulations without cell delays. The idle
figure rests on one tile set. A second random start state (``POWER_SEED=2``) gave 68.352 mW, 0.004 mW below seed 1. The workload activity of this method is sign-off's own, not
a simulation of the project's, because the locked testbench writes no VCD and a VCD of the whole 3.8 ms workload
would be far larger than sign-off's counts.
