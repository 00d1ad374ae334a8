kva_top strip density
=====================

The first detailed-routing pass of run *top-route-3* left 52,830 markers, 34,242 of the first
42,397 with a place in the south strip, most on M3 and M2, while its global route had reported no
overflow. The marker report of that run was not kept, so the strip was read on the tree-stage
database of run *top-cts-10*, which has the same floorplan and placement settings.

Cause
-----

The strip has room and tracks to spare. Its 42,000 cells fill 27% of it, and the worst cut across
it carries 1,049 wires against about 2,168 tracks (document *Floorplan and clocking*, section Top
level). The cells are not spread over it, though. The merge, the register port and the reset
synchronizers are held in a region of the upper 22.6 um of the strip, 57.5% full at global
placement, and repair, the hold cells and the repeaters moved off the partitions add to the same
band. ``flow/scripts/density_map.tcl`` counts cell area and pins in 5.4 um bins and
``flow/scripts/heat_png.py`` draws them (black is over 40 pins per um2)::

    run            strip bins over 70% full   hottest bin      most pins per um2
    top-cts-10     98                         104%             48.8
    top-place-24   9                          89%              23.1

.. image:: kva_top_strip_pins_cts10.png
   :alt: pins per um2 in the south strip, run top-cts-10

At 10.8 um bins the hottest reach 99% and 39 pins per um2. Pin access on M2 and M3 in those bins
is what the global router's reserves of 0.25 on M2 and 0.1 on M3 did not count.

Spreading the strip in global placement
---------------------------------------

A station band of 12 um instead of 24 gave the strip logic a region of 34.6 um (32% full), and the
placement density went from 0.60 to 0.50 with a site of padding. Global placement did not finish
on it:

==============  ==============================================================  ==================
run             change                                                          result
==============  ==============================================================  ==================
top-place-18    band, density and padding                                       went back to a
                                                                                snapshot at 24.9%
                                                                                overflow (75% in
                                                                                the strip,
                                                                                GPL-0999)
top-place-19    no return to a snapshot (``-disable_revert_if_diverge``)        GPL-0307
top-place-20    no timing-driven weights                                        GPL-0307
top-place-21    ``-skip_initial_place``                                         GPL-0307, the strip
                                                                                still starts at 97%
top-place-22    the stock step's ``-force_center_initial_place`` left out       GPL-0307
top-place-23    the scan stitch's placement taken to 2% overflow                GPL-0305 (NaN step)
top-place-24    the scan stitch's placement at 10%, the stock step moving no    setup -3,094.2 ps,
                cell                                                            TNS -975,086 ps
==============  ==============================================================  ==================

In every run the small regions (stations, spine rows) settled within 300 iterations while the
strip logic still overflowed by 75 to 95%, and the wire length then grew as it spread, which the
placer takes for divergence::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
    to minimum,and the HPWL has significantly worsened.

Run *top-place-24* spread the strip evenly (picture below), but placed by wire length alone it
stretched small units such as ``u_bc_tx`` across the strip, and its worst path took 25 repeaters
to cross it. The change was taken back.

.. image:: kva_top_strip_pins_place24.png
   :alt: pins per um2 in the south strip, run top-place-24

Fix in this run
---------------

Run *top-place-25* keeps the placement of run *top-place-17* and legalizes every cell with a free
site on each side (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), and the global router reserves
0.5 of M2, 0.3 of M3 and 0.2 of M4 and M5, so that the pin access that it left out is counted.
It is also the first top built on the partition abstract whose obstruction is one fixed box.
Its own global placement also went back to a snapshot, at 19.2% overflow (GPL-0999, iteration
290), as the placements of this floorplan before it did, and legalization then moved no cell
further than 14.4 um. The padding did not spread the strip: after legalization 82 of its 5.4 um
bins are over 70% full, against 98 after the tree of run *top-cts-10*.

==================================  ==============  ==============
figure                              top-cts-10      top-cts-11
==================================  ==============  ==============
setup at SS, estimated wires        -1.3 ps         -1.9 ps
hold at FF                          -2.1 ps         +1.8 ps
cell area                           8,354 um2       8,355 um2
hold buffers                        4.28%           4.27%
tap skew, SS and FF                 0.6, 0.5 ps     0.6, 0.6 ps
top registers at SS                 470.7-522.1 ps  468.5-522.0 ps
==================================  ==============  ==============

