kva_top strip clock
===================

These runs follow the first full sign-off of run *top-route-3* and attack three of its causes:
the south strip's late clock, the hold buffers on the read-beat inputs and the unbuffered scan
wires. Every run starts from synthesis of the top with the partition's views, which obstructed
the whole die (the placed and the routed partition gave the same LEF, checked with ``diff``).
No run of this record reached detailed routing, so there is no new layout picture and no new
sign-off figure of a routed top.

Sign-off of run top-route-3 with every miss listed
--------------------------------------------------

``signoff run signoff/kva_top.toml -j 6`` on the final database of run *top-route-3*, with the
pending list brought up to date first (own-check rows of passing checks removed, the macros row
added). It ran on cores 9 to 14 beside the flow, in a checkout of its own with copies of the
top's and the partition's results, and took 2 h 35 min::

    SIGNOFF OPEN kva_top (not signed off): 21 passed; open: macros, routing, ir, drc, lvs, slack,
    clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

Every failing item falls under a pending row. Its figures equal those of the first full run
(setup -228.7 ps and hold -39.6 ps, IR drop 2.20%, 2,269 shorts, port skew 51.9 ps, clock slew
75.9 ps), and mutants catch 27 of 30 and 17 of 20, the survivors being those listed in the
verification plan. The run was not made with ``--record``, so ``runs/signoff.csv`` still holds
the first run's figures.

Causes read from run top-route-3
--------------------------------

The final timing report (``timing_final.log``) of run *top-route-3* shows where the strip's clock
went late. The return branch came down from the middle of the array in three stages, and the
strip's half buffer then drove 190 um of wire to the zone heads::

     49.5  193.0 ^ clkbuf_htree_return_0/Y (BUFx16f_ASAP7_75t_L)
     35.7  228.6 ^ clkbuf_htree_return_1/Y (BUFx16f_ASAP7_75t_L)
     39.3  267.9 ^ clkbuf_htree_return_2/Y (BUFx16f_ASAP7_75t_L)
    130.2  398.1 ^ clkbuf_htree_strip_0/Y (BUFx16f_ASAP7_75t_L)

The strip started 105 ps after the taps (292.7 ps at ``u_pc3/clk``), so that the gated strip
registers, a clock gate and a tree later again, came up to 100 ps after the leaf target with no
delay stage to remove. ``top_htree.tcl`` now takes the return branch from the trunk's first
repeater and brings it down beside the trunk in three short stages, so that every strip group
starts early and gets delay stages like the spine stations.

The scan-output ports had no buffer because ``top_buses.tcl`` removed every buffer whose driver
chain starts at a partition, the flow's output port buffers included. It now keeps any buffer
that drives a port.

The hold buffers sit almost all on the read-beat inputs (8,529 of 10,094 in run *top-cts-8*,
about four a bit). The inputs' 0 ps hold budget is referred to the register nearest the mean
clock, and with 5% OCV on about 490 ps of clock on each side a read-beat register needs about
50 ps of data delay at SS. ``BUFx2`` was the only buffer the repair could use, since the
platform's ``*xp*`` pattern also bars the hold cells (``HB1xp67`` to ``HB4xp67``). The tree
stage's hook now frees them before its repair, and it repairs hold to 10 ps instead of 20.

Runs
----

==============================  ==============  ==============  ================  ==============
figure                          top-cts-4       top-cts-8       top-cts-9         top-place-16
==============================  ==============  ==============  ================  ==============
setup SS, WNS ps                -215.7          -2.5 (a)        -14.2             -10.3
setup SS, TNS ps                -2,553          n/a             -39.5             -38.6
hold FF, WNS ps                 -46.9           n/a             -1.6              +1.4
cell area, um2                  8,825           8,709           8,330             7,635
hold buffers                    n/a             10,094          3,497             n/a
hold buffer share               10.05%          8.45%           4.28%             n/a
top registers, SS, ps           up to 642.6     n/a             473.8 to 529.9    n/a
through the hierarchy, SS, ps   196.9           n/a             133.6             n/a
tap skew SS, FF, ps             0.6, 0.6        n/a             1.0, 0.7          n/a
==============================  ==============  ==============  ================  ==============

(a) The worst slack that the tree hook reports over both corners.

Run *top-place-16* placed the top with the partition scan pins at the height of their own
partition's scan pins, so that each wire runs straight across. Setup at placement went from
-128.3 ps (run *top-place-15*) to -10.3 ps, since the scan-input wires no longer set it.

