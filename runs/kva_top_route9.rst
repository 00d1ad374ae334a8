kva_top register port repair and H-tree spacing
===============================================

The top was built again from synthesis after the register port's repair and two changes to the
tree stage, on a new build machine, with the partition built again from synthesis beside it. This
record covers the partition's rebuild (runs *part-place-8* to *part-eco-11*), the top's build
(runs *top-place-30*, *top-cts-16*, *top-grt-20*, *top-route-9* and *top-final-9*, without the
top's ECO) and the sign-off command's timing checks on it.

Changes
-------

- RTL (commit b9e21a7). The register port completes an access only on the core side's
  acknowledge, so an access made in or just after a core reset is served after it instead of
  being acknowledged and dropped. The broadcast unit keeps a configuration snapshot (25 register
  banks of 520 flops in all, loaded on ``step_start``), so no register write waits for a query and
  ``config_hold`` is gone.
- Tree stage (``top_leaves.tcl``). A register over 60 um from its leaf buffer moves to the nearest
  leaf that carries the same clock, or beside it, and the rule runs again after the stage's last
  legalization. Run *top-final-8* had left ``part_rst_pipe[5]`` 74 um from its leaf (clock slew
  78.2 ps at TT).
- H-tree (``top_htree.tcl``). The H-tree's nets get triple spacing on M4 to M7, where they had
  double spacing on M6 and M7 only, to keep the broadcast feeds off the trunk's neighbouring
  tracks.

Partition
---------

The partition was built again from synthesis on 7 threads by the same flow (runs *part-place-8*
to *part-eco-11*). Every stage's figures equal those of runs *part-place-7* to *part-eco-10*:
54,312 cells and 6,678.6 um2 at the end, setup +0.9 ps at SS, no marker after the route. On this
machine the route took 2,611 s and the ECO 1,503 s (1 h 37 min and 67 min before). Its full
sign-off run with the repaired testbench ends in SIGNOFF PASS (29 checks passed, 40 min on three
cores).

Build
-----

==============  ==========================================================================
run             result
==============  ==========================================================================
top-place-30    synthesis 50 s, floorplan 53 s, global placement 703 s, placement 219 s,
                on 8 threads; setup -130.8 ps before the tree (ideal clocks); 55,843
                cells, 8,124.7 um2 (7,892 um2 in run *top-place-29*)
top-cts-16      502 s; three registers moved to another station's leaf
                (``spine_error[3]`` 65.2 to 9.7 um, ``g_channel[1].u_req_spine/queue_valid[0]``
                63.5 to 8.0 um, a PC6 broadcast register 67.0 to 11.3 um), none left beyond
                60 um after the last legalization; taps 305.1 to 306.1 ps at SS; setup
                -48.8 ps (``scan_out[0]`` from ``u_pc0``), hold +0.5 ps at FF
top-grt-20      5,859 s on 8 threads; overflow 294 after the five extra iterations (M6 173,
                M2 67, M4 50); slew repair 1,106 misses, 1,662 buffers on 1,056 nets; 63
                setup and 398 hold buffers; setup -17.6 ps at SS (``q_data[55]`` into the
                broadcast unit), hold +0.6 ps at FF; 65,347 cells, 9,574.6 um2
top-route-9     9,690 s on 12 threads (peak 29.9 GB); 5 markers left after 20 passes
top-final-9     372 s, without the top's ECO; on the flow's extraction setup -21.3 ps at SS
                and hold -10.2 ps at FF
==============  ==========================================================================

The overflow lies mostly in the spine beside PC0 and PC1 (x 160 to 200 um, y 120 to 160 um),
and 72 of the 234 congested cells in the report carry nets of the configuration snapshot, which
the placer put in the spine between the register file in the strip and the stations. Placing the
snapshot's banks in the strip beside the register file, as the register file itself is, would
take them out of the spine; that was not tried.

The detailed route's passes:

==========  =========  ==========
pass        markers    time
==========  =========  ==========
0           19,097     19 min
1           2,864      26 min
2           1,867      10 min
3           390        9 min
4           338        6 min
5           238        7 min
6           206        6 min
7           160        6 min
8           148        4 min
9           128        10 min
10          89         5 min
11          44         9 min
12          25         5 min
13          21         3 min
14          8          7 min
15          8          2 min
16          5          11 min
17          15         10 min
18          5          1 min
19          5          1 min
==========  =========  ==========

The five markers (two shorts on M2, three spacing faults on M3 and M4) lie within 3 um of
(190.2, 153.5) um, among the snapshot's nets in the congested spine.

.. image:: kva_top_route9.png
   :width: 60%

The picture shows the final database of run *top-final-9* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``). The snapshot's scan flops (green) sit in the spine at the
channel above PC0 and PC1.


