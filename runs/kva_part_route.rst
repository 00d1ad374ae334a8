kva_part clock tree and routing trial
======================================

These runs carried ``kva_part`` from the placed database of run *part-place-3* through the clock
tree and global routing, with ``make part-cts`` and ``make part-grt``. No run reached detailed
routing, so there is no routed database, GDS or sign-off result yet. All figures come from
``flow/scripts/report_stage.tcl``, which reads the committed functional SDC with the tree built,
so they include the port budgets against the mean clock arrival, 5% OCV, the 50% SRAM derates and
the clock uncertainty. Setup is at SS and hold at FF unless stated otherwise.

Stages
------

The new targets each restart from the database of the one before and read
``flow/kva_part/backend.mk``, which adds ``cts.mk`` and ``route.mk`` to the partition's
configuration:

==============  ===========================================================================
target          work
==============  ===========================================================================
``part-cts``    empty the pocket above the query buffer (``clear_pocket.tcl``), clock tree
                with one LVT ``BUFx12f`` and clock wires estimated on M5, SRAM clock pins
                on the nearest register leaf, SDC read again, setup and hold repair with a
                hold margin of 20 ps, then a second setup pass after legalization
``part-grt``    layer adjustments, global route with ``-allow_congestion``, slew and setup
                repair on the routed estimate (``grt_repair.tcl``)
``part-route``  detailed route (at most ``KVA_ROUTE_ITERATIONS``, 30 by default) and fillers
``part-final``  final database, GDS and timing on extracted parasitics
==============  ===========================================================================

Antenna repair is off, since the kit has no antenna rules. ``part-route`` and ``part-final`` have
not been run.

Clock tree
----------

Run *part-cts-1* built the tree and repaired timing once. The tree builder put the 24 clock gates
on a tree of their own and the 4,363 ungated registers on another::

    [INFO CTS-0011]  Clock net "clk" for macros has 24 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 4363 sinks.

The three SRAM clock pins were detached before the tree and hung afterwards on the nearest leaf of
``clk_regs`` (6.6 to 14.0 um away). Setup repair then met setup, but hold repair added 5,534
buffers for 2,554 endpoints, and legalizing them moved cells by up to 16.5 um, which cost 45 ps::

    [INFO RSZ-0032] Inserted 5534 hold buffers.
    worst slack max -44.78
    worst slack min 19.17

Run *part-cts-2* added a second setup pass after legalization. It swapped three cells to a lower
threshold voltage and met setup with +0.1 ps. Most hold buffers serve scan links (``SI`` pins) and
the SRAM inputs, whose Liberty asks for 50 ps of hold.

Pocket above the query buffer
-----------------------------

Global routing of run *part-cts-2* (run *part-grt-1*) did not converge. The overflow grew from
6,805 at the fifth extra iteration to 7,108 at the tenth, and 4,673 of it lay in gcells with no
capacity at all, across the tile buffer, where M2 and M4 are blocked::

    violation type: Horizontal congestion
        srcs: net:u_softmax/net5595 net:u_softmax/net5827
        comment: capacity:0 usage:2 overflow:2
        bbox = (81.5100, 80.9400) - (82.0800, 81.5100) on Layer -

The floorplan leaves a pocket of 49 by 46 um above the query buffer and west of the tile buffer,
which stands flush north. The pocket opens to the rest of the core only through the 16 um channel
between the two SRAMs. Global placement had put 3,096 cells there (1,641 of ``u_softmax``, 400 of
``u_tile_ram``, and three lanes), and 712 of their nets leave the pocket. The worst overflow
(800 in a 10 um square) sat at the channel's mouth, and the rest ran straight across the tile
buffer.

``clear_pocket.tcl`` now blocks the pocket at the start of ``part-cts``, unplaces its 2,981 cells,
places them again by incremental global placement, repairs slew and legalizes, then lifts the
blockage. Run *part-cts-3* is the result. Its global route (run *part-grt-2*) still overflowed by
163 at the twentieth iteration, at the SRAM pin edges. Run *part-grt-3* lowered the layer
adjustments from 0.3, 0.2, 0.1 and 0.1 to 0.25, 0.1, 0.1 and 0.1 on M2 to M5 and routed without
overflow::

    [INFO GRT-0096] Final congestion report:
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              364990        172000           47.12%             0 /  0 /  0
    M3              554056        189816           34.26%             0 /  0 /  0
    M4              429128        157508           36.70%             0 /  0 /  0
    M5              410238         30836            7.52%             0 /  0 /  0

The stage's own repair then stopped the run, since its incremental reroute carries no
``-allow_congestion``::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Timing at global route
----------------------

Run *part-grt-4* skipped that repair and missed setup by 472.7 ps. The worst paths end at the tile
buffer's write data, through nets that the router took around the congested pin edge::

    225.4 1139.8 ^ u_softmax/_18591_/Y (OR3x1_ASAP7_75t_R)
    373.9 1513.7 ^ u_softmax/hold7583/Y (BUFx2_ASAP7_75t_R)
    ...
   -472.7   slack (VIOLATED)

Run *part-grt-5* repairs in ``grt_repair.tcl`` instead, with each legalization followed by an
incremental reroute that allows congestion. Repair on the routed estimate met setup (+0.05 ps) and
left one scan link 4.7 ps short of hold. Hold buffers rose from 6,320 to 6,828, and the reroute
after the repair overflowed by 1,601 between x = 60 and 120 um along the north edge, beside the tile buffer's
pin edge and in the 16 um channel between the tile and partial-output buffers::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    worst slack max -1402.29
    worst slack min -4.68

Timing then read 1.4 ns short, on detoured nets into the tile buffer (a ``BUFx2`` hold buffer took
496 ps and an ``OAI21x1`` 602 ps).

