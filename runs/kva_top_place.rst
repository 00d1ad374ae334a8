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