H-tree coupling
---------------

``scripts/spef_coupling.py`` on the sign-off command's FF extraction (the flow's extraction gives
the same figures), total capacitance with the coupling part in parentheses:

==================  ====================  ====================  ====================
net                 top-final-7           top-final-8           top-final-9
==================  ====================  ====================  ====================
clk_htree_trunk_2   10.9 fF (4.1)         19.2 fF (14.7)        10.3 fF (3.8)
clk_htree_center    29.8 fF (13.4)        42.2 fF (32.7)        27.3 fF (12.3)
clk_htree_pair_0    16.7 fF (8.8)         18.3 fF (11.1)        14.1 fF (6.5)
==================  ====================  ====================  ====================

The triple spacing brings the trunk back to run *top-final-7*'s load. The largest partner of
``clk_htree_center`` is now one net of the PC0 broadcast station at 2.7 fF (9.0 fF to a PC7
station net before). The script was seen to fail on a file with no net section, on a pattern
that matches no net and on a capacitor line with six fields.

``report_tap_skew.tcl`` on the flow's extraction: tap skew 7.2 ps at SS (taps at 284.8 to
292.1 ps) and 4.8 ps at FF (198.3 to 203.1 ps), against 12.7 and 11.4 ps in run *top-final-8*
(345.9 to 358.5 ps at SS).

Sign-off timing checks
----------------------

``signoff run signoff/kva_top.toml --only corners,parasitics,slack,electrical -j 10`` ran on the
final database (123 s), and ``--only corners,parasitics,clocks`` in a run of its own. ``corners``
and ``parasitics`` pass; ``slack`` and ``electrical`` are open.

=======================  ================  ================  ================
figure                   top-final-7       top-final-8       top-final-9
=======================  ================  ================  ================
setup at SS              -38.9 ps (35)     -48.8 ps (25)     -21.3 ps (38)
hold at FF               -4.1 ps (8)       -39.6 ps (457)    -10.2 ps (22)
hold at TT               passes            -27.3 ps (145)    passes
hold at SS               passes            -6.2 ps (3)       passes
slew pins over, SS       651               283               298
worst slew, SS           505.8 ps          436.4 ps          542.7 ps
slew pins over, TT, FF   164, 115          14, 6             71, 62
cell area                8,613 um2         9,062.9 um2       9,574.6 um2
=======================  ================  ================  ================

The hold misses between the south strip and the spine stations shrink to 22 endpoints (worst
``g_channel[4].u_rd_south/out_data[58]`` into ``u_rd_spine``, -10.2 ps). Setup now misses inside
the merge, from ``element[0]`` to ``s1_pair[3]`` (-21.3 ps, both in the strip), and on two query
inputs (``q_data[6]``, -19.3 ps). The worst slew is ``u_pc4/scan_in[0]`` (542.7 ps) and the
merge's input stations, and more pins miss at TT and FF than in run *top-final-8*. These are left
to the top's ECO, which did not run.

