kva_top global placement
========================

These runs took ``kva_top`` through global placement with the eight partitions as blocks, read
from the views of the placed partition (run *part-place-3*). Each view was written in its own
OpenROAD session, one for the slow corner (with the abstract LEF) and one for the fast corner,
from the functional SDC without its driving cells. All ran ``make top-gpl`` on 8 pinned threads.

Floorplan
---------

The die is 409.752 by 420.12 um. The partitions are stacked four high against the north edge of
the core, the west column as drawn (R0) and the east column mirrored (MY), so that all 892 spine
pins of a row face each other across a 30.9 um spine. Under them a 37.8 um south strip holds the
south stations, the query broadcast, the register port and room for the pins. The die's width
puts its middle on an M5 track, so ``clk`` sits at the exact middle of the south edge with
``rst_n`` on the next pin. The 2,547 functional pins are on M5 along the south edge, three
tracks apart, in the order PC0 to PC3, query and register ports, ``clk`` and ``rst_n``, result
port, PC4 to PC7. The 83 scan pins are on M4 in the middle of the west edge.

The grid has rails and M5 straps for the top's own cells, M6 and M7 straps over the whole core,
which meet the partitions' M5 pins, and a mesh on M8 and M9 that carries the supply pins.

.. image:: kva_top_gpl.png
   :width: 100%

The picture is run *top-gpl-3*: partitions in orange, logic in blue, scan flops in green, pins in
red.

Run top-gpl-1
-------------

The first run, on a 409.32 um die, placed legally and passed its checks, but timing at global
placement was far off, on a single cause::

    setup slow: WNS -456.3 ps, TNS -1996465.0 ps
    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_reg_port/wdata_pin[14]$_DFF_P_
     400.0  400.0 v input external delay
    ...
    1314.5   data arrival time

The functional SDC left ``scan_en`` free, as the flow needs it so that repair sees the scan
paths, and gave it the scan ports' 40% budget. Its buffer tree spans the die and 9,431 scan flops
of the top besides the eight partitions, and needs over a nanosecond. Since ``scan_en`` changes
only in test, with many cycles around each change, the SDC now bounds it with
``set_max_delay 4000 -from [get_ports scan_en]``. A multicycle path of 4 and 3 cycles was tried
first, on a trial placement, and dropped: on the paths into ``reg_clk`` registers it set the hold
check 9 ns late, and hold missed by 8.8 ns.

With ``scan_en`` bounded, the same placement showed the next problems:

===========================================  ==========  =========
paths                                        endpoints   worst, ps
===========================================  ==========  =========
``u_pc2/scan_out`` to the ``scan_out`` pins  3           -236.8
``u_merge`` to ``u_merge``                   191         -213.4
``pc7_rd_data`` to its south station         38          -199.9
``g_channel`` to ``pc6_req_data``            9           -166.2
===========================================  ==========  =========

The placer had drawn every channel's south stations toward the spine, up to 200 um from their
pins, with one buffer driving 485 ps of wire. Each channel's ``u_rd_south`` and ``u_req_south``
are now held in an inclusive region of the south strip under the channel's pin group (690
cells each), set in ``flow/scripts/top_macros.tcl``.

Runs top-gpl-2 and top-gpl-3
----------------------------

Run *top-gpl-2* had both changes. Run *top-gpl-3* differs only in the next revision of the top's
RTL, which synthesized to 41,836 cells besides the partitions.

================================  ==========================  ================  ================
figure                            run top-gpl-1               run top-gpl-2     run top-gpl-3
================================  ==========================  ================  ================
top cells placed (no taps)        49,274                      49,120            50,067
top cell area                     7,133 um2                   6,908 um2         7,055 um2
utilization of the free core      26.4%                       25.4%             26.0%
setup at SS, WNS / TNS            -456.3 / -1,996,465 ps      +4.8 / 0 ps       -41.4 / -865 ps
hold at SS, WNS                   +12.0 ps                    +12.1 ps          +11.9 ps
hold at FF, WNS                   +1.2 ps                     +1.2 ps           +1.1 ps
================================  ==========================  ================  ================

