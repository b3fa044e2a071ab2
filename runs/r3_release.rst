R3: release 1.2
===============

Run R3 is the release run of commit 2fe635c, on a clean checkout with an empty build folder: ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` (45 minutes, the project's own checks included), then ``signoff run
signoff/htj2k_decoder.toml --release -j 8 --out build/signoff/release`` on the same checkout (39 minutes), then
``make route-picture`` and ``make power-idle``. Both runs shared the machine with other work. The routed DEF is byte
for byte that of run E1's second build, and its GDS has the same geometry (KLayout's layout comparison), so the
kit's extra DRC rules, run on E1's layout, stand for it. Commits after 2fe635c add this record, the recorded figures,
the pictures, two script fixes found in the release run and documents only.

Sign-off
--------

::

    PASS  crossings    8 of 8 items passed, 236 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  slack        57 of 57 items passed, 359 s
    PASS  clocks       24 of 24 items passed, 1353 s
    PASS  power        4 of 4 items passed, 1438 s
    PASS  drc          3 of 3 items passed, 1782 s
    PASS  lvs          11 of 11 items passed, 1863 s
    PASS  ir           2 of 2 items passed, 1942 s
    PASS  mutants      2 of 2 items passed, 1954 s
    PASS  faults       6 of 6 items passed, 142 s
    SIGNOFF PASS htj2k_decoder: 31 passed; not applicable: frozen, levels, record

The run under the release bars ended::

    PASS  faults       6 of 6 items passed, 119 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS htj2k_decoder: 32 passed; not applicable: frozen, levels

No ``[[allow]]``, ``[[retimed]]`` or other entry was added for the spares: structure, equiv, rtl, crossings,
electrical and the cell list passed with them as they stand. ``signoff/pending`` is empty.

=====================================  ==========================  ==========================
figure                                 R2 (1.1)                    R3 (1.2)
=====================================  ==========================  ==========================
setup, ``func``, slow                  +0.637 ns                   +0.774 ns
setup, ``shift`` and ``capture``       +21.39 ns                   +21.86 ns
hold, fast, every mode                 +0.075 ns                   +0.066 ns
clock latency / skew (``clk``)         2.282 / 0.274 ns            2.362 / 0.298 ns
port skew                              0.095 ns                    0.156 ns (limit 0.5 ns)
power, workload                        64.99 mW                    64.54 mW
power, idle (``make power-idle``)      9.47 mW (W1)                9.85 mW
IR drop                                0.087%                      0.085%
cells after synthesis / placed         51,496 / 67,884             51,496 / 69,564
cell area                              1.269 mm\ :sup:`2`          1.290 mm\ :sup:`2`
coverage, lines and branches           99.1% and 98.4%             99.1% and 98.4%
mutants, all and control               28 of 30, 18 of 20          28 of 30, 18 of 20
throughput / latency                   1.1665 / 24 cycles          1.1665 / 24 cycles
pins against the contract              (no contract)               equal, byte for byte
=====================================  ==========================  ==========================

``make checks`` passed: the cell list (0 off-list instances in 69,575 netlist instances and 235,861 layout
instances), the scan shift of all nine chains (2,752 cycles at 40 ns), the trace of 1,844 gates' test enables to
``scan_en`` (1,782 gates and 62 spare gates), with 11,047 scan flops on the chains and the 124 spare flops on none,
the capture run (8 patterns, 85,600 bits equal to the reference), the four-state reset run with two random starts,
the latency test (24 cycles over 11,232 beats) and the spare report. ``make pin-order`` found the routed pin order
equal to the contract.

Spare report
------------

::

    clusters: 62
    kinds: grid 34, gap 8, cover 15, control 5
    nearest spare flop: largest 180.9 um, from u_output_stage.queue\[2\]\[5\]$_DFFE_PP_ to spare_28_flop0
    tenth nearest spare gate: largest 187.1 um, from u_output_stage.queue\[2\]\[8\]$_DFFE_PP_ to spare_28_inv0
    control units               4424             2.42 mean
    lifting datapath            3882             1.88 mean
    inputs on tielo cells: 1860, on tiehi cells: 124
    gate clocks on the tree of clk: 62, 10 to 13 buffer stages
    gate test enables on scan_en: 62, 5 to 18 buffer stages
    flop clocks behind their own gate: 124
    open outputs: 868, unconnected diodes: 124
    SPARES PASS: 62 clusters, 1364 cells, 19686 um2, nearest spare flop at most 180.9 um and tenth nearest spare
    gate at most 187.1 um from every register

Power
-----

Workload power is sign-off's check, split by ``make power-groups`` on the power run of the same layout (E1's second
build); idle power is ``make power-idle`` of this checkout.

=============  ==============  ==============  ==========  ==========
group (mW)     workload, 1.1   workload, 1.2   idle, 1.1   idle, 1.2
=============  ==============  ==============  ==========  ==========
clock tree     15.98           15.28           4.82        5.10
clock gates    3.85            3.94            0.52        0.62
registers      24.37           24.34           3.63        3.63
SRAM macros    13.08           13.08           0.49        0.49
other          7.71            7.91            0.01        0.01
total          64.99           64.54           9.47        9.85
=============  ==============  ==============  ==========  ==========

The spare cells draw 0.11 mW in both runs, all of it at the 62 gates' clock pins. At idle the tree grew by 0.28 mW
to reach the spare gates.

Found in the release run
------------------------

``make views-compare`` stopped on the clock arrival of the spare flops, whose gates have their enables tied low and
pass no edge (a domain error in the mean). Commit c803c92 leaves the spare flops out of the arrivals. Run on the
development build, whose DEF and views are byte for byte those of R3, it gave the views within 0.006 ns of the
routed block at every corner. Each ``make`` call also ran the ECO stage again, because the stage copies an unchanged
database with the source's date. Commit dd8bad6 dates the copy; the layout does not change.

Extra DRC rules
---------------

``make extra-drc`` on E1's layout: ``PASS drc 3 of 3 items passed, 4757 s`` (79 minutes, density not checked). The
GDS of R3 has the same geometry, so no marker stands for R3 too.
