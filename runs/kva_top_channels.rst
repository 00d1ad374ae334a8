kva_top channels
================

.. image:: kva_top_place14.png
   :width: 500

Run *top-place-14* after detailed placement. Orange blocks are the partitions, blue cells logic,
green cells scan flops and red bars the M5 straps. The bus repeaters stand in the three channels
between the partition rows, each under its own channel's pin group.

Cause
-----

The first global route of the top (run *top-grt-1*) overflowed in the spine. The nets in the
congested gcells were read from its congestion report and traced back through their repeaters to
the registers that drive them. Of 5,484 nets, 1,498 came from the south read stations, 487 from
the record stations and 248 from the request stations. Their repeaters had been put by repair on
the straight line between the stations, and those over the partitions were then moved sideways to
the spine's edge at their own height::

    net34352 from g_channel[1].u_rd_south/out_data[4] : BUFx2@197,181 D:BUFx3@119,48
    net36102 from g_channel[0].u_rd_south/out_data[238] : BUFx3@193,170 D:BUFx3@56,48

So every bus of rows 1 to 3 turned into the spine between y 150 and 225 um, and the horizontal
overflow stood on M6 over the 20 um of each partition next to the spine. The floorplan had no
channels between rows, so a bus rising over its own column had no place for a repeater.

Fix
---

The partition rows now stand 6.48 um apart, which the specification allows (12 um at most), and
the die is 467.64 um tall. Before repair, ``top_buses.tcl`` finds every wire between the strip
and a row above the first and gives it one ``BUFx4f`` in each channel that it crosses, at the x of
the strip end, held inside its channel's pin group. The placer's own repeaters on those wires are
taken off first, and only those. Repeaters that repair still puts over a partition go to the
nearest open edge, channels included.

=============  ==========================================================  ===========================
run            change                                                      result
=============  ==========================================================  ===========================
top-place-12   channels; the script matched one wire, since every station  setup -181.7 ps; the buses
               wire also feeds the next flop of its scan chain             kept the placer's repeaters
top-place-13   loads at the driver's end allowed; every buffer removed     setup -1,764.9 ps, TNS
               before repair                                               -300.9 ns (repair after
                                                                           placement mends only slew)
top-place-14   only the repeaters of station and partition wires removed   4,213 repeaters on 2,109
                                                                           wires, setup -180.5 ps
=============  ==========================================================  ===========================

Run *top-place-13* also failed the floorplan check, which followed a scan link through at most
eight buffers. Links from the strip to the upper rows now pass up to three channel repeaters and
their own repair buffers, so the check follows 32.

Tree and global route
---------------------

Run *top-cts-2* built the tree on *top-place-14*, with the strip's tree split into four zones.

=======================  ==============  ==============  ==============
figure                   top-cts-1       top-cts-2       top-grt-2
=======================  ==============  ==============  ==============
setup at SS              -350.3 ps       -134.9 ps       -84.0 ps
setup TNS at SS          -7,504 ps       -2,402 ps       -220 ps
hold at FF               -71.7 ps        -49.3 ps        -64.9 ps
hold buffers             10.32%          10.03%          9.90%
tap skew at SS           1.2 ps          0.5 ps          n/a
strip registers at SS    475 to 650 ps   520 to 641 ps   n/a
overflow                 n/a             n/a             0
=======================  ==============  ==============  ==============

Global routing converged after 24 extra iterations (23.9 minutes on 7 threads)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6             2063759        273912           13.27%             0 /  0 /  0
    M7             4134292        988119           23.90%             0 /  0 /  0
    Total         12046415       2810459           23.33%             0 /  0 /  0

The hold buffers were read from the tree's database by tracing each back to its source and on to
its endpoint. Of 11,834, 7,740 stand on the read-beat inputs, about four on each bit, between the
pin and its register in the strip. The pins' hold budget is 0 ps against the mean clock arrival
of the top's registers, and the strip's registers are clocked 40 to 60 ps after that mean.

