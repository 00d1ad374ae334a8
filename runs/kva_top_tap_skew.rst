kva_top H-tree tap skew
=======================

``flow/scripts/top_htree.tcl`` draws the H-tree and ``flow/scripts/report_tap_skew.tcl`` reports
the arrival at each partition's tap, the leaf groups against their target and the spread through
the hierarchy, at SS and FF. The excerpts below are from the final database of run
*top-final-10*, as ``make handoff`` writes them (``build/handoff/kva_top/tap_skew_slow.log`` and
``tap_skew_fast.log``), on the hand-off build's extraction of the top and the hand-off Liberty
of the partition of run *part-eco-11*. The leaf groups are left out (``...``). The spread over
the registers of both levels uses the partition's Liberty paths from its clock pin; flat timing
on the extracted parasitics of both levels gives a core skew of 65.9 ps at SS and 68.6 ps at FF
(record *kva_top snapshot in the strip*). On the sign-off command's extraction of the same
database the script gives the same tap skew.

Slow corner::

    corner slow, partition clock tree paths 166.5379 247.30795, insertion 206.9 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               290.0
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               293.6
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               296.2
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               295.9
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               294.8
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               295.7
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               293.3
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               289.9

    ...
    top registers 470.8 to 530.1 ps; with the partitions' registers 460.2 to 541.0 ps, skew 80.8 ps

    tap skew slow: 6.3 ps (289.9 to 296.2 ps) against 15.0 ps, PASS

Fast corner::

    corner fast, partition clock tree paths 107.56572 156.4726, insertion 132.0 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               202.4
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               205.4
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               207.2
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               206.7
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               205.7
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               206.5
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               205.1
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               202.1

    ...
    top registers 291.2 to 350.6 ps; with the partitions' registers 291.2 to 361.6 ps, skew 70.4 ps

    tap skew fast: 5.1 ps (202.1 to 207.2 ps) against 15.0 ps, PASS
