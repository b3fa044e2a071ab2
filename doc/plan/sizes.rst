.. written by flow/unit_sizes.py from build/synth/htj2k_decoder.v and build/layout/final.v (make sizes)

Cells by unit
-------------

The table gives the cells, registers and cell area of each unit in run D4, from the synthesized netlist and the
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
list has an asynchronous reset pin, which makes the flops large. In the synthesis netlist the 11,467 registers take
561,809 um\ :sup:`2`, 57% of the standard-cell area, and most are ``sg13g2_dfrbpq_1`` of 49.0 um\ :sup:`2`. In the
routed netlist the 11,597 registers take 739,767 um\ :sup:`2`, 55% of the standard-cell area, and most are
``sg13g2_sdfrbpq_1`` of 63.5 um\ :sup:`2`.

The rows added by the layout are found by cell name and master. In the routed columns each scan flop counts in its
unit at the area of the plain flop of the same drive, and the difference is in the scan flop swap row. The scan
buffers drive the scan-enable nets and the scan outputs. The layout removes the buffers of synthesis and buffers the
nets again, so the repair buffers, which include those of the reset and tie nets, take the place of buffers that the
synthesis columns count within the units. The routed layout holds 163,652 fill cells of 1,815,775 um\ :sup:`2`
beside the cells of its netlist, and they are left out.

+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| group                   | unit                                 | synthesis                      | routed                         |
|                         |                                      +--------+-----------+-----------+--------+-----------+-----------+
|                         |                                      | cells  | registers | area um2  | cells  | registers | area um2  |
+=========================+======================================+========+===========+===========+========+===========+===========+
| ingest                  | segment ingest                       |    731 |       287 |    18,009 |    806 |       287 |    20,776 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | block order                          |  2,008 |       392 |    34,120 |  2,026 |       392 |    36,152 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | segment buffer                       |    387 |        13 |     4,347 |    363 |        13 |     4,229 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| stream readers          | MagSgn reader                        |  2,837 |       302 |    37,457 |  2,621 |       302 |    36,995 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL reader                           |  1,634 |       162 |    21,084 |  1,543 |       162 |    21,080 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC reader                           |  1,514 |       210 |    21,979 |  1,423 |       210 |    21,722 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| cleanup decoder         | control and queues                   |    936 |       196 |    16,112 |    938 |       196 |    16,954 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MEL decoder                          |    146 |        22 |     2,157 |    140 |        22 |     2,104 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | VLC decoder and code tables          |  1,087 |        59 |    12,223 |  1,006 |        59 |    11,573 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | quad context                         |    357 |       132 |     8,939 |    312 |       132 |     8,562 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | MagSgn decoder                       |  3,039 |       620 |    52,048 |  2,974 |       620 |    54,197 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| writer and stripe store | coefficient writer                   |    465 |       170 |    10,854 |    465 |       170 |    11,435 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | stripe store                         |  1,057 |        39 |    12,313 |    978 |        39 |    11,643 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| inverse wavelet         | glue                                 |    299 |         5 |     3,296 |    301 |         5 |     3,480 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | wavelet scheduler                    | 11,574 |     1,862 |   181,951 | 11,445 |     1,862 |   193,992 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | dequantizer                          |  4,866 |       295 |    59,585 |  4,604 |       295 |    60,227 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | horizontal lifting                   |  4,761 |     1,554 |   107,558 |  4,906 |     1,554 |   114,534 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | vertical lifting                     |  3,652 |     1,060 |    76,663 |  3,606 |     1,060 |    77,841 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | lifting state                        |  4,633 |     1,140 |    85,724 |  3,894 |     1,140 |    78,905 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| output                  | output stage                         |  2,238 |     1,031 |    62,465 |  2,261 |     1,031 |    66,874 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| register access         | register port                        |    225 |        66 |     4,537 |    203 |        66 |     4,352 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register bridge                      |  1,298 |       101 |    19,456 |  1,205 |       101 |    18,579 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | register file                        |    931 |       681 |    35,952 |    928 |       681 |    35,878 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| memory test             | memory test controller               |    359 |       152 |     9,271 |    355 |       152 |     9,438 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| wrappers                | SRAM read registers and BIST collars |    904 |       904 |    44,286 |    904 |       904 |    44,758 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock gates                          |  1,646 |         0 |    50,771 |     16 |         0 |       494 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | reset synchronizers                  |     14 |         8 |       488 |     13 |         8 |       477 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | two-flop synchronizers               |      4 |         4 |       196 |      4 |         4 |       196 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| units                   | all units                            | 53,602 |    11,467 |   993,842 | 50,240 |    11,467 |   967,446 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| macros                  | SRAM macros                          |     10 |         0 | 1,502,120 |     10 |         0 | 1,502,120 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| ties                    | tie cells                            |     35 |         0 |       254 |  1,318 |         0 |     9,566 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| added by the layout     | scan flop swap                       |      0 |         0 |         0 |      0 |         0 |   170,982 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | scan buffers                         |      0 |         0 |         0 |  2,901 |         0 |    19,917 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | clock-tree buffers                   |      0 |         0 |         0 |  4,065 |         0 |    74,002 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | repair buffers                       |      0 |         0 |         0 | 11,289 |         0 |    81,046 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port buffers                         |      0 |         0 |         0 |    219 |         0 |     1,686 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | hold buffers                         |      0 |         0 |         0 |    565 |         0 |     4,195 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | port diodes                          |      0 |         0 |         0 |    140 |         0 |       762 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | spare cells                          |      0 |         0 |         0 |  1,430 |       130 |    18,752 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
| total                   | netlist                              | 53,647 |    11,467 | 2,496,216 | 72,177 |    11,597 | 2,850,471 |
|                         +--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+
|                         | standard cells                       | 53,637 |    11,467 |   994,096 | 72,167 |    11,597 | 1,348,352 |
+-------------------------+--------------------------------------+--------+-----------+-----------+--------+-----------+-----------+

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