The ``clocks`` check, in its run of its own (1,279 s), passes 14 of 16 items, port skew among
them. ``part_rst_pipe[5]`` no longer misses. Clock slew misses at TT on one pin of 10,482,
``u_bc_tx/g_step[0].u_len_step/q[1]`` (66.7 ps against 60 ps), a flop of the configuration
snapshot under its clock gate in the congested spine.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off parasitics of this database and of the partition's
full sign-off run (``KVA_SIGNOFF_TOP`` set to the timing checks' folder):

=========================  ==========================  ==========================
figure                     top-final-8                 top-final-9
=========================  ==========================  ==========================
setup, func SS             -45.3 ps                    -32.5 ps
hold, FF (func, shift)     -37.2 ps, -37.2 ps          -7.9 ps, -7.9 ps
core skew, func SS, FF     108.6 ps, 102.5 ps          68.2 ps, 69.0 ps
core skew, shift SS, FF    99.3 ps, 94.0 ps            55.9 ps, 59.5 ps
latest register, SS        642.7 ps, 637.1 ps (shift)  573.7 ps, 568.0 ps (shift)
crossings                  setup 309.7, hold 37.3 ps   setup 176.4, hold 31.9 ps
=========================  ==========================  ==========================

Core skew and insertion delay are within their limits of 100 ps and 595 ps again, and every
crossing meets. The worst setup paths are ``q_data[6]`` and ``q_data[55]`` into the broadcast
unit (-32.5 and -25.1 ps, measured from the partitions' mean arrival) and the merge (-21.3 ps).

Snapshot in the strip (run *top-place-31*)
------------------------------------------

``top_macros.tcl`` now puts the snapshot's banks in the strip region with the register file. The
top was placed again with it in a build folder of its own (8 threads, global placement 486 s,
placement 184 s): the snapshot's 2,180 cells lie at y 26 to 48 um, in the strip, and setup before
the tree is -106.5 ps (TNS -2,088 ps) against -130.8 ps (-6,940 ps) in run *top-place-30*. The
run stopped there, so its tree, routes and timing are not known.

Own checks
----------

``make own-top`` on the final database passes: channels 10.8 um, SLVT 1.68% at the top and 0.36%
in the partition, hold buffers 6.07% at the top (5,696 cells, 581.3 um2 of 9,574.6 um2) and
4.48% in the partition, read latency 3 cycles on every channel, tap skew 7.2 ps at SS and 4.8 ps
at FF on the flow's extraction.

Whole sign-off run
------------------

The sign-off command then ran every check on a copy of this final database and GDS, while the
build tree held the next run: the committed top configuration with only its ``[files]`` paths
pointed at the copy, under a name of its own (``signoff run ... -j 6`` on cores 9 to 14,
4,067 s). It ends in SIGNOFF FAIL with 24 checks passed. ``record`` stops with an error since
``runs/signoff.csv`` has no row under that name, so ``runs/signoff.csv`` still holds run
*top-final-7*'s figures.

===========  ======  ================================================================
check        result  note
===========  ======  ================================================================
bench        PASS    16 of 16 items
coverage     PASS    lines 100%, branches 99.35% (613 of 617)
mutants      PASS    27 of 30 and 17 of 20 caught, the same six survivors
gatesim      PASS    24 of 24 items
equiv, rtl   PASS    compared with ``scan_en`` = 0
structure    PASS    11 listed unread inputs
crossings    PASS
grid         PASS
macros       PASS
power        PASS    341.2 mW at TT on the workload, each partition with the 36.88 mW
                     of its own run
ir           PASS    1.03% on VDD (7.2 mV at ``u_pc5``) and 0.82% on VSS, against 2%
drc          PASS    no marker in the judged rules, on 412 of 2,058 windows
lvs          FAIL    2 shorts, the router's two M2 shorts in the spine
routing      FAIL    the same 2 shorts and one M3 spacing fault, at (190.2, 152.6) um
slack        FAIL    as the timing checks above
electrical   FAIL    as the timing checks above
clocks       FAIL    as above: 66.7 ps at TT on one pin
===========  ======  ================================================================

The static drop is the same as run *top-final-7*'s, with the partitions' power counted. The reset
simulation (``scripts/reset_x_sim.py``, 118 s) and the scan shift simulation
(``scripts/scan_shift_sim.py``, a flush and a random pattern through all 41 chains, 4,094 s on one
core) pass on the sign-off command's final netlist of this database with the partition's final
netlist.

Not run
-------

No hand-off build and no ECO ran on this database, and the budget table was not regenerated.
The five route markers are not repaired.

Next
----

Build the top again with the snapshot in the strip, then repair the remaining slew, setup and
hold with the top's ECO on the routed database.
