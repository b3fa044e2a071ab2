G3: global-route overflow of the gated netlist
==============================================

The first gated netlists of release 1.1 (commits 4262849 to 7891f4f) went through the floorplan of release 1.0,
with 60 um soft channels at the ends of each macro pair. Their global routes overflowed by 1 to 12 tracks on 2 to
11 gcell edges, before or after the repair at global route, and the route stage stopped each time. Detailed
routing of one such database with ``ROUTE_FORCE=1``, for a first reading of power, ended with 0 router violations,
but no figure of this record rests on it.

Cause
-----

The congestion reports put every overflowing edge at one of two places: the west end of the lifting-state pair
(x 1,930 to 1,980 um, y 960 to 1,000 um and y 590 um), crossed by the read data of the lower lifting macro
(``u_inverse_wavelet.u_lifting_state.u_ram1.rdata``), and the corners in front of the pins of the two lower macros,
where their buses turn west and east. These are the places of runs G1 and G2. The gated netlist is 2% smaller in
area but adds 1,782 gate output nets to the clock network and a wider ``scan_en`` tree, and the margin that G2 left
there was gone. Three readings ruled out other causes: without the repair at global route the overflow stayed (12
edges), a placement density of 0.55 in place of 0.6 moved it but did not remove it, and a routability-driven
placement alone gave 3 edges.

::

    violation type: Vertical congestion
        srcs: ... net:u_inverse_wavelet.u_lifting_state.u_ram1.rdata\[16\] ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (1958.4000, 590.4000) - (1965.6000, 597.6000) on Layer -
    global route after repair, overflow 10

Fix
---

The channels at both ends of each pair are 80 um wide instead of 60 um, and a soft blockage 20 um high keeps placed
cells out of the strip in front of the lower macro's pins, across the pair and its channels. Placement keeps its
target density of 0.55 and runs routability-driven. The route stage keeps its single adjustment set (65% of Metal2,
50% of Metal3, 15% above) and still stops on any overflow. With the unit gates added (commit 2ce235a), the global
route showed 2 edges before repair and none after, and the release netlist of run R2 none before or after.

==========================================  ==============  ==============
figure                                      60 um channels  80 um, strip
==========================================  ==============  ==============
overflow after repair, bank gates only      2 to 12         2
overflow after repair, with unit gates      2               0
overflow before and after repair, R2        not run         0 and 0
==========================================  ==============  ==============

Not checked: a layer-adjustment change was not tried, and the soft channels do not reduce routing capacity, so the
gain comes from the cells kept out of the turning buses' path.
