kva_top snapshot in the strip
=============================

Run *top-final-9* left five router markers and a clock slew miss in the spine beside PC0 and
PC1, where the placer had put the broadcast unit's configuration snapshot (25 register banks,
520 flops). ``flow/scripts/top_macros.tcl`` now adds the snapshot's banks to the strip region
that holds the register file (commit aae8024). The top was built again from its floorplan with
that change (runs *top-place-32* to *top-final-10*, without the top's ECO), on the partition of
run *part-eco-11*, which did not change.

Build
-----

==============  ==========================================================================
run             result
==============  ==========================================================================
top-place-32    floorplan 47 s, global placement 262 s, placement 225 s, on 8 threads;
                the same database as run *top-place-31*: setup -106.5 ps before the tree,
                56,621 cells, 8,229.1 um2
top-cts-17      333 s; no register over 60 um from its leaf buffer; setup -39.5 ps at SS,
                hold +2.3 ps at FF
top-grt-21      3,436 s on 8 threads; overflow 82 after the five extra iterations (M6 44,
                M2 22, M4 15); slew repair 859 misses, 1,280 buffers on 811 nets; 39 setup
                and 115 hold buffers; setup +1.8 ps at SS, hold +1.9 ps at FF; 65,227 cells,
                9,483.7 um2
top-route-10    3,307 s on 12 threads (peak 28.1 GB); no marker after 8 passes
top-final-10    358 s, without the top's ECO; on the flow's extraction setup -20.9 ps at SS
                and hold -10.5 ps at FF
==============  ==========================================================================

From floorplan to final database the top took 2 h 13 min, against 4 h 43 min for runs
*top-place-30* to *top-final-9*. The global route's repair took 3,197 s against 4,262 s, and
the detailed route 55 minutes against 2 h 42 min:

==========  ===============  ===============
pass        top-route-9      top-route-10
==========  ===============  ===============
0           19,097           17,189
1           2,864            1,641
2           1,867            995
3           390              49
4           338              11
5           238              2
6           206              2
7           160              0
19          5
==========  ===============  ===============

The overflow left after the extra iterations no longer gathers in the spine. It lies in single
global cells of one or two tracks, mostly in the channel between PC4 and PC5 (x 259 um, y 148 to
159 um), and the router clears it.

.. image:: kva_top_route10.png
   :width: 60%

The final database of run *top-final-10* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``). The snapshot's scan flops (green) now sit in the strip, and the
spine carries only the stations.

Whole sign-off run
------------------

The sign-off command ran every check on a copy of this final database and GDS, while the build
tree went on to the top's ECO: the committed top configuration with only its ``[files]`` paths
pointed at the copy, under a name of its own (``-j 6`` on cores 8 to 13, 4,601 s). It passes 27
checks. ``record`` stops with an error, since ``runs/signoff.csv`` has no row under that name.

===========  ======  ================================================================
check        result  note
===========  ======  ================================================================
bench        PASS    16 of 16 items
coverage     PASS    lines 100%, branches 99.35%
gatesim      PASS    24 of 24 items
equiv, rtl   PASS    compared with ``scan_en`` = 0
structure    PASS    11 listed unread inputs
crossings    PASS
grid         PASS
macros       PASS
power        PASS    340.4 mW at TT on the workload, each partition with the 36.88 mW
                     of its own run
ir           PASS    1.03% on VDD and 0.82% on VSS, against 2%
routing      PASS    no open, short or spacing fault
lvs          PASS    no short, no open
clocks       PASS    16 of 16 items: clock slew and port skew within their limits
drc          PASS    no marker in the judged rules, on 412 of 2,058 windows
mutants      PASS    27 of 30 and 17 of 20 caught, the same six survivors
slack        FAIL    setup -20.9 ps at SS in func (15 endpoints), hold -10.5 ps at FF in
                     func and shift (27 endpoints)
electrical   FAIL    slew over 320 ps on 303 pins at SS, 42 at TT and 26 at FF
===========  ======  ================================================================

Routing, LVS and clocks pass, which they did not on run *top-final-9*. What keeps the top open is
its timing:

=======================  ================  ================
figure                   top-final-9       top-final-10
=======================  ================  ================
setup at SS              -21.3 ps (38)     -20.9 ps (15)
hold at FF               -10.2 ps (22)     -10.5 ps (27)
slew pins over, SS       298               303
worst slew, SS           542.7 ps          575.2 ps
slew pins over, TT, FF   71, 62            42, 26
clock slew, TT           66.7 ps           within 60 ps
router markers           5                 0
cell area                9,574.6 um2       9,483.7 um2
=======================  ================  ================

The worst setup path lies inside the merge (``u_merge/sum_sel[0]`` to ``w_shifted[11]``), and the
hold misses are the read beat of channel 4 from the south strip to its spine station
(``g_channel[4].u_rd_south/out_data[149]`` to ``u_rd_spine``), as in run *top-final-9*. The worst
slew is on two spine broadcast stations' repeaters (``u_bc_tx/g_spine[1].u_station/place26046``,
575.2 ps).

Flat timing
-----------

``scripts/flat_timing.sh`` on the parasitics of the whole run above and of the partition's full
sign-off run:

