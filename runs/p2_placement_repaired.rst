P2: placement with setup repair
===============================

The RTL of commit f510044 (66,029 cells, 11,018 registers) was placed on a die of 3,160.08 x 1,580.04 um (core
3,139.68 x 1,557.36 um, 51.9% at the floorplan). Before setup repair the worst slack was -1.007 ns, on paths from
``u_inverse_wavelet.u_dequantizer.route_ram_2`` to ``one_low_product`` and ``one_high_product``: the six-way
stripe-read select fans out over a 64-bit mux beside the stripe macros, and the product sits by the wavelet.
The placement stage now repairs setup on placed wires after repairing slew and fanout.

======================  ==============  ==============
figure                  before repair   after repair
======================  ==============  ==============
setup (ns)              -1.007          +0.531
TNS (ns)                -26.5           0
======================  ==============  ==============

Repair first rebuilt about 1,400 logic cones by pin swaps, and the equivalence check of the placed netlist then ran
past 20 minutes. With pin swaps turned off the slack was the same (+0.531 against +0.515 ns), and the placed,
stitched netlist proved equal to the RTL in about a minute. The nine scan chains hold 1,363 or 1,364 flops on
``clk`` and 109 on ``reg_clk``. The floorplan check and the early sign-off run (lock, sdc, constrained,
exceptions) passed. The stripe-select fan-out is still the worst path before repair and is left for an RTL change.

.. image:: htj2k_decoder_place.png
   :width: 100%
