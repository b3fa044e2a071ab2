Extra DRC rules
===============

The main sign-off configuration sets ``[decks] extra_rules = false``, because the kit's extra rules run for over an
hour on a die of this size. ``make extra-drc`` copies a routed layout (``final.def`` and ``final.gds``), writes a
variant of the grade's configuration (``GRADE``, 130 by default) whose include of the common settings points at a
copy of them with ``extra_rules = true`` and the copied files, and runs the sign-off's
``drc`` check alone with its own output folder. The copy keeps the run apart from later layouts in
``build/layout``. With ``OUTLINE=compact`` it takes the compact derivative's layout and configuration. ``THREADS``
is the sign-off's ``-j``: with one thread the deck ran all six extra parts in one process, which the check's
time-out stopped in run R6; with four or eight threads the parts ran as separate processes.

Runs
----

.. list-table::
   :header-rows: 1

   * - layout
     - command
     - run time
     - markers
     - verdict line
   * - run F2 (4383d3b)
     - ``make extra-drc THREADS=4``
     - 77 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 4591 s``
   * - run C1 (5d2aad2), the released layout
     - ``make extra-drc EXTRA_DRC_LAYOUT=...`` (C1's ``final.def`` and ``final.gds``)
     - 81 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 4879 s``
   * - run R2 (612bd9b), the layout of release 1.1
     - ``make extra-drc EXTRA_DRC_LAYOUT=...`` (R2's ``final.def`` and ``final.gds``)
     - 53 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 3181 s``
   * - run E1 (second build, cc66a92 and later), the layout of release 1.2
     - ``make extra-drc THREADS=4`` on the development build, whose ``final.def`` is that of R3 (2fe635c) and
       whose GDS has R3's geometry
     - 79 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 4757 s``
   * - run M1 (second build), the ECO layout of release 1.2.1
     - ``make extra-drc EXTRA_DRC_LAYOUT=build/eco/layout CONFIG=signoff/htj2k_decoder-eco.toml THREADS=4`` on the
       development build of the ECO
     - 91 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 5459 s``
   * - run R5 (164af89), the layout of release 1.3
     - ``make extra-drc THREADS=4`` on the clean checkout of the release run, beside its ``make signoff``
     - 96 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 5765 s`` (862 rules)
   * - run R6 (63b2cca), the compact derivative of release 1.4
     - ``make OUTLINE=compact extra-drc THREADS=1`` on the clean checkout of the release run, beside its ``make
       signoff``
     - 221 min, stopped
     - none
     - ``ERROR drc  2 of 3 items passed, 13242 s``: the main rules passed, and the extra rules, all in one process,
       had not finished at the check's time-out of 180 minutes
   * - run X1, R6's layout of the compact derivative
     - ``make OUTLINE=compact extra-drc THREADS=8 EXTRA_DRC_LAYOUT=...`` (R6's ``final.def`` and ``final.gds``,
       SHA-256 ``5e2d7abe...acb45d522`` and ``19af5308...8eaf6e7c2``), alone on the machine at commit f6eeb60,
       whose sign-off configurations and make targets equal those of 63b2cca
     - 76 min
     - 0
     - ``PASS  drc  3 of 3 items passed, 4547 s`` (862 rules)

On each layout the deck ran its main tables and six parts of the extra rules on four cores. Every part reported
``Number of DRC errors for maximum rule set: 0``, and every marker database (front end, back end, wells and the six
extra parts) is empty. The longest part took 4,144 s (F2) and 4,447 s (C1) on one core, the C1 run beside the
release run. In X1 the longest part (the first of the six) took 4,116 s, and every part and main table again
reported 0 errors with empty marker databases. The SRAM macros are the kit's and are checked at their edges only, and density was not checked, since
the block is delivered unfilled and fill and the density rules are the chip's.
