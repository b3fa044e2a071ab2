S1: first synthesis
===================

The first synthesis of the full RTL (commit 5e1a892, ``LANES`` = 2) with the approved cell list gave 65,480 cells
and 9,578 registers, 0.98 mm\ :sup:`2` of cells and 1.50 mm\ :sup:`2` of macros. Synthesis estimated that the
clock was missed by 1.91 ns. The worst paths ran from the wavelet's parameter-set pointer through the level
geometry into the stripe-store read address, and through the lifting ops' constant multiplies.

``LANES`` = 2 is the smallest valid setting, so it is the setting nearest the planned 32,000 cells, and it stays.
The planned size is missed by a factor of about two. Most of the excess is in flops: the wavelet holds about
6,000 registers (row contexts, LL buffers between levels, the unit queue and pipeline registers), and every flop of
this kit carries a reset pin.

============================  =============  =============
figure                        S1 (5e1a892)   after fix (f510044)
============================  =============  =============
cells                         65,480         66,029
registers                     9,578          11,018
cell area (mm2)               0.98           1.04
setup by the estimate (ns)    -1.91          +0.11
============================  =============  =============

The fix registered the level geometry and the next unit's needs ahead of the scheduler's decision (commit f510044).
The estimate uses ideal clocks and fan-out wires, so it decided only which paths to look at.
