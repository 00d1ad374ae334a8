kva_top H-tree tap skew
=======================

``flow/scripts/top_htree.tcl`` draws the H-tree and ``flow/scripts/report_tap_skew.tcl`` reports
the arrival at each partition's tap, the leaf groups against their target and the spread through
the hierarchy, at SS and FF. The excerpts below are from the final database of run
*top-final-11*, as ``make handoff`` writes them (``build/handoff/kva_top/tap_skew_slow.log`` and
``tap_skew_fast.log``), on the hand-off build's extraction of the top and the hand-off Liberty
of the partition of run *part-eco-11*. The leaf groups are left out (``...``). The spread over
the registers of both levels uses the partition's Liberty paths from its clock pin; flat timing
on the extracted parasitics of both levels gives a core skew of 60.7 ps at SS and 64.6 ps at FF
(record *kva_top slew on the bus tail and the snapshot*). On the flow's extraction of the same
database (``make own-top``) the script gives the same tap skew.

Slow corner::

    corner slow, partition clock tree paths 166.5379 247.30795, insertion 206.9 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               290.1
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               292.7
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               290.3
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               287.8
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               286.8
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               289.0
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               292.2
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               289.9

    ...
    top registers 472.5 to 524.9 ps; with the partitions' registers 456.4 to 537.2 ps, skew 80.8 ps

    tap skew slow: 5.9 ps (286.8 to 292.7 ps) against 15.0 ps, PASS

Fast corner::

    corner fast, partition clock tree paths 107.56572 156.4726, insertion 132.0 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               202.3
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               204.4
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               201.4
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               199.1
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               198.2
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               199.9
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               204.0
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               202.0

    ...
    top registers 292.4 to 344.9 ps; with the partitions' registers 292.4 to 357.9 ps, skew 65.5 ps

    tap skew fast: 6.2 ps (198.2 to 204.4 ps) against 15.0 ps, PASS
