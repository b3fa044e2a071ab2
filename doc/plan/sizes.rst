.. written by flow/unit_sizes.py from build/synth/htj2k_decoder.v and build/layout/final.v (make sizes)

Cells by unit
-------------

The table gives the cells, registers and cell area of each unit in run E1, from the synthesized netlist and the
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
list has an asynchronous reset pin, which makes the flops large. In the synthesis netlist the 11,047 registers take
541,217 um\ :sup:`2`, 57% of the standard-cell area, and most are ``sg13g2_dfrbpq_1`` of 49.0 um\ :sup:`2`. In the
routed netlist the 11,171 registers take 712,125 um\ :sup:`2`, 55% of the standard-cell area, and most are
``sg13g2_sdfrbpq_1`` of 63.5 um\ :sup:`2`.

The rows added by the layout are found by cell name and master. In the routed columns each scan flop counts in its
unit at the area of the plain flop of the same drive, and the difference is in the scan flop swap row. The scan
buffers drive the scan-enable nets and the scan outputs. The layout removes the buffers of synthesis and buffers the
nets again, so the repair buffers, which include those of the reset and tie nets, take the place of buffers that the
synthesis columns count within the units. The routed layout holds 166,286 fill cells of 1,871,664 um\ :sup:`2`
beside the cells of its netlist, and they are left out.

+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| group                   | unit                        | synthesis                      | routed                         |
|                         |                             +--------+-----------+-----------+--------+-----------+-----------+
|                         |                             | cells  | registers | area um2  | cells  | registers | area um2  |
+=========================+=============================+========+===========+===========+========+===========+===========+
| ingest                  | segment ingest              |    728 |       286 |    18,006 |    869 |       286 |    22,952 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | block order                 |  2,013 |       392 |    34,247 |  2,071 |       392 |    37,593 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | segment buffer              |    147 |        13 |     1,885 |    141 |        13 |     1,885 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| stream readers          | MagSgn reader               |  2,966 |       302 |    38,705 |  2,703 |       302 |    37,363 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL reader                  |  1,618 |       162 |    21,008 |  1,480 |       162 |    19,890 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC reader                  |  1,523 |       210 |    22,062 |  1,399 |       210 |    21,046 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| cleanup decoder         | control and queues          |    905 |       196 |    15,823 |    948 |       196 |    17,603 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL decoder                 |    146 |        22 |     2,191 |    144 |        22 |     2,168 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC decoder and code tables |  1,051 |        59 |    11,929 |    967 |        59 |    11,276 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | quad context                |    349 |       132 |     8,847 |    304 |       132 |     8,459 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MagSgn decoder              |  3,047 |       620 |    52,367 |  3,000 |       620 |    54,938 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| writer and stripe store | coefficient writer          |    468 |       170 |    10,964 |    454 |       170 |    11,169 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | stripe store                |    382 |        39 |     4,849 |    363 |        39 |     4,753 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| inverse wavelet         | glue                        |    275 |         5 |     3,043 |    282 |         5 |     3,264 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | wavelet scheduler           | 11,459 |     1,862 |   181,081 | 11,476 |     1,862 |   196,247 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | dequantizer                 |  4,719 |       295 |    57,369 |  4,513 |       295 |    58,643 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | horizontal lifting          |  4,691 |     1,554 |   106,938 |  4,773 |     1,554 |   112,686 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | vertical lifting            |  3,619 |     1,060 |    76,381 |  3,497 |     1,060 |    75,574 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | lifting state               |  4,448 |     1,140 |    83,986 |  3,723 |     1,140 |    77,277 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| output                  | output stage                |  2,246 |     1,031 |    62,535 |  2,230 |     1,031 |    65,816 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| register access         | register port               |    226 |        66 |     4,555 |    205 |        66 |     4,370 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register bridge             |  1,237 |       101 |    19,017 |  1,124 |       101 |    17,106 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register file               |    909 |       678 |    35,660 |    904 |       678 |    35,542 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| wrappers                | SRAM read registers         |    640 |       640 |    31,353 |    640 |       640 |    31,725 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock gates                 |  1,632 |         0 |    50,339 |     67 |         0 |     2,067 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | reset synchronizers         |     13 |         8 |       474 |     13 |         8 |       477 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | two-flop synchronizers      |      4 |         4 |       196 |      4 |         4 |       196 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| units                   | all units                   | 51,461 |    11,047 |   955,810 | 48,294 |    11,047 |   932,083 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| macros                  | SRAM macros                 |     10 |         0 | 1,502,120 |     10 |         0 | 1,502,120 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| ties                    | tie cells                   |     35 |         0 |       254 |  2,126 |         0 |    15,430 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| added by the layout     | scan flop swap              |      0 |         0 |         0 |      0 |         0 |   164,327 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | scan buffers                |      0 |         0 |         0 |  2,722 |         0 |    19,227 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock-tree buffers          |      0 |         0 |         0 |  3,798 |         0 |    62,787 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | repair buffers              |      0 |         0 |         0 | 10,676 |         0 |    76,234 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port buffers                |      0 |         0 |         0 |    219 |         0 |     1,598 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | hold buffers                |      0 |         0 |         0 |    224 |         0 |     1,660 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port diodes                 |      0 |         0 |         0 |    140 |         0 |       762 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | antenna diodes              |      0 |         0 |         0 |      1 |         0 |         5 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | decap cells                 |      0 |         0 |         0 |      1 |         0 |         7 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | spare cells                 |      0 |         0 |         0 |  1,364 |       124 |    17,886 |
+-------------------------+-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
| total                   | netlist                     | 51,506 |    11,047 | 2,458,183 | 69,575 |    11,171 | 2,794,126 |
|                         +-----------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | standard cells              | 51,496 |    11,047 |   956,064 | 69,564 |    11,171 | 1,292,000 |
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
