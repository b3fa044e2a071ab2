R2: release 1.1 and its power
=============================

Run R2 is the release run of commit 612bd9b, on a clean checkout with an empty build folder:
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (31 minutes, the project's own checks included), then
``signoff run signoff/htj2k_decoder.toml --release -j 8 --out build/signoff/release`` on the same checkout, then
``make views-compare`` and ``make route-picture``. The development build of the same commit gave a byte-identical
routed DEF and netlist, and the power figures of run W1 below were taken on it. Commits after 612bd9b add this
record, the recorded figures, the pin order, the picture and documents only.

Sign-off
--------

::

    PASS  crossings    8 of 8 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        57 of 57 items passed, 228 s
    PASS  clocks       24 of 24 items passed, 427 s
    PASS  power        4 of 4 items passed, 893 s
    PASS  lvs          11 of 11 items passed, 985 s
    PASS  ir           2 of 2 items passed, 1024 s
    PASS  drc          3 of 3 items passed, 1141 s
    PASS  mutants      2 of 2 items passed, 1266 s
    PASS  faults       6 of 6 items passed, 73 s
    SIGNOFF PASS htj2k_decoder: 31 passed; not applicable: frozen, levels, record

The run under the release bars on the same checkout (29 minutes) ended::

    PASS  faults       6 of 6 items passed, 99 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

=====================================  ==========================  ==========================
figure                                 R1 (1.0)                    R2 (1.1)
=====================================  ==========================  ==========================
setup, ``func``, slow                  +0.569 ns                   +0.637 ns
setup, ``shift`` and ``capture``       +21.12 ns                   +21.39 ns
hold, fast, every mode                 +0.051 ns                   +0.075 ns
clock latency / skew (``clk``)         2.258 / 0.178 ns            2.282 / 0.274 ns
port skew                              0.038 ns                    0.095 ns
power, workload                        93.86 mW                    64.99 mW
IR drop                                0.077%                      0.087%
cells after synthesis / placed         66,292 / 79,098             51,496 / 67,884
cell area                              1.301 mm\ :sup:`2`          1.269 mm\ :sup:`2`
coverage, lines and branches           99.1% and 98.4%             99.1% and 98.4%
mutants, all and control               29 of 30, 18 of 20          28 of 30, 18 of 20
throughput / latency                   1.1665 / 24 cycles          1.1665 / 24 cycles
=====================================  ==========================  ==========================

The surviving mutant that is new in 1.1 is explained in the release history (Release 1.1). ``make checks`` passed: the cell list (0
off-list instances in 67,896 netlist instances), the scan shift of all nine chains (2,752 cycles at 40 ns), the trace
of all 1,782 gates' test enables to ``scan_en``, the capture run (8 patterns, 85,600 bits compared, 2,776 unknown in
the reference, mostly SRAM reads), the four-state reset run with two random starts, and the latency test (24 cycles,
11,232 beats). ``make views-compare`` gave the views within 0.007 ns of the routed block at every corner.
Inside ``make signoff``, ``make checks`` ran the layout stages from the clock tree on a second time, because the
first make call of the clean checkout had hashed an empty list of Liberty files (fixed after this run in commit
2638f2d). The second layout was byte-identical to the first, and the release bars read it.

Clock gating
------------

Synthesis inferred 1,776 gates on register enables and kept the six unit gates of the RTL. The worst setup slack of
the enables at the gates, with the 0.6 ns early gate clock before the tree, was 2.924 ns after synthesis, 1.328 ns
after placement and 0.790 ns after the clock tree, with none negative. At the clock-tree stage every macro input pin
met the hold margin of 0.05 ns at both corners. The registers wired to each macro were clocked at 2.220 to
2.335 ns (slow) and 0.955 to 1.055 ns (fast), and the SRAM clock pins 1.012 ns (slow) and 0.379 ns (fast) ahead of
their mean, against targets of 0.784 and 0.295 ns. Stitching left 1,912 hops between flops of different gates over
the eight ``clk`` chains, with each gate's flops together.

Registers behind a gate, from the sign-off power check's netlist:

=========================================  =========  =============
unit                                       registers  behind a gate
=========================================  =========  =============
cleanup decoder with readers               1,703      1,699
inverse wavelet without SRAM read regs     5,911      5,911
register file                              678        605
segment ingest, block order                678        678
coefficient writer, output stage           1,201      1,201
stripe store without SRAM read regs        39         38
SRAM read registers                        640        0
register port and bridge                   167        0
synchronizers, segment buffer, glue        30         0
all                                        11,047     10,132
=========================================  =========  =============

The SRAM read registers load every cycle and have no enable. The register port and the bridge hold the clock
crossing and are left to their enables in synthesis. Synchronizers and reset synchronizers are never gated.

Buffers
-------

``make buffer-report`` on a sequential rebuild of R2's layout (byte-identical DEF) counts 13,023 repair cells
(1.0: 13,925) and 294 hold cells (1.0: 81). The plan's buffer table gives every cause. The fanout limit of 8 accounts
for most repair cells: 5,075 on register and logic nets, 2,665 on ``scan_en``, 1,522 behind tie cells and 649 on the
resets, then 929 for long wires, 914 for setup, 609 at macro outputs, 420 at macro inputs and 239 on gate enables.
No crosstalk cure ran. Of the hold cells, 139 pad shift hops between flops of different gates, 9 hops under one gate,
6 the scan ports, 65 register paths, 55 input ports and 20 macro pins. The figure of 11,841 repair buffers for 1.0
in the release plan counts fewer names than the report, which finds 13,925 repair-named cells in R1's layout.

Power (W1)
----------

Workload power is sign-off's check; idle power is ``make power-idle`` on the same layout, 1,200 ``clk`` cycles
(10.17 us) after the registers are set up and one tile set committed, with no codestream.

=============  ==============  ==============  ==========  ==========
group (mW)     workload, 1.0   workload, 1.1   idle, 1.0   idle, 1.1
=============  ==============  ==============  ==========  ==========
clock tree     20.86           15.98           18.91       4.82
clock gates    0.02            3.85            0.01        0.52
registers      51.75           24.37           48.94       3.63
SRAM macros    13.08           13.08           0.49        0.49
other          8.16            7.71            0.01        0.01
total          93.86           64.99           68.36       9.47
=============  ==============  ==============  ==========  ==========

The 1.0 columns are run W0 on R1's layout. At idle what runs is the tree up to the gates, the 640 SRAM read
registers with their branch, the register port and bridge, and the gates' own clock pins.

The kit's extra DRC rules found no marker on this layout (``runs/extra_drc.rst``, 53 minutes beside the release
run).
