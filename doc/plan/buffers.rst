.. written by flow/buffer_report.py from the summaries in runs/buffers (1.0 from 9_final, 1.1 from 9_final) (make buffer-report)

Repair and hold buffers
-----------------------

The layout inserts buffers and inverters to repair slew, capacitance and fanout, to meet setup and hold, and to drive
the tie, reset and scan-enable nets. Each inserted cell keeps the name that its step gives it (``rebuffer``,
``fanout``, ``load_slew``, ``max_cap``, ``split`` and ``wire`` for repair, ``hold`` for hold repair). The name does
not give the cause, because timing-driven placement and setup repair both write ``rebuffer`` cells. Every repair cell
is therefore placed in the buffer tree of its root, the driver found by walking back through buffers and inverters,
and the tree is given one cause from its root and its leaf pins.

The causes are tried in the order of the table. A tree from ``scan_en`` or a tie cell, from the reset ports or a reset
synchronizer or with most of its leaves on ``RESET_B`` pins, or from a clock, is counted with that net. A tree that
ends on a clock-gate enable, or starts at a macro output or an input port, is counted with these. A tree from a
register or logic is counted against the fanout limit when it has more leaves than the limit, as a long wire when the
half-perimeter of its root and leaves is above the wire limit, at the macro inputs when a leaf is a macro pin, and as
setup repair otherwise. The fanout limit is the Liberty default of 8. The wire limit of 1,733 um is the length of
signal wire whose capacitance (0.173 fF/um in the placement and routing estimates) reaches the 0.3 pF limit of an x1
buffer. The fanout minimum is the fewest buffers that keep every net of the trees at or under the fanout limit, so the
buffers above it are there for slew, capacitance, crosstalk or timing.

Each hold buffer is followed forward through buffers and logic to its endpoints and back to its startpoints. A buffer
that reaches a scan input (``SCD``) pads a scan shift hop, and the hop is under one clock gate when the clock pins of
its registers trace back to the same gate or all to the clock port. A buffer on the path from a scan input port or to
a scan output port counts apart. The other hold buffers pad functional paths to or from macro pins, to or from ports,
or between registers of one clock or of both.

.. list-table:: Layouts
   :header-rows: 1

   * - layout
     - 1.0
     - 1.1
   * - stage
     - 9_final
     - 9_final
   * - cells, without fill and decap
     - 79,108
     - 67,894
   * - standard-cell area (um2)
     - 1,300,549
     - 1,268,723
   * - repair cells
     - 13,925
     - 13,023
   * - hold cells
     - 81
     - 294
   * - port buffer cells
     - 218
     - 220
   * - clock tree cells
     - 2,149
     - 3,808
   * - diode cells
     - 141
     - 144
   * - scan output cells
     - 5
     - 6
   * - repair cell area (um2)
     - 98,449
     - 91,970
   * - repair share of the cells
     - 17.6%
     - 19.2%
   * - repair share of the standard-cell area
     - 7.6%
     - 7.2%

.. list-table:: Repair buffers by cause
   :header-rows: 1

   * - cause
     - 1.0 cells
     - 1.0 area (um2)
     - 1.0 trees
     - 1.0 fanout minimum
     - 1.1 cells
     - 1.1 area (um2)
     - 1.1 trees
     - 1.1 fanout minimum
   * - fanout limit (scan_en)
     - 2,063
     - 14,352
     - 1
     - 1,576
     - 2,665
     - 18,670
     - 1
     - 1,832
   * - fanout limit (tie cells)
     - 1,503
     - 10,168
     - 2
     - 1,181
     - 1,522
     - 10,182
     - 2
     - 1,190
   * - fanout limit (reset nets)
     - 645
     - 5,307
     - 3
     - 393
     - 649
     - 4,462
     - 3
     - 394
   * - clock-gate enables
     - 0
     - 0
     - 0
     - 0
     - 239
     - 1,647
     - 65
     - 139
   * - capacitance limit (macro pins)
     - 565
     - 4,111
     - 558
     - 0
     - 609
     - 4,465
     - 586
     - 0
   * - input ports
     - 1
     - 7
     - 1
     - 0
     - 1
     - 9
     - 1
     - 0
   * - clock nets
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - fanout limit (register or logic)
     - 6,956
     - 45,364
     - 1,689
     - 5,587
     - 5,075
     - 33,993
     - 1,392
     - 3,744
   * - slew and capacitance (long wire)
     - 874
     - 8,257
     - 139
     - 0
     - 929
     - 8,152
     - 192
     - 0
   * - macro inputs, short wire
     - 493
     - 4,345
     - 238
     - 0
     - 420
     - 3,202
     - 227
     - 0
   * - setup (short, few loads)
     - 825
     - 6,537
     - 744
     - 0
     - 914
     - 7,187
     - 846
     - 0
   * - total
     - 13,925
     - 98,449
     - 3,375
     - 8,737
     - 13,023
     - 91,970
     - 3,315
     - 7,299