Run *part-grt-6* repairs setup only at global route and leaves hold to the tree's repair. Both
reroutes stayed free of overflow, and setup failed at a handful of endpoints (TNS -438 ps). The
two worst end at the tile buffer's write data, on the last net into its pin edge::

    78.9 1174.5 ^ u_tile_ram/hold11015/Y (BUFx2_ASAP7_75t_R)
   236.7 1411.2 ^ u_tile_ram/u_macro/wd_in[178] (fakeram7_64x256)
  -197.5   slack (VIOLATED)

Hold at FF reads -24.9 ps on the routed estimate. Setup is still about 100 ps beyond what
detailed routing usually recovers here, so the detailed route was not started.

.. image:: kva_part_route.png
   :width: 100%

The picture shows run *part-grt-6*, drawn by ``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py`` with the colours of the placement record. The pocket is empty. The
solid columns east of the query and tile buffers are the hold buffers at their pins, packed at
full density, and they are where the routing overflows.

Results
-------

=======================  ==========  ==========  ==========  ==========  ==========  ==========
figure                   part-cts-1  part-cts-2  part-cts-3  part-grt-4  part-grt-5  part-grt-6
=======================  ==========  ==========  ==========  ==========  ==========  ==========
pocket cleared           no          no          yes         yes         yes         yes
parasitics               placement   placement   placement   global      global      global
                                                             route       route       route
repair at global route   n/a         n/a         n/a         none        all         setup
global route overflow    n/a         7,108 (a)   163 (b)     0           1,601       0
setup SS, WNS ps         -44.8       +0.1        -3.5        -472.7      -1,402.3    -197.5
setup SS, TNS ps         -301        0           -4          -24,283     -11,418     -438
setup FF, WNS ps         +177.1      +177.1      +209.1      +125.7      -494.3      +158.2
hold SS, WNS ps          +40.7       +40.7       +38.5       +2.4        +36.1       +9.7
hold FF, WNS ps          +19.2       +19.2       +19.6       -39.8       -4.7        -24.9
hold FF, TNS ps          0           0           0           -5,422      -5          -291
cells (no taps)          55,855      55,855      56,655      56,655      57,307      56,797
cell area, um2           6,809       6,809       6,868       6,868       6,929       6,891
hold buffers             5,534       5,534       6,320       6,320       6,828       6,318
hold buffer area, um2    403         403         461         461         498         461
hold buffer share        5.9%        5.9%        6.7%        6.7%        7.2%        6.7%
SLVT cells               0.2%        0.2%        0.3%        0.3%        1.4%        1.4%
insertion SS, ps         221-255     221-255     215-279     231-348     232-304     232-302
insertion FF, ps         127-152     127-152     122-167     131-227     132-196     132-195
=======================  ==========  ==========  ==========  ==========  ==========  ==========

The overflow marked (a) is that of run *part-grt-1* on the database of run *part-cts-2*, at the
tenth extra iteration, and (b) that of run *part-grt-2* on the database of run *part-cts-3*, at the
twentieth. Both were stopped there. The second setup pass of run *part-cts-2* changed only setup.

Clock insertion is the mean of early and late arrival at each register's clock pin, counted from
the ``clk`` port, so it includes the 44 to 50 ps of the port's driving cell (``BUFx4``) at SS.
Without it, the tree of run *part-cts-3* takes about 170 to 230 ps at SS. The spread between
registers is 63 ps at SS and 45 ps at FF after the tree, and 70 and 63 ps at global route. The
SRAM clock pins arrive with the latest registers (264 to 279 ps at SS). Through the clock gates,
whose own clock pins sit on the short macro tree (139 ps), ``report_clock_skew`` reads 184 ps of
setup skew, which is the gates' early enable check and not skew between registers. Cell area
leaves out the SRAMs and taps, and the hold buffer area is given against it.

Run times on 8 pinned threads, with peak memory:

========================================  ======  ============  =========
step                                      run     time          memory
========================================  ======  ============  =========
tree and repair, no pocket clearing       cts-2   1 min 44      1.4 GB
tree and repair, with pocket clearing     cts-3   3 min 19      1.4 GB
pin access                                grt-5   2 min 16      1.2 GB
global route (17 extra iterations)        grt-5   1 min 33
repair_design on the routed estimate      grt-5   3 min 0
repair_timing on the routed estimate      grt-5   5 min 27
whole global route stage                  grt-5   16 min 6      2.1 GB
repair_timing, setup only                 grt-6   2 min 51
whole global route stage                  grt-6   10 min 23     2.1 GB
stage report (either stage)               all     about 40 s    1.5 GB
========================================  ======  ============  =========

What failed or was not checked
------------------------------

Global routing is not clean. The cause is the floorplan. The pin edges of the query and tile
buffers (521 signal pins each on one 47 um M4 edge) collect up to five hold buffers for each SRAM
input, and the tile buffer's pin edge faces a 16 um channel closed by the partial-output buffer
and the north edge. The next floorplan should face every SRAM pin edge into open core, with no
channel narrower than about 30 um in front of it, and leave no pocket like the one above the query
buffer, so that ``clear_pocket.tcl`` can go. Fewer SRAM hold buffers would also help, for example
by clocking the SRAMs earlier than the registers that write them, since their write paths have
setup to spare.

The tree builder balances the clock gates' own pins poorly, and hold repair spends most of its
buffers on scan links. Run *part-grt-6* leaves hold 24.9 ps short at FF on the routed estimate,
which the routed database would have to repair.

Detailed routing, fillers, the final database, GDS, the router's DRC count, extracted timing and
the sign-off run were not reached. The targets ``part-route`` and ``part-final`` are written but
have never run.