=========================  ==========================  ==========================
figure                     top-final-9                 top-final-10
=========================  ==========================  ==========================
setup, func SS             -32.5 ps                    -20.9 ps
hold, FF (func, shift)     -7.9 ps, -7.9 ps            -7.9 ps, -7.9 ps
core skew, func SS, FF     68.2 ps, 69.0 ps            65.9 ps, 68.6 ps
core skew, shift SS, FF    55.9 ps, 59.5 ps            57.2 ps, 59.7 ps
latest register, SS        573.7 ps, 568.0 ps (shift)  577.8 ps, 572.2 ps (shift)
crossings                  setup 176.4, hold 31.9 ps   setup 260.9, hold 36.6 ps
=========================  ==========================  ==========================

Core skew and insertion delay stay within their limits of 100 ps and 595 ps, and every crossing
between the top and a partition meets. The query inputs no longer miss, so the worst setup path
is the merge's, as in the sign-off run.

Gate-level simulations
----------------------

On the sign-off command's final netlist with the partition's, ``scripts/reset_x_sim.py`` passes
(124 s), and ``scripts/scan_shift_sim.py`` shifts a flush and a random pattern through all 41
chains (4,537 s on one core).

Own checks
----------

The scripts of ``make own-top``, run one by one on a copy of this final database, pass: channels
10.8 um, SLVT 2.77% at the top and 0.36% in the partition, hold buffers 5.93% at the top (5,508
cells, 562.1 um2 of 9,483.7 um2) and 4.48% in the partition, read latency 3 cycles on every channel,
and tap skew 6.3 ps at SS (taps at 289.9 to 296.2 ps) and 5.1 ps at FF on the flow's extraction.

ECO
---

The top's ECO stage then ran on the router's database (run *top-eco-5*, 8 threads on cores 0 to
7). A first attempt beside the sign-off run was ended by the kernel's out-of-memory killer at 20%
of the router's first pass and was started again once the flat timing sessions had ended. On the
flow's extraction the stage read setup -20.9 ps at SS and hold -10.5 ps at FF, the sign-off
figures, and repaired on estimated wires::

    [INFO RSZ-0034] Found 550 slew violations.
    [INFO RSZ-0038] Inserted 541 buffers in 550 nets.
        final |       0 |      87 |        0 |      0 |     0 |    +0.0% |    5.438 |  ...
        final |       0 |      92 |            0 |    +0.0% |   5.076 |   0.000 | ...
    top_snap: moved 466 cells from over the partitions to the spine, a channel or the strip
    eco: 1449 nets at repaired cells, 0 more at router markers

Setup after the repair is +5.4 ps and hold +5.1 ps, with 87 cells resized and 92 hold buffers.
The router's first pass on the 1,449 nets grew to 15,621 markers at 80% of its work (24 min,
26.8 GB), as many as the full route's first pass, and stopped with DRT-1231 on a scan-enable pin
in the merge (``u_merge/s_last[3]/SE``). The stage's retry took that net's wires off and started
the route again from there, and met 20,335 markers at 20% of its first pass. The run was stopped
at that point, since its route was heading for a full route's length, and the build tree was set
back to run *top-final-10*. Why the router's first pass touches so much more than the repaired nets
was not found. The partition's ECO, with 224 nets, met 228 markers in its first pass.

Recorded sign-off run
---------------------

Once the build tree held this final database again, the committed configuration ran whole on
it with ``--record`` (``-j 12`` on cores 0 to 13, 1,921 s)::

    SIGNOFF OPEN kva_top (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

Every check gives the same result and figures as the run on the copy above (the bench's run time
aside), and ``slack`` and ``electrical`` are open on their pending rows. ``runs/signoff.csv`` now
holds this run's figures in place of run *top-final-7*'s (cell area 9,483.7 um2 against 8,613.0 um2,
setup -20.9 ps against -38.9 ps, hold -10.5 ps against -4.1 ps, 46,452 cells at synthesis against
42,559). ``make handoff`` then built the views of both levels from these databases (391 s on one
thread, 811 MB).

Not run
-------

The top's ECO did not finish, so no routed top carries its repair.

Next
----

The routed top misses by about 21 ps of setup, 11 ps of hold and the slew of 303 pins, against
+1.8 ps and +1.9 ps at the global route, whose repair had fixed 859 slew misses on its own
estimate. The slew misses at SS group by the net's end:

==============================================  =====  ===================================
pins over 320 ps                                count  net
==============================================  =====  ===================================
bus repeaters' inputs                           180    the long buses of ``top_buses.tcl``
``g_channel[k].u_rd_spine/out_data`` D pins     81     read beat from the strip to the spine
``u_bc_tx`` spine station buffers and others    30     snapshot to spine station
merge, ``u_po_spine``, register file            12
==============================================  =====  ===================================

The snapshot's 2,185 cells now lie in the strip at x 79 to 196 um (median 125 um), west of the
spine's foot at x 191.6 um, and their outputs drive the spine stations' buffers over long wires
through small inverters (``kbase_step[35]`` runs 106 um from (130.5, 44.0) um to (197.4, 83.4) um,
575.2 ps). Keeping the banks near the foot of the spine, inside the strip, would shorten those
wires. The read-beat registers at the spine end also carry channel 4's hold misses. The global
route's repair, with its 20% slew margin, left the snapshot's nets unbuffered, so its estimate of
those wires fell short by more than the margin. The slew it read on them, and the layers and
detours that the router gave them, were not read.