.. list-table:: Repair buffers by name and master
   :header-rows: 1

   * - name or master
     - 1.0
     - 1.1
   * - ``fanout``
     - 1,015
     - 1,592
   * - ``load_slew``
     - 68
     - 87
   * - ``max_cap``
     - 10
     - 56
   * - ``rebuffer``
     - 12,832
     - 11,288
   * - ``sg13g2_buf_1``
     - 7,009
     - 7,623
   * - ``sg13g2_buf_2``
     - 682
     - 653
   * - ``sg13g2_buf_4``
     - 171
     - 196
   * - ``sg13g2_buf_8``
     - 91
     - 16
   * - ``sg13g2_dlygate4sd1_1``
     - 0
     - 3
   * - ``sg13g2_inv_1``
     - 5,049
     - 3,776
   * - ``sg13g2_inv_2``
     - 543
     - 504
   * - ``sg13g2_inv_4``
     - 214
     - 183
   * - ``sg13g2_inv_8``
     - 166
     - 69

.. list-table:: Repair messages by stage
   :header-rows: 1

   * - stage
     - message
     - 1.0
     - 1.1
   * - first global placement
     - timing-driven placement repair, area (um2)
     - 86,975
     - 89,544
   * - placement
     - timing-driven placement repair, area (um2)
     - -1,972
     - -5,639
   * - placement
     - slew violations found
     - 2
     - 72
   * - placement
     - capacitance violations found
     - 519
     - 602
   * - placement
     - buffers inserted by design repair
     - 806
     - 871
   * - placement
     - nets buffered by design repair
     - 735
     - 818
   * - placement
     - tie cells added
     - 2,100
     - 2,100
   * - placement
     - buffers behind tie cells removed
     - 519
     - 558
   * - placement
     - crosstalk cures, nets ahead of reset pins or into macros
     - 58
     - 0
   * - placement
     - crosstalk cures, nets into or over macros
     - 163
     - 0
   * - placement
     - drivers left over the capacitance limit
     - 512
     - 512
   * - placement
     - setup endpoints repaired
     - 20
     - 21
   * - placement
     - buffers inserted by setup repair
     - 867
     - 2,304
   * - placement
     - buffers removed by setup repair
     - 1,151
     - 2,711
   * - placement
     - hold endpoints found
     - 14
     - 32
   * - placement
     - hold buffers inserted
     - 44
     - 64
   * - clock tree
     - setup endpoints repaired
     - 0
     - 3
   * - clock tree
     - buffers inserted by setup repair
     - 983
     - 1,481
   * - clock tree
     - buffers removed by setup repair
     - 1,290
     - 2,073
   * - clock tree
     - input port buffers
     - 109
     - 111
   * - clock tree
     - output port buffers
     - 109
     - 109
   * - clock tree
     - hold endpoints found
     - 2
     - 0
   * - clock tree
     - hold buffers inserted
     - 2
     - 0
   * - route
     - capacitance violations found
     - 512
     - 512
   * - route
     - fanout violations found
     - 1
     - 0
   * - route
     - buffers inserted by design repair
     - 581
     - 1,276
   * - route
     - nets buffered by design repair
     - 580
     - 1,276
   * - route
     - crosstalk cures, nets ahead of reset pins or into macros
     - 23
     - 0
   * - route
     - crosstalk cures, nets into or over macros
     - 16
     - 0
   * - route
     - drivers left over the capacitance limit
     - 512
     - 512
   * - route
     - hold endpoints found
     - 6
     - 22
   * - route
     - hold buffers inserted
     - 51
     - 274

.. list-table:: Hold buffers by path
   :header-rows: 1

   * - path
     - 1.0
     - 1.1
   * - scan shift hop, same clock gate
     - 34
     - 9
   * - scan shift hop, different clock gates
     - 6
     - 139
   * - scan shift, to or from a scan port
     - 2
     - 6
   * - functional, macro pins
     - 29
     - 20
   * - functional, register to register in one domain
     - 10
     - 65
   * - functional, register to register across domains
     - 0
     - 0
   * - functional, ports
     - 0
     - 55
   * - functional, other pins
     - 0
     - 0
   * - total
     - 81
     - 294
   * - area (um2)
     - 648
     - 2,201
   * - ``sg13g2_buf_1``
     - 74
     - 284
   * - ``sg13g2_buf_2``
     - 0
     - 1
   * - ``sg13g2_buf_8``
     - 1
     - 0
   * - ``sg13g2_dlygate4sd1_1``
     - 6
     - 9
