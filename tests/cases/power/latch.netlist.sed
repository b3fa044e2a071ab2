# a latch that is no clock gate in place of the register
/sg13g2_sdfrbpq_1/,/\.Q(/c\
  sg13g2_dlhq_1 \\u_output_stage.valid$_DFF_PP0_  (.D(next),\
    .GATE(leaf),\
    .Q(\\u_output_stage.valid ));
