kva_top global-route detours in the channels
============================================

Run *top-grt-10* read setup -1,297.2 ps at SS after global routing, on the partial-output wire
from PC0's spine station to the merge unit's input station, a path that meets by +26 ps on
placement parasitics. Run *top-grt-11* repeats that global route in a session of its own on the
same database (the tree stage of run *top-cts-12*, 8 threads), keeps the guides and times the
result before any repair.

Cause
-----

The global route ends as in run *top-grt-8* (overflow 7 on M6, 1 h 14 min). Setup is -1,475.6 ps
at SS before repair. The worst path spends 1,198 ps on one wire, from repeater ``wire19132`` in
the channel between rows 0 and 1 (87, 151) to ``wire19131`` in the spine (198, 93)::

    Fanout    Cap   Slew  Delay   Time   Description
         1  126.5   27.1   46.1 1116.8 ^ wire19132/Y (BUFx16f_ASAP7_75t_R)
              3605.7 1198.0 2314.8 ^ wire19131/A (BUFx16f_ASAP7_75t_R)

The net's placement estimate is 29.2 fF of wire for its 169 um between pins, and its global
route 124.3 fF: its guides cover 198 um of M2, 166 um of M3 and 148 um of M4 along the channels
and the spine. Over the whole top, 427 two-pin nets longer than 20 um have guides over twice as
long as their pins' spread, and 348 of those join a channel to the spine. They are the last
segments of the buses, from the repeater in the channel below a row to that row's spine
station, and the broadcast and status wires that take the same way. The floorplan plans these
segments up over the row on M7 and across on M6 to the spine's edge. The global router's first
routing takes many of them along the channel instead, since the channel has every layer and that
corner is as short, and it overflows there and where the rows' buses turn into the spine. Its 30
extra iterations then push nets out of the overflowing gcells into long detours through the
channels above and below and the spine (see the probes below).

Counting guide crossings in 5.7 um bins shows it. At x = 185 um, just west of the spine, M6
carries 59 to 69 wires a bin in each channel (about 130 tracks in its 10.8 um after the
straps and the reserve) and 5 to 15 a bin over the rows (about 30 tracks). M7 over the
columns carries at most 59 a bin, against about 78.

.. image:: kva_top_grt11_m6.png
   :width: 45%

.. image:: kva_top_grt11_detours.png
   :width: 45%

Left, M6 guides of every net. Right, all guides of the 427 detoured nets, which crowd the
channels of rows 0 to 2 and the spine between them. Both pictures were drawn by
``flow/scripts/heat_png.py --add`` from the run's guide file, each guide box a rectangle of
value 1, with the partitions outlined from a layout dump of run *top-cts-12*.

Reserving the channels
----------------------

The first fix tried to make the global router follow the plan by reserving 80% of M2, M4 and M6
in each channel section over the columns (``set_global_routing_region_adjustment``, run
*top-grt-12*, same database). It made things worse. A region adjustment on M3 or M4 wraps the
layer's capacity around (M4 showed 44,561,137 resources, -2,426% of a reduction), and at the fifth
extra iteration 10,260 gcells were congested (320 in run *top-grt-11*), 8,306 of them over the
rows, where M6 offers 3 tracks in a 0.57 um gcell. The run was stopped. Short probes of the first
routing alone, one thread each, gave a total overflow of 5,969 with 80% of M6 reserved in the
channels, 3,544 with 30% and 6,972 with half of M2 and M6, against 2,425 with no reserve. The
channels' horizontal tracks are needed, and the reserve is taken out again.

Where the overflow starts
-------------------------

The same probes show that the detours come from the extra iterations, not from the first routing.
With no extra iteration (run *top-grt-13*) no two-pin net is over twice its pins' spread and the
guides total 1,563 mm. The overflow of 2,425 sits where the rows' buses turn into the spine over
the west column at rows 0 and 1 (capacity 3, usage 4 to 7 on M6), in the channel between those
rows, and on one net that a gcell column under an M7 strap carries across row 0 of the east
column (172 gcells of capacity 0).

.. image:: kva_top_grt13_overflow.png
   :width: 45%

=====================  ==========  =======================  =======================  ==========
run                    extra       overflow                 two-pin nets over 2x     guides,
                       iterations                           (over 1.5x)              mm
=====================  ==========  =======================  =======================  ==========
top-grt-13             0           2,425                    0 (12)                   1,563
top-grt-14             5           589                      1 (88)                   1,590
top-grt-15             10          465                      17 (265)                 1,617
top-grt-11             30          7                        427 (919)                1,748
=====================  ==========  =======================  =======================  ==========

Fix
---

The top's global route now runs five extra iterations (``GLOBAL_ROUTE_ARGS`` in
``flow/kva_top/route.mk``) and leaves the remaining overflow to the detailed router. Runs
*top-grt-13* to *top-grt-15* ran the global route alone, without the flow's Liberty, so they have
no timing. The overflow picture was drawn by ``heat_png.py --add`` from the probe's congestion
report, each gcell's overflow as a rectangle widened by 1 um to show.

Result
------

Run *top-grt-16* is the flow's global-route stage with five extra iterations, on the same
tree-stage database (8 threads). The stage took 915 s, against 1 h 10 min to 1 h 20 min for the
global route alone with 30 iterations, and ended with an overflow of 504. Before repair, setup
was -105.8 ps at SS on 327 endpoints in the merge unit (-1,297.2 ps in run *top-grt-10*), and
after the setup repair -0.3 ps (TNS -0.6 ps). Hold was -21.6 ps at FF on the query inputs and
the register port, as the stage repaired setup only, so the stage now repairs hold as well::

    setup slow: WNS -0.3 ps, TNS -0.6 ps
    hold  slow: WNS -15.6 ps, TNS -55.0 ps
    hold  fast: WNS -21.6 ps, TNS -227.3 ps
    hold buffers 5190, 529.7 um2 (6.28% of cell area)

Detailed route
--------------

Run *top-route-4* routed the database of run *top-grt-16* in detail with two passes
(``KVA_TOP_ROUTE_ITERATIONS=1``, 8 threads), to judge the floorplan before a full route. The
first pass left 15,355 markers (52,830 in run *top-route-3*), the second 1,816, and the stage
took 9,126 s with pin access. ``marker_map.py`` sorts the second pass's markers::

    by area:   strip 813, spine 692, channel 294, over partition 17
    by layer:  M3 739, M2 517, M4 308, V3 64, M1 51, M6 46, M5 40, V4 31
    by kind:   Metal Spacing 544, Lef58EolKeepOut 464, Recheck 435, Short 142,
               Lef58SpacingEndOfLine 119, Lef58CutSpacingTable 109

.. image:: kva_top_route4_markers.png
   :width: 45%

Markers per 5.4 um bin (darkest 10 or more), drawn by ``heat_png.py`` from the bins that
``marker_map.py --bin 5.4`` wrote. They lie along both spine edges, where the top's wires reach
the partitions' pins, and in the strip at the foot of the spine. The channels are nearly clean.

Not checked
-----------

The route was not taken beyond its second pass, so whether it converges is open. No timing was
read on the routed wires. The guide lengths count each box's long side, so a route's joints add up to one gcell (0.57 um) a
box.