Run *top-cts-3* tried to clock those port registers ahead of the rest, from the return branch one
level earlier, and gave the branch one level fewer. The strip's trees then came later, not
earlier (557 to 664 ps), because each return buffer drove a longer wire and eight more heads, and
hold repair ran out of buffers (RSZ-0060) with 12,279 placed. Legalization then failed on seven
of them (DPL-0036). That change was taken out again.

Partition route
---------------

Run *part-route-9* routed the partition of the frozen RTL with 20 passes on 8 threads. The
markers fell from 3,191 after the second pass to 10 after the twentieth. On extracted parasitics
its worst setup was +10.5 ps at SS and its worst hold -3.3 ps at SS and -5.4 ps at FF, on
read-beat port registers (``u_rd_in/port_data``). The timing ECO then inserted 120 hold buffers
and re-routed the whole block, and the router stopped with a segmentation fault after reporting
broken connections around the moved cells (``checkConnectivity break``). The ECO now keeps every
unchanged cell locked, removes the wires only of the nets that a new, resized or moved cell
touches, and routes them incrementally. That version has not run yet. The database of run
*part-route-9* was lost when a changed check script made its stages run again. A second route
with the same inputs (run *part-route-10*) reached 92 markers after ten passes, the same course
as before, and was stopped to free its cores for the top.

Detailed route
--------------

A detailed route of *top-grt-2* with 20 passes had reached 60% of its first pass after 23
minutes on 7 threads, with 26,317 markers, so 20 passes could not end within the time left for
this run. It was stopped and started again with the passes 0 to 2 only (run *top-route-1*). It
runs the flow's route step on the database of *top-grt-2* directly, because the tree's scripts
changed after *top-cts-2* (the change of run *top-cts-3*, taken out again), and the stage runner
would otherwise have built the tree again.

=====  ========  ==========
pass   markers   minutes
=====  ========  ==========
0      52,928    about 40
1      27,038    about 47
2      26,479    27
=====  ========  ==========

The markers after the third pass, by layer::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       80    571      0   2492      0    529      0    264      0     63      0     23
    Short                0   1866    168   2111     48   1244     55    597     10    162     15     55
    eolKeepOut           0   2484      0   3103      0   3888      0   1393      0    299      0     69

Of the 25,243 markers in the router's report, 24,026 lie in the south strip, 1,092 in the spine,
108 in the channels and 17 over the partitions. The buses over the partitions routed nearly
clean. The strip holds the merge, the stations, the register port and most of the 12,276 hold
buffers, under the 2,630 pins of the south edge, and that is where the next work lies: fewer hold
buffers on the read-beat inputs (see above), and a strip that the router can finish.

The flow's final stage then wrote the database, its SPEF and the assembled GDS (192.8 MB, with
the routed partition of run *part-route-8* in each of the eight copies). On extracted parasitics::

    cells 68058, area 9039.9 um2, RVT 45144, LVT 22166, SLVT 748 (1.1%)
    hold buffers 12276, 894.9 um2 (9.90% of cell area)
    setup slow: WNS -139.3 ps, TNS -3055.6 ps
    hold  fast: WNS -48.0 ps, TNS -1969.7 ps
    clock clk slow: 9657 registers, insertion 303.6 to 614.3 ps, spread 310.7 ps

These figures come from wires with 26,479 markers, so they are estimates of a layout that is not
yet legal.

The sign-off command's timing group (``signoff run signoff/kva_top.toml --only timing``) then ran on
this database with the partition's views of run *part-route-8*. It passed the parasitics and
corner checks and left these open:

=====================  ==========================================================================
check                  figure
=====================  ==========================================================================
setup, func, SS        -74.2 ps, ``u_merge/element[0]`` to ``u_merge/s1_pair``, 99 endpoints
output setup, SS       -204.3 ps, ``u_pc7/scan_out[3]`` to ``scan_out[31]``
hold, FF               -88.5 ps, ``pc3_rd_data[134]`` to its south station, 1,429 endpoints
slew, SS               626 pins over 320 ps, worst 508.7 ps at a spine station behind a channel
                       repeater
=====================  ==========================================================================

The rest of the group had not ended when this record was written.

What was not run
----------------

A route of the top with more than three passes, and the top's full sign-off run. The project's
own checks (tap skew, scan shift, reset simulation, flat timing) have not run on this final
database.
