kva_top placement with the redrawn partition
============================================

These runs placed ``kva_top`` against the views of the placed partition of the new floorplan
(183.168 by 99.36 um), in a die of 399.384 by 437.4 um, with ``make top-place`` on 4 threads.

South strip regions
-------------------

Each channel's south read and request stations are held in a region under the channel's pins.
``top_macros.tcl`` took the top edge of those regions from ``u_pc0``, which stands in the north
row, so each region reached 335 um up through the partitions (14,041 um2 instead of about 1,600)
and global placement crawled through thousands of iterations without settling::

    [INFO GPL-0015] Region area:                 14040.849 um^2
         2080 |   0.4259 |  9.593233e+05 |   -0.04% |  1.60e-10 |  (south_station_5)

The edge now comes from the lowest partition. Global placement of run *top-place-3* then took
10 minutes, and setup at SS with the partition's placed views improved from -233.5 ps (run
*top-gpl-6*, with the same fault) to -56.5 ps (TNS -524.5 ps), with hold at +1.1 ps at FF.

Legalization
------------

The partitions cover 93% of the core. Run *top-place-3* stopped in legalization with 3,383 spine
and station cells left over the partitions, out of reach of the legalizer::

    [INFO DPL-0034] Detailed placement failed on the following 3383 instances:
    [ERROR DPL-0036] Detailed placement failed.

That is 7.4% of the cells, within the 10% overflow at which global placement stops. Run
*top-place-4* spread to 2% overflow and let legalization reach 1,500 um. It placed every cell,
but moved them by up to 186.5 um and lengthened the wires by 26%, and the region check after the
improvement pass failed::

    [WARNING DPL-0008] Region placement check failed (108).
    [ERROR DPL-0033] detailed placement checks failed.

The improvement pass is now left out (``ENABLE_DPO = 0``). That change has not been run. The long
moves show that global placement still puts spine cells over the partitions; the spine needs its
own placement region, or blockages over the partitions during global placement, before the top's
tree and routing can follow.

.. image:: kva_top_place.png
   :width: 80%

The picture is the global placement of run *top-place-4* (partitions orange, logic blue, scan
flops green). The spine, 30.9 um wide, is packed from the south strip to the north edge, while
most of the south strip is empty: global placement drew the broadcast, merge and register logic
up the spine toward the partition pins. Holding that logic in the south strip, and the spine
stations in spine regions beside their own partitions, is the next step for the top.

Regions for the strip and the spine
-----------------------------------

Runs *top-place-5* to *top-place-10* placed the top against the views of the grown partition
(190.512 by 99.36 um), with ``make top-place`` on 4 threads. In run *top-place-5* (die 414.072 by
437.4 um, no other change) global placement drew the merge's 22,389 cells into the spine and
reverted to an iteration at 19.5% overflow::

    [WARNING GPL-0999] Revert to iter: 2527 overflow: 0.195 HPWL: 1146820298
    [INFO GPL-1012] Total routability artificial inflation: 7101.70 (+102.48%)

``top_macros.tcl`` now adds regions: the merge, register port, register bank and reset
synchronizers in the south strip above the station band (``strip_logic``), and the read, request
and record stations of the two partitions of each row in the spine beside them (``spine_row_0``
to ``spine_row_3``). The south station regions became a band along the pins.

==============  ==================================================  ===================================
run             change                                              result
==============  ==================================================  ===================================
top-place-6     station band 12 um tall                             GPL-0305 in the stitch placement:
                                                                    the outer station regions stuck
                                                                    at overflow 0.7
top-place-7     strip grown to 48.6 um (die 448.2 um tall), band    GPL-0307 in the same placement,
                24 um                                               again in the outer station regions
top-place-8     stitch placement with the fixed pins               the stitch placement converged;
                (``top_stitch.tcl``); it had run without them      the main placement's routability
                                                                    mode inflated the spine by 114%
                                                                    and diverged (GPL-0307)
top-place-9     routability mode off                               global placement converged: setup
                                                                    +2.7 ps at SS, hold +1.6 ps at FF
                                                                    on the placed views; legalization
                                                                    stopped after two hours
top-place-10    repeaters over the partitions moved to the         5,357 cells moved; legalization
                spine or strip before legalization                 with the regions still took over 40
                (``top_snap.tcl``), reach 300 by 100 um            minutes on one thread and was
                                                                    stopped
top-place-11    regions released before legalization               legal in 9 s, at most 7.2 um moved,
                                                                    HPWL +4%; setup -364.9 ps at SS
==============  ==================================================  ===================================

The routability mode was turned off because the read buses route on M6 and M7 over the
partitions, while its estimate charges them to the spine. In run *top-place-9* the stations sat
in the spine beside their partitions and the merge in the strip, but 5,306 repeaters that the
timing-driven placement added on long nets lay over the partitions, where there are no rows:

===============  ======  =====  ======
cells            strip   spine  over
===============  ======  =====  ======
merge            24,347  8      8
spine stations   6      8,559   595
repeaters        3,841   1,139  5,306
===============  ======  =====  ======

Legalization, allowed to reach 1,500 um, then searched the die one site at a time and was stopped
after two hours.

.. image:: kva_top_place9.png
   :width: 80%

The picture is the global placement of run *top-place-9*, with the stations along the spine and
the merge across the strip.

Legal placement
---------------

A trial on the resized database of run *top-place-10* showed that the regions, not the distance,
made legalization slow: with the groups and regions removed it legalized every cell in 9 s::

    total displacement      69042.5 u
    max displacement            7.2 u
    delta HPWL                    4 %

``top_snap.tcl`` now releases the regions after moving the repeaters, since global placement has
already put each group inside its region. Run *top-place-11* is the first legal placement of the
top. Its timing on the placed views, before any repair after legalization, reads -364.9 ps at SS
(TNS -5,843.9 ps), with hold at +1.6 ps at FF. The three worst paths run from the scan inputs on
the west edge to the scan inputs of the east partitions, which the functional SDC times against
400 ps at 1 GHz; they carry no data in that mode. Their constraint, and the repeaters' detours
around the partitions, are the next work.

.. image:: kva_top_place11.png
   :width: 80%

The picture is run *top-place-11* (partitions orange, logic blue, scan flops green).
