B1 and B2: first routed layouts
===============================

The first routed layout (B1) placed the design with the kit's own technology and cell LEFs. It routed with no router
violations and no antenna faults, and met setup (+0.471 ns at the slow corner) and hold (+0.066 ns at the fast
corner) on extracted parasitics. The sign-off tool could not read its DEF, though. The sign-off tool reads the flow
platform's LEFs, and the kit's technology LEF names a via rule (``viaTop1Array``) that the platform's lacks, so the
DEF was refused (ODB-0421). The flow now reads the platform's technology, cell and 1P macro views, and the kit's
view only for the 2P macro, which the platform does not carry.

B2 is the same RTL placed on those views. Global routing overflowed at the mouth of the lower lifting-state macro's
pin edge with the stock layer adjustments. The route stage now tries gentler adjustment sets in turn and keeps the
first with no overflow (22, 2, then 0 overflowing edges).

===============================  =========  =========
figure                           B1         B2
===============================  =========  =========
global-route overflow            32, 1      22, 2, 0
router violations                0          0
setup, slow corner (ns)          +0.471     +0.341
hold, fast corner (ns)           +0.066     +0.059
cells without fill               80,093     79,323
sign-off reads the DEF           no         yes
===============================  =========  =========

The sign-off tool's timing and layout groups then passed on B2 (15 of 15 checks): setup slack 0.389 ns, hold slack
0.069 ns, 93.95 mW on the workload, static IR drop 0.073% fed over the 31 TopMetal1 pin shapes of each rail,
skew 0.157 ns. The clock tree holds the ten SRAM clock pins on their own branch, 0.857 ns (slow) and 0.347 ns (fast)
ahead of the registers, against 0.784 and 0.295 ns needed by the macros' write hold in their Liberty. A later run of
the same flow on newer RTL also passed DRC (main rules) and LVS. The decks' extra rules were not run, and metal
density was not checked.
