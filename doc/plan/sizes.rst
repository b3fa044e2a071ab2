.. written by flow/unit_sizes.py from build/synth/htj2k_decoder.v and build/layout/final.v (make sizes)

Cells by unit
-------------

The table gives the cells, registers and cell area of each unit in run C1, from the synthesized netlist and the
routed netlist of the same RTL. Both netlists are flat. A register keeps the instance path of its unit in its name,
and so do the SRAM macros and the clock gates. A cell without such a name is counted with the unit that most of the
pins it drives belong to, traced back from the registers, macros and output ports through the logic. Logic that
feeds only clock, reset or scan pins is counted with the cells that drive it instead, so the reset multiplexers
count with the reset synchronizers. Where two units have as many of its pins, a cell goes to the unit of its input
registers. Glue logic of a parent module therefore counts with the unit that it feeds (the cleanup decoder's with
the MagSgn decoder, the top level's with the units), and logic in front of an SRAM wrapper or a clock gate counts
with the unit that instantiates the wrapper. The code tables are combinational and leave no name in a flat netlist,
so they count with the VLC decoder.

A register is a flop or a scan flop. Clock gates count as cells but not as registers. The flops of the synchronizers
and the read registers behind the SRAM macros count as registers of the wrapper rows. Every flop of the approved
list has an asynchronous reset pin, which makes the flops large. In the synthesis netlist the 11,037 registers take
540,766 um\ :sup:`2`, 52% of the standard-cell area, and most are ``sg13g2_dfrbpq_1`` of 49.0 um\ :sup:`2`. In the
routed netlist the 11,037 registers take 703,606 um\ :sup:`2`, 54% of the standard-cell area, and most are
``sg13g2_sdfrbpq_1`` of 63.5 um\ :sup:`2`.

The rows added by the layout are found by cell name and master. In the routed columns each scan flop counts in its
unit at the area of the plain flop of the same drive, and the difference is in the scan flop swap row. The scan
buffers drive the scan-enable nets and the scan outputs. The layout removes the buffers of synthesis and buffers the
nets again, so the repair buffers, which include those of the reset and tie nets, take the place of buffers that the
synthesis columns count within the units. The routed layout holds 170,813 fill cells of 1,861,228 um\ :sup:`2`
beside the cells of its netlist, and they are left out.

+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| group                   | unit                        | synthesis                      | routed                         |
|                         |                             +--------+-----------+-----------+--------+-----------+-----------+
|                         |                             | cells  | registers | area um2  | cells  | registers | area um2  |
+=========================+=============================+========+===========+===========+========+===========+===========+
| ingest                  | segment ingest              |  1,297 |       286 |    22,754 |  1,195 |       286 |    21,829 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | block order                 |  2,807 |       392 |    40,725 |  2,658 |       392 |    39,435 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | segment buffer              |    138 |        13 |     1,708 |    125 |        13 |     1,663 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| stream readers          | MagSgn reader               |  3,180 |       302 |    40,600 |  2,813 |       302 |    37,400 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL reader                  |  1,782 |       162 |    22,418 |  1,627 |       162 |    21,083 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC reader                  |  1,778 |       210 |    24,354 |  1,615 |       210 |    22,942 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| cleanup decoder         | control and queues          |  1,245 |       192 |    18,521 |  1,168 |       192 |    17,881 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL decoder                 |    183 |        22 |     2,494 |    178 |        22 |     2,456 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC decoder and code tables |  1,033 |        59 |    11,677 |    967 |        59 |    11,111 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | quad context                |    644 |       132 |    10,891 |    597 |       132 |    10,475 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MagSgn decoder              |  4,316 |       620 |    62,564 |  4,008 |       620 |    59,995 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| writer and stripe store | coefficient writer          |    748 |       170 |    13,307 |    624 |       170 |    12,408 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | stripe store                |    383 |        38 |     4,739 |    400 |        38 |     5,026 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| inverse wavelet         | wavelet scheduler           | 14,184 |     1,862 |   204,215 | 13,113 |     1,862 |   195,520 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | dequantizer                 |  5,102 |       295 |    60,810 |  4,758 |       295 |    58,785 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | horizontal lifting          |  7,753 |     1,554 |   131,843 |  7,073 |     1,554 |   126,068 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | vertical lifting            |  4,419 |     1,060 |    82,884 |  4,232 |     1,060 |    81,199 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | lifting state               |  6,119 |     1,140 |   100,784 |  5,091 |     1,140 |    91,106 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| output                  | output stage                |  4,756 |     1,031 |    83,265 |  4,138 |     1,031 |    78,172 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| register access         | register port               |    223 |        66 |     4,548 |    204 |        66 |     4,361 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register bridge             |  1,051 |       101 |    14,126 |    997 |       101 |    13,607 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register file               |  2,456 |       678 |    48,478 |  2,212 |       678 |    46,163 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| wrappers                | SRAM read registers         |    640 |       640 |    31,353 |    640 |       640 |    31,767 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock gates                 |      3 |         0 |        93 |      3 |         0 |        93 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | reset synchronizers         |     13 |         8 |       474 |     13 |         8 |       475 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | two-flop synchronizers      |      4 |         4 |       196 |      4 |         4 |       196 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| units                   | all units                   | 66,257 |    11,037 | 1,039,821 | 60,453 |    11,037 |   991,215 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| macros                  | SRAM macros                 |     10 |         0 | 1,502,120 |     10 |         0 | 1,502,120 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| ties                    | tie cells                   |     35 |         0 |       254 |  2,126 |         0 |    15,430 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| added by the layout     | scan flop swap              |      0 |         0 |         0 |      0 |         0 |   162,374 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | scan buffers                |      0 |         0 |         0 |  2,089 |         0 |    14,526 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock-tree buffers          |      0 |         0 |         0 |  2,149 |         0 |    31,681 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | repair buffers              |      0 |         0 |         0 | 11,841 |         0 |    83,960 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port buffers                |      0 |         0 |         0 |    218 |         0 |     1,635 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | hold buffers                |      0 |         0 |         0 |     81 |         0 |       648 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port diodes                 |      0 |         0 |         0 |    140 |         0 |       762 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | antenna diodes              |      0 |         0 |         0 |      1 |         0 |         5 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | decap cells                 |      0 |         0 |         0 |      1 |         0 |         7 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| total                   | netlist                     | 66,302 |    11,037 | 2,542,195 | 79,109 |    11,037 | 2,804,363 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | standard cells              | 66,292 |    11,037 | 1,040,075 | 79,098 |    11,037 | 1,302,236 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+

The largest register arrays of the synthesis netlist are these.

========================================================  ==================  =========
register array                                            unit                registers
========================================================  ==================  =========
``u_inverse_wavelet.u_horizontal_lifting.context_value``  horizontal lifting      1,152
``u_inverse_wavelet.u_lifting_state.buffer``              lifting state           1,024
``u_output_stage.queue``                                  output stage              848
``u_inverse_wavelet.u_wavelet_scheduler.ring``            wavelet scheduler         592
``u_reg_file.sets``                                       register file             588
``u_cleanup_decoder.u_magsgn_decoder.kappa_store``        MagSgn decoder            256
``u_inverse_wavelet.u_vertical_lifting.context_value``    vertical lifting          256
``u_cleanup_decoder.u_magsgn_reader.fifo_data``           MagSgn reader             132
``u_cleanup_decoder.u_magsgn_decoder.cw_data``            MagSgn decoder            128
``u_cleanup_decoder.u_quad_context.above``                quad context              128
``u_inverse_wavelet.u_dequantizer.hold``                  dequantizer               128
``u_inverse_wavelet.u_wavelet_scheduler.buffer_state``    wavelet scheduler         128
========================================================  ==================  =========
