kva_top clock tree
==================

Run *top-cts-1* built the top's clock tree on the legal placement of run *top-place-11*, against
the views of the routed partition of run *part-route-8*, with ``make top-cts`` on 8 threads. It
ran in 4 minutes 36 seconds. ``top_htree.tcl`` draws the H-tree before the tree builder, and
``top_leaves.tcl`` balances the leaf trees and repairs timing after it.

H-tree
------

The trunk rises from the ``clk`` pin at the middle of the south edge up the spine, splits to the
row pairs and then to the rows, and ends in one tap buffer at each partition's clock pin::

    top_htree: spine at x 207.036, rows at y 99.180 198.540 297.900 397.260, pairs at 148.860 347.580, center at 248.220; clk pin at 207.036 0.120
    top_htree: 22 H-tree buffers, trunk of 3 segments over 246.1 um

The tap-skew report (``flow/scripts/report_tap_skew.tcl``, one session per corner, placement
parasitics) gives the arrival at each tap:

=========  ==========  ==========
partition  SS, ps      FF, ps
=========  ==========  ==========
u_pc0      291.9       198.0
u_pc1      292.2       198.2
u_pc2      292.0       198.1
u_pc3      292.8       198.4
u_pc4      292.3       197.9
u_pc5      291.5       197.6
u_pc6      291.8       197.7
u_pc7      291.7       197.7
=========  ==========  ==========

Tap skew is 1.2 ps at SS and 0.9 ps at FF, against 15 ps. These figures rest on estimated wires,
and the routed tree has not been timed.

Leaf trees
----------

Each partition's spine stations hang on that partition's tap through a tree balanced to the
partition's insertion delay (185.9 ps at SS), so their target is 477.9 ps. The stations land
within -11.8 to +6.5 ps of it. The south strip has its own tree off the trunk, and there the gated
registers miss the target::

    strip                       2949     475.2     490.6     515.5        +12.7
    strip_gates                 2715     499.3     542.1     650.1        +64.2
    top registers 461.7 to 650.1 ps; with the partitions' registers 414.2 to 650.1 ps, skew 235.8 ps

So the skew through the hierarchy is 235.8 ps at SS, against 100 ps, and the latest register is at
650.1 ps, against 595 ps. Both misses come from the strip's gated trees (the merge's clock gates),
which the leaf balancing does not pull in.

Timing after the tree
---------------------

========================  ============
figure                    top-cts-1
========================  ============
setup SS, WNS / TNS ps    -350.3 / -7,503.8
setup FF, WNS ps          -202.3
hold SS, WNS ps           -60.8
hold FF, WNS / TNS ps     -71.7 / -30,883.4
hold buffers              12,428 (10.32% of cell area, against 8%)
cells                     69,089, 8,778.4 um2, SLVT 0.4%
========================  ============

The worst setup paths are the scan inputs on the west edge that feed the east partitions' scan
inputs across the die, as after placement. Hold repair spent 12,428 buffers and still left
-71.7 ps at FF. The hold paths have not been read in detail for this run.

Global route
------------

Run *top-grt-1* started the global route of this database on 8 threads (signals on M2 to M7). It
did not converge. The congestion reports counted 8,626 congested gcells after the fifth extra
iteration and 8,206 after the tenth, with a total overflow of 10,372. The congestion lay in the spine
and along the partitions' spine edges (x 150 to 250 um, y 50 to 250 um), where the read buses of
every channel meet the stations. The run was stopped there. The plan routes each bus up on M7
over its own column and across on M6 at its row. Layer assignment that holds the buses there,
instead of running them up the spine, has not been written.

What was not run
----------------

Detailed routing, the final database and GDS of the top, and its sign-off run. The
scan inputs' functional constraint, the strip's gated leaf trees and the hold volume are the next
work before routing.
