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
segments up over the row on M7 and across on M6 to the spine's edge. The global router took
the other corner instead, along the channel, because the channel has every layer and that
corner is as short. With every lane doing the same, the channels filled near the spine and the
later nets detoured through the channels above and below.

Counting guide crossings in 5.7 um bins shows it. At x = 185 um, just west of the spine, M6
carries 59 to 69 wires a bin in each channel (about 130 tracks in its 10.8 um after the
straps and the reserve) and 5 to 15 a bin over the rows. M7 over the columns carries at most 59
a bin, against about 78.

.. image:: kva_top_grt11_m6.png
   :width: 45%

.. image:: kva_top_grt11_detours.png
   :width: 45%

Left, M6 guides of every net. Right, all guides of the 427 detoured nets, which crowd the
channels of rows 0 to 2 and the spine between them. Both pictures were drawn by
``flow/scripts/heat_png.py --add`` from the run's guide file, each guide box a rectangle of
value 1, with the partitions outlined from a layout dump of run *top-cts-12*.

Fix
---

``top_grt_prepare.tcl`` now reserves 80% of M2, M4 and M6 in each channel section over the
columns (found from the partition instances' outlines), which leaves the channels to the
repeaters and the buses' crossings. The spine's own layers keep their adjustments. The first run
with it is *top-grt-12*, on the same database.

Not checked
-----------

The timing of other paths after repair was not read in this run, and no detailed route ran.
The guide lengths count each box's long side, so a route's joints add up to one gcell (0.57 um)
a box.