All runs have ideal clocks and placement parasitics, and are timed by the partitions' views, so
the paths inside the partitions are not in these figures. In run *top-gpl-3* every failing
endpoint (40) is inside ``u_merge``, from ``u_merge/sel`` to ``u_merge/a_shift``::

    Startpoint: u_merge/sel[0]$_SDFFCE_PP0P_
    Endpoint: u_merge/a_shift[38]$_DFFE_PP_
    969.1   data arrival time
    -41.4   slack (VIOLATED)

The scan swap of run *top-gpl-3* gave the top 9,679 scan flops and left the five synchronizer
first stages plain. Chains 32 to 39 hold 1,197 or 1,198 flops each and chain 40, on ``reg_clk``,
101. The top's flops sit in the south strip and along the spine, so the chains cut in bands of
height have 2.2 to 9.4 mm of links.

Run times of run *top-gpl-3*: synthesis 67 s, floorplan 73 s, global placement 7 min 50 s with
a peak of 2.0 GB, and 8 min 32 s with the checks and the timing report.

Runs top-gpl-4 to top-gpl-6
---------------------------

Run *top-gpl-4* took the merge with its shortened header path, on 6 threads in place of 8, and
came out far worse, on one kind of path::

    setup slow: WNS -2254.4 ps, TNS -68112.2 ps
    Startpoint: g_channel[1].u_rd_spine/out_data[171]$_DFF_P_
    Endpoint: u_pc1 (rising edge-triggered flip-flop clocked by clk)
     578.4  578.4 ^ g_channel[1].u_rd_spine/out_data[171]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
    2267.0 2845.4 v g_channel[1].u_rd_spine/_353_/Y (INVx2_ASAP7_75t_L)

The spine read stations are free in the placer, and this time those of channel 1 landed far from
the partition's pins, with one small inverter driving the whole distance. Reading the floorplan
for the cause also showed that the partitions stood in the wrong rows: ``u_pc0`` was next to the
south strip, while the plan puts PC3, PC2, PC1 and PC0 from south to north in the west column, so
that the channel whose pins lie furthest out turns highest and no read bus crosses another.
``flow/scripts/top_macros.tcl`` now places the west column as the plan says.

Run *top-gpl-5* also held each channel's spine stations in the half of the spine beside its
partition, and stopped at once::

    [ERROR GPL-0301] Utilization 154.916 % exceeds 100%.

A half spine, 15.4 um wide, is too narrow for the 1,162 cells of a channel's spine stations as
the placer counts them, so those regions were dropped again. Run *top-gpl-6* has the corrected
rows alone, on 8 threads.

Run *top-gpl-6* placed with the partitions in their planned rows. The merge's paths now pass,
and the worst paths are the south request stations' outputs to their pins, with the wire not yet
buffered at this stage::

    setup slow: WNS -233.5 ps, TNS -16532.6 ps
    Startpoint: g_channel[1].u_req_south/out_data[19]$_DFF_P_
    Endpoint: pc1_req_data[19] (output port clocked by clk)
     230.6  381.0 ^ g_channel[1].u_req_south/_200_/Y (INVx1_ASAP7_75t_R)
     179.0  803.5 ^ pc1_req_data[19] (out)

=============================  ================  ================  ================
figure                         run top-gpl-4     run top-gpl-5     run top-gpl-6
=============================  ================  ================  ================
top cells placed (no taps)     50,138            n/a               49,433
setup at SS, WNS / TNS, ps     -2,254 / -68,112  n/a               -233.5 / -16,533
hold at FF, WNS, ps            +1.2              n/a               +1.9
=============================  ================  ================  ================

The request outputs have a 400 ps budget, so their station flop, a buffer and the last wire must
fit in 570 ps. Repair after global placement and a region that keeps the merge out of the south
stations' rows are the next steps, and neither has been run.

What was not checked
--------------------

The ``u_merge`` paths are RTL depth: 27 cells from ``u_merge/sum_sel`` to ``u_merge/w_sum`` in
run *top-gpl-1*, and the ``sel`` to ``a_shift`` paths above in run *top-gpl-3*. Timing-driven
global placement reports a worst slack of -2 ns (GPL-0106) that the timing report does not show,
with the same database and SDC, which is not understood yet. Repair, the clock tree and routing
were not run.
