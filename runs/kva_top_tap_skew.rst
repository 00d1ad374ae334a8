kva_top H-tree tap skew
=======================

``flow/scripts/top_htree.tcl`` draws the H-tree and ``flow/scripts/report_tap_skew.tcl`` reports
the arrival at each partition's tap, the leaf groups against their target and the spread through
the hierarchy, at SS and FF with estimated parasitics (the clock wires on M5's resistance). The
excerpts below are from the final database of run *top-final-7*, as ``make handoff`` writes them
(``build/handoff/kva_top/tap_skew_slow.log`` and ``tap_skew_fast.log``), with the hand-off
Liberty of the partition of run *part-eco-10*. The leaf groups are left out (``...``). The
register spread here is on estimated wires; on extracted parasitics of both levels flat timing
gives 54.7 ps at SS and 53.0 ps at FF (record *kva_top routed on the slew repair*). On the
sign-off extraction of the same database the script gives 6.6 ps of tap skew at SS and 5.1 ps at
FF (record *kva_top spine broadcast stations*), and it now reads the extraction in the hand-off
build too.

Slow corner::

    corner slow, partition clock tree paths 166.5379 247.30795, insertion 206.9 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               304.5
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               304.2
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               303.9
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               303.5
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               304.0
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               305.0
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               304.2
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               303.9

    ...
    top registers 494.6 to 564.3 ps; with the partitions' registers 470.7 to 564.3 ps, skew 93.6 ps

    tap skew slow: 1.4 ps (303.5 to 305.0 ps) against 15.0 ps, PASS

Fast corner::

    corner fast, partition clock tree paths 107.56572 156.4726, insertion 132.0 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               206.8
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               206.6
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               206.5
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               206.2
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               206.3
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               206.7
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               206.4
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               206.2

    ...
    top registers 307.0 to 345.2 ps; with the partitions' registers 307.0 to 362.9 ps, skew 55.9 ps

    tap skew fast: 0.6 ps (206.2 to 206.8 ps) against 15.0 ps, PASS
