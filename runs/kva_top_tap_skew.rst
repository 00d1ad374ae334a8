kva_top H-tree tap skew
=======================

``flow/scripts/top_htree.tcl`` draws the H-tree and ``flow/scripts/report_tap_skew.tcl`` reports
the arrival at each partition's tap, the leaf groups against their target and the spread through
the hierarchy, at SS and FF. The excerpts below are from the final database of run
*top-final-12*, as ``make handoff`` writes them (``build/handoff/kva_top/tap_skew_slow.log`` and
``tap_skew_fast.log``), on the hand-off build's extraction of the top and the hand-off Liberty
of the partition of run *part-eco-11*. The leaf groups are left out (``...``). The spread over
the registers of both levels uses the partition's Liberty paths from its clock pin; flat timing
on the extracted parasitics of both levels gives a core skew of 62.4 ps at SS and 64.3 ps at FF
(record *kva_top slew repair by net class*). On the flow's extraction of the same
database (``make own-top``) the script gives the same tap skew.

Slow corner::

    corner slow, partition clock tree paths 166.5379 247.30795, insertion 206.9 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               288.8
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               292.6
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               290.2
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               290.4
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               289.7
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               290.5
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               292.4
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               288.8

    ...
    top registers 470.6 to 525.9 ps; with the partitions' registers 456.9 to 537.7 ps, skew 80.8 ps

    tap skew slow: 3.9 ps (288.8 to 292.6 ps) against 15.0 ps, PASS

Fast corner::

    corner fast, partition clock tree paths 107.56572 156.4726, insertion 132.0 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               201.0
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               204.3
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               201.1
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               201.2
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               200.7
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               201.2
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               204.0
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               200.7

    ...
    top registers 292.5 to 345.8 ps; with the partitions' registers 292.5 to 358.3 ps, skew 65.7 ps

    tap skew fast: 3.6 ps (200.7 to 204.3 ps) against 15.0 ps, PASS
