E1: spare clusters and held pins
================================

Run E1 is the first layout of release 1.2: pins placed from the pin contract and 62 spare clusters placed after the
first global placement. Its layout was built twice. The first build (commit 676aaab) named each tie net after its
tie cell, and its whole sign-off run failed on that alone. The second build (commit cc66a92 and later, where only
the scripts around the layout changed) gave the figures below.

First build
-----------

Every check that reads the routed netlist through the sign-off's netlist reader stopped at the first spare cluster,
because Verilog then holds a wire and a cell of one name::

    ERROR equiv        0 of 1 items passed, 25 s
        error run: yosys exited with 1: .../layout/final.v:242348: ERROR: Cannot add cell `\spare_00_tiehi0'
        because a signal with the same name was already created at .../layout/final.v:57699.7-57699.22!

The checks equiv, rtl, structure, crossings, gatesim, power and ir ended in that error, and parasitics found no
parasitics on the 310 tie nets of the spares. Every other group passed, among them placement, routing, DRC, LVS,
antenna, electrical, slack, clocks and the mutants. The tie nets are now ``spare_NN_low0`` to ``low3`` and
``spare_NN_high0``.

Second build
------------

The second build differs from the first only in the names of the 310 tie nets, with the same placement, routing and
timing (the stage reports agree to the last digit). The checks that the first build could not run were run on it
(``signoff run`` with the second build's files, ``--only``): structure, equiv, crossings, parasitics and rtl, then
gatesim, power and ir. All passed, without any new ``[[allow]]`` entry. The other groups are those of the first
build's whole run.

============================================  ==========================  ==========================
figure                                        release 1.1 (R2)            E1
============================================  ==========================  ==========================
setup, ``func``, slow corner                  +0.637 ns                   +0.774 ns
hold, fast corner, every mode                 +0.075 ns                   +0.066 ns
power on the workload (sign-off's check)      64.99 mW                    64.54 mW
idle power (``make power-idle``)              9.47 mW                     9.85 mW, 0.11 mW of it in spare cells
clock skew / latency, ``clk``, slow corner    0.274 / 2.282 ns            0.298 / 2.362 ns
port-register spread, ``clk``, slow corner    0.095 ns                    0.156 ns (limit 0.5 ns)
placed cells                                  67,884                      69,564
cell area                                     1.27 mm\ :sup:`2`           1.29 mm\ :sup:`2`
pins against the contract                     (no contract)               equal, byte for byte
============================================  ==========================  ==========================

The spare report of the routed layout (``make spare-report``)::

    clusters: 62
    kinds: grid 34, gap 8, cover 15, control 5
    nearest spare flop: largest 180.9 um, ...; p50 86.7, p90 134.9, p99 165.3 um
    tenth nearest spare gate: largest 187.1 um, ...; p50 94.5, p90 144.5, p99 174.3 um
    control units               4424             2.42 mean
    lifting datapath            3882             1.88 mean
    gate clocks on the tree of clk: 62, 10 to 13 buffer stages
    gate test enables on scan_en: 62, 5 to 18 buffer stages
    SPARES PASS: 62 clusters, 1364 cells, 19686 um2, nearest spare flop at most 180.9 um and tenth nearest spare
    gate at most 187.1 um from every register

The scan check traced 1,844 gate test enables to ``scan_en`` (1,782 gates and 62 spare gates) and counted the 124
spare flops apart from the chains. The equivalence check of the placed netlist passed with the spares, and the
floorplan check gives 55.4% placed utilization.

The spare gates' clock pins and the clock branches that reach them add about 0.4 mW at idle. On the workload the
total came out 0.45 mW below R2's. The spares changed the placement, and the tree and the repair came out
differently with it; that difference was not broken down further.
The wider spread of the ``clk`` port registers comes from one register, ``u_output_stage.line_done``, 0.156 ns
ahead of the mean at the slow corner, and stays far within the limit.