Runs *top-cts-7* to *top-cts-9* built the tree on that placement. Run *top-cts-7* kept the
hold margin of 20 ps, and its repair reported 10,630 hold buffers on 5,315 endpoints. It was
stopped at global route. Run *top-cts-8* repaired to 10 ps (2,981 endpoints, 10,094 ``BUFx2``
hold cells, 8.45% of the cell area) and was stopped too. Run *top-cts-9* freed the hold cells::

    top_leaves: taps at 297.3 to 298.2 ps, leaves to 490.9 ps
    top_leaves: strip_2, 5 stages of 24.4 ps, 605 registers at 483.6 to 500.5 ps, mean 490.8
    top_leaves: strip_2_gates, 2 stages of 24.2 ps, 1099 registers at 475.5 to 505.3 ps, mean 492.7
    top_leaves: strip_1_gates, 2 stages of 24.3 ps, 1186 registers at 472.3 to 508.6 ps, mean 490.9
    hold buffers 3497, 356.9 um2 (4.28% of cell area)

Every group of the top now lies within 56 ps (473.8 to 529.9 ps at SS), and the latest
register of the top comes 113 ps earlier than in run *top-cts-4*. Through the hierarchy the
tap-skew report reads 424.0 to 557.7 ps at SS (133.6 ps) and 285.6 to 374.6 ps at FF
(89.1 ps). At SS the spread is now the partition's own: its view gives 127 to 260 ps from its
clock pin to its registers, so that 100 ps cannot be met at the top alone. These figures are on
estimated wires; flat timing on a routed top has not been run with this tree.

Run *top-grt-5* failed. Its global route took 1 h 42 min and ended its 30 congestion
iterations with 25 overflows, where run *top-grt-4* had none after 15, and the stock
incremental route after the power recovery stops on any overflow::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The overflows lie in the channels west of the spine and at the partitions' pin rows just west
of the spine edge, and the nets there include the new scan-input wires of ``u_pc1`` and
``u_pc6``::

    srcs: net:spine_po_data\[119\] net:spine_req_data\[48\] net:net11028 net:net23119
    comment: capacity:3 usage:4 overflow:1
    bbox = (188.6700, 344.8500) - (189.2400, 345.4200) on Layer -

The cells in the channels were nearly the same as in run *top-route-3* (2,376, 1,489 and 916,
nearly all bus repeaters). The new wires on M6, which end among the bus pins at the partitions'
spine edges, were taken as the cause, and the scan pins went back to the middle of the west
edge. Run *top-grt-6* (below) showed that this was not the main cause: with the pins back in the
middle, its global route reported 1,676 congested cells after 5 iterations and 744 after 10,
against 974 and 823 in run *top-grt-5*.

What both runs share is the new abstract. The one that the routed top was built on obstructed
1.296 to 190.512 um by 0.139 to 98.303 um (the placed one 0.9 um lower), so the top could route
on M1 to M5 in a strip of about 1 to 2 um above each partition's core, beside each channel of
6.48 um. The whole-die box took that strip away, and the overflows sit in the channels. The views
now obstruct a fixed box, the core widened to the die's south and east edges and 0.1 um above the
core, which still gives the placed and the routed partition the same abstract. That box has not
been through a global route yet.

Run *top-place-17* placed the top again with the scan pins back in the middle, and run
*top-cts-10* built the tree on it with the other changes kept, both on 12 threads. Placement is
back at -128.3 ps on the scan-input wires, and the tree stage's setup repair brings the worst
path to -1.3 ps::

    cells 58676, area 8353.8 um2, RVT 36069, LVT 22011, SLVT 596 (1.0%)
    hold buffers 3501, 357.3 um2 (4.28% of cell area)
    setup slow: WNS -1.3 ps, TNS -1.3 ps
    hold  fast: WNS -2.1 ps, TNS -2.9 ps
    top registers 470.7 to 522.1 ps; with the partitions' registers 424.1 to 557.7 ps, skew 133.6 ps
    tap skew slow: 0.6 ps (297.6 to 298.2 ps) against 15.0 ps, PASS
    tap skew fast: 0.5 ps (201.3 to 201.8 ps) against 15.0 ps, PASS

Run *top-grt-6* routed that tree globally. It was stopped in its 11th congestion iteration,
with 744 congested cells at its 10th, once the abstract's box had been changed (see above).
