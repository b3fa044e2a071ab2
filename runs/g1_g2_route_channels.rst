G1 and G2: global-route overflow beside the lifting-state pair
==============================================================

Until run F2 the route stage tried four layer-adjustment sets in turn and kept the first that routed without
overflow. F2 itself needed the last set, with nothing kept back for the detailed router. Run G1 routes the clock-tree
database of F2 (RTL 4383d3b) globally with the first set alone (65% of Metal2, 50% of Metal3, 15% of Metal4 and
Metal5 kept back) to find where the overflow sits.

Cause
-----

The global router left 73 tracks of overflow on 63 gcell edges, 56 of them vertical and almost all in one patch
at x 1,735 to 1,980 um, y 936 to 979 um. That is the west end of the lifting-state pair (the macros start at
x 1,978 um), just below the pin edge of the upper macro. The nets that cross these edges are mostly the captured
read data of the lower macro (``u_inverse_wavelet.u_lifting_state.u_ram1.rdata``, 95 of the listed sources),
then the upper macro's read data and the lifting state's packing registers. The lower macro faces south, but the
lifting logic that it feeds is placed north and west of the pair. Its read bus therefore climbs past the pair's
west end on Metal2 and Metal4, through logic that the placer had packed to its 60% target right up to the 20 um
keep-out.

From the congestion report of G1::

    [INFO GRT-9010] 63 gcell edges exceed the adjusted capacity by 73 tracks; all have free tracks.
    Metal2          300902        112497           37.39%             0 /  2 / 53
    Metal4          728431        205661           28.23%             0 /  1 / 18
    [INFO GRT-9011] Tightest area (1252.8, 432.0) (1281.6, 460.8) um: 109% of what detailed routing can fill
    violation type: Vertical congestion
        srcs: ... net:u_inverse_wavelet.u_lifting_state.u_ram1.rdata\[16\] ...
        comment: capacity:17 usage:18 congestion:1
        bbox = (1900.8000, 957.6000) - (1908.0000, 964.8000) on Layer -

Fix
---

The floorplan puts a soft placement blockage 60 um wide at both ends of each back-to-back pair, from the lower
macro's keep-out to the upper macro's. The placer keeps its cells out of these channels, while clock and repair
buffers can still be legalized into them. The route stage keeps the first adjustment set alone, because keeping
Metal2 and Metal3 free for pin access shortens detailed routing, and it stops on any overflow. The floorplan check
holds the channels and must refuse a placed DEF without them.

Run G2 is the same RTL through the new floorplan and placement (commit 41dfb60), routed globally with the same
adjustments. Its congestion report::

    Metal2          300902        112191           37.28%             0 /  0 /  0
    Metal3          543833        170581           31.37%             0 /  0 /  0
    Metal4          728431        198414           27.24%             0 /  0 /  0
    Metal5         1227296        228086           18.58%             0 /  0 /  0
    Total          2800462        709272           25.33%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (1152.0, 360.0) (1180.8, 388.8) um: 102% of what detailed routing can fill

=====================================  ===========  ===========
figure                                 G1 (F2)      G2
=====================================  ===========  ===========
overflow before repair (edges/tracks)  75 / 92      0
overflow after repair                  63 / 73      0
tightest area                          109%         102%
total wirelength (um)                  6,999,311    6,810,583
setup at global route, slow (ns)       +0.815       +0.741
hold at global route, fast (ns)        +0.067       +0.071
=====================================  ===========  ===========

The whole flow on the new floorplan then routed in detail with no router violation and no antenna violation,
setup +0.507 ns at the slow corner and hold +0.049 ns at the fast corner after extraction, in under four minutes
from synthesis to GDS on eight threads. A second adjustment set (45%, 35% and 10%) on the G2 placement left one
overflowing edge at the south-west corner of the lower segment macro, so the gentler set is no safer and was
dropped with the others.