Global route
------------

Run *top-grt-7* routes run *top-cts-11* with the larger reserves. It no longer finds the strip
free. The congestion reports list the congested global-route cells at every fifth of the 30 extra
iterations (``flow/scripts/marker_map.py`` sorts them by area)::

    iteration   congested   over a partition   strip   channels   spine
    5           2,310       1,351              577     376        6
    10          1,054       331                333     387        3
    15          1,312       724                351     235        2
    20          1,076       496                342     236        2

Runs *top-grt-5* and *top-grt-6*, with the earlier reserves, had 974 and 1,676 at iteration 5.
The count stopped falling, each iteration took seven minutes by then, and the run was stopped
after 21 iterations (1 h 20 min), with no timing and no detailed route.

.. image:: kva_top_grt7_congestion.png
   :alt: congested global-route cells at iteration 20 of run top-grt-7, 10.8 um bins

The picture shows three places. In the strip the congestion lies around the foot of the spine,
where the query, register and result ports and the strip logic meet (x 170 to 230 um). In the
channels it lies where a column of buses crosses a channel and the buses of the row above turn
toward the spine on M6, at about x 146 um (between rows 0 and 1) and x 100 um (between rows 1 and
2) in the west column and at the mirrored places in the east, and over partition PC1 along the
height where its buses turn (y about 288 um). The detailed router's
markers of run *top-route-3* lay in the strip and the spine, and this run's reserves now show the
strip as congested before any detailed routing.

Spreading the strip after global placement
------------------------------------------

The log of run *top-place-25* shows why the strip stays packed even when global placement ends.
The strip logic's region starts with a density penalty of about 1e-13 against 1e-11 in the other
regions and stays above 95% overflow for 150 iterations. At iteration 290 the other cells (the
top-level region) diverge, and the placer goes back to that iteration with the strip still at
48% overflow. So the strip was never spread, whatever its density setting.

``flow/scripts/top_spread.tcl`` spreads it afterwards. On a copy of the global-placement database
of run *top-place-25*, each variant fixed what it did not move and ran global placement without
its initial placement and without timing weights. Bins are 5.4 um, in the strip; setup is on
estimated wires with ideal clocks, before any repair:

=============  ====================================================  =========  =========  =====  ======  ==========
run            what moves, region, density                            bins >50%  bins >70%  worst  pins    setup, ps
=============  ====================================================  =========  =========  =====  ======  ==========
top-place-25   global placement's snapshot, as the flow left it       123        80         280%   106.5   -58.0
top-spread-1   strip logic and every top-level cell, 0.60             160        11         103%   32.7    -264.0
top-spread-2   strip logic only, 0.60                                 170        21         99%    41.7    -129.6
top-spread-3   strip logic, region down to 3 um, 0.50                 135        31         140%   46.2    -194.6
top-spread-4   strip logic, region down to 3 um, 0.40                 81         22         130%   42.7    -127.1
top-spread-5   as 4, and the free cells inside the region, 0.45       63         28         132%   40.1    -109.7
top-spread-6   as 5, 0.40                                             65         28         127%   38.8    -120.4
=============  ====================================================  =========  =========  =====  ======  ==========

In *top-spread-1* the placer's buffers on the bus wires moved with the strip and one wire grew to
907 ps. Where the region reached down over the station band (3 to 6), the strip logic spread onto
the fixed stations, and the bins over 100% are those of the stations under PC3's pins
(x 178 um). The flow therefore takes the station band from 24 to 12 um, so that the region of the
strip logic (34.6 um) does not overlap the stations, and spreads as in *top-spread-5* at 0.45.

.. image:: kva_top_spread_before.png
   :alt: cell area share in the south strip, run top-place-25 after global placement

.. image:: kva_top_spread_after.png
   :alt: cell area share in the south strip, run top-spread-5

