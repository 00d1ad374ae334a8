kva_top H-tree tap skew
=======================

``flow/scripts/top_htree.tcl`` draws the H-tree and ``flow/scripts/report_tap_skew.tcl`` reports
the arrival at each partition's tap, the leaf groups against their target and the spread through
the hierarchy, at SS and FF with estimated parasitics (the clock wires on M5's resistance). The
excerpts below are from the tree stage of run *top-cts-12* (``build/flow/kva_top/reports``),
with the views of the routed partition of run *part-eco-3*. They are not from a final database:
no top has been routed since run *top-route-3*, whose final database gave 0.6 ps at SS and 0.5 ps
at FF.

Slow corner::

    corner slow, partition clock tree paths 150.22914 232.24585, insertion 191.2 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               304.3
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               304.0
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               303.9
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               303.2
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               303.8
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               304.7
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               304.0
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               303.8
    ...
    top registers 477.4 to 542.4 ps; with the partitions' registers 454.2 to 542.4 ps, skew 88.2 ps

    tap skew slow: 1.6 ps (303.2 to 304.7 ps) against 15.0 ps, PASS

Fast corner::

    corner fast, partition clock tree paths 98.78288 147.591, insertion 123.2 ps

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               206.7
    u_pc1  clkbuf_htree_tap_u_pc1     clk_tap_u_pc1               206.5
    u_pc2  clkbuf_htree_tap_u_pc2     clk_tap_u_pc2               206.4
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               206.0
    u_pc4  clkbuf_htree_tap_u_pc4     clk_tap_u_pc4               206.1
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               206.6
    u_pc6  clkbuf_htree_tap_u_pc6     clk_tap_u_pc6               206.2
    u_pc7  clkbuf_htree_tap_u_pc7     clk_tap_u_pc7               206.1
    ...
    top registers 296.6 to 355.6 ps; with the partitions' registers 296.6 to 355.6 ps, skew 59.0 ps

    tap skew fast: 0.7 ps (206.0 to 206.7 ps) against 15.0 ps, PASS