Cell area share in the strip (0 to 100%, 5.4 um bins, x 0 to 414 um, y 0 to 54 um), run
*top-place-25* above and *top-spread-5* below. The spread strip logic forms one even band at
40 to 50% around the foot of the spine; the dark spots left are the south stations.

Runs *top-place-26*, *top-cts-12* and *top-grt-8* build the top with the spread, the 12 um band
and 10.8 um channels, on the views of the routed partition of run *part-eco-3*:

==================================  ===================  ===================
figure                              top-cts-11           top-cts-12
==================================  ===================  ===================
strip bins over 70%, after the tree 98 (run top-cts-10)  12
fullest strip bin                   104% (top-cts-10)    88.6%
most pins per um2                   48.8 (top-cts-10)    29.1
setup after placement, SS           -160.4 ps            -205.1 ps
setup after the tree, SS            -1.9 ps              -12.2 ps
hold after the tree, FF             +1.8 ps              +9.3 ps
hold buffers                        4.27%                6.28%
top registers, SS                   468.5 to 522.0 ps    477.4 to 542.4 ps
skew through the hierarchy, SS      133.6 ps             88.2 ps
skew through the hierarchy, FF      89.1 ps              59.0 ps
tap skew, SS and FF                 0.6 and 0.6 ps       1.6 and 0.7 ps
==================================  ===================  ===================

The spread costs wire: the merge's stages now reach across up to 80 um (a fan-out net of
``u_merge/s3_mag[8]`` spans x 67 to 147 um), which is the worse setup after placement and the
larger share of hold buffers. The skew through the hierarchy of run *top-cts-12* is measured with
the routed partition's views of run *part-eco-3*, whose registers lie within 30.8 ps.

Run *top-grt-8* routes run *top-cts-12* globally with the reserves of run *top-grt-7*. Its
congested cells, counted by ``flow/scripts/marker_map.py`` at every fifth extra iteration::

    iteration   congested   over a partition   strip   channels   spine
    5           401         194                0       202        5
    10          299         100                0       199        0
    15          215         80                 0       133        2
    20          224         112                0       111        1
    25          9           6                  0       3          0
    30          10          10                 0       0          0

The strip has no congested cell at any iteration (577 at the fifth in run *top-grt-7*), and the
channels fall from 202 to none. The global route took 1 h 20 min (GRT-0303). It ended with an overflow of 7 on M6 (13% of M6 used), over the
partitions beside the spine where a row's buses turn toward it over a crossing column
(x 143 to 190 um), and the stage then stopped in the flow's next incremental route, which allows
no congestion (GRT-0116), so it has no database and no timing. Run *top-grt-9*, with a reserve of
0.05 on M6 in place of 0.1, reported the same M6 resources (19.33% below the raw tracks) and the
same congested cells at iterations 5, 10, 15 and 20, and was stopped. The stage now lets every
incremental route after the global route end with the overflow that the global route allowed
(``top_grt_prepare.tcl``), and M6 keeps 0.1.

.. image:: kva_top_grt8_congestion.png
   :alt: congested global-route cells at iteration 5 of run top-grt-8, 10.8 um bins

Congested cells at the fifth extra iteration of run *top-grt-8* (10.8 um bins, black at 20 or
more): what is left are the crossings in the lowest channels beside the spine.

Run *top-grt-10* routes the same tree-stage database with the stage's incremental routes allowed
to end congested. Its global route took 1 h 10 min (GRT-0303). The stage's timing repair then
read setup -1,297.2 ps at SS on global-route parasitics, on 812 endpoints, the worst at
``u_merge/g_input[0].u_station/out_data[51]``, the merge's input station for PC0's partial
outputs. On placement parasitics the same path, from PC0's spine station down the spine through
seven buffers and repeaters, meets by +26.0 ps. So the global route gives these spine wires far
more delay than the placement estimate; whether they took low layers or detours was not read.
The repair had not moved the worst slack after 1,410 iterations (TNS -110.6 ns at the endpoints)
when the run was stopped, with no database and no detailed route.

Not checked
-----------

No detailed route ran on this placement, so the marker count that the padding and reserves give
is not known. The marker report of run *top-route-3* was not kept, so the congestion map is not
set beside that run's markers, only beside its area counts.
