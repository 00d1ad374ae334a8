kva ECO and routed top
======================

.. image:: kva_top_route3.png
   :width: 500

Run *top-route-3* after the final stage (the flow's routing picture, scaled down). The white
crosses are the router's markers after its single pass. They crowd the south strip and the spine
between the two partition columns, and the channels much less.

Both runs start from the build tree of the full pass (runs *part-route-11* and *top-grt-4*). The
partition's ECO ran on cores 0 to 7 with 8 threads and the top's detailed route beside it on
cores 8 to 14 with 7 threads.

Partition ECO
-------------

Run *part-eco-1* lost the routed wires: its router met 632,866 markers at 30% of its first pass.
The same steps were run again with a count of the routed nets after each step, and every wire
was still there when the router started (55,234 of 55,328 nets, the 45 new buffers' nets
aside). A comparison of the guides showed that only the repaired nets had new ones. The router
still met 632,866 markers at 30%, so the loss happened inside the router's session. The one
difference from the short sessions that kept the wires was the extraction (``extract_parasitics``)
in the same session before the edits.

The ECO stage (``flow/scripts/part_eco.tcl``) now reads a SPEF that a separate session writes
(``flow/scripts/part_eco_extract.tcl``). It also repairs slew with a 10% margin, since the sign-off
command had found 330 ps on one clock gate's SE pin against 320 ps, and it takes the wires off the
nets at the router's last markers, so that they are routed again. That cause is not isolated: the
extraction moved out of the session together with these two changes. Run *part-eco-2* kept the
wires::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 142 hold buffers.
    part_eco: 224 nets at repaired cells, 4 more at router markers

    pass       0      1     3     5    12    13    15
    markers 1,151   189    24     6    15     8     7

The ECO took 70 minutes, of which the detailed route took 1 h 0 min on 8 threads (20.0 GB at its
peak). The 142 hold buffers serve 45 read-beat port registers (``u_rd_in/port_data``), which the
flow's extraction read at -5.4 ps and repaired with a 5 ps margin.

==========================  =============  ============
figure                      part-route-11  part-eco-2
==========================  =============  ============
setup SS, flow, ps          +10.5          +12.0
hold SS, flow, ps           -3.3           +5.1
hold FF, flow, ps           -5.4           +0.3
router markers              10             7
cells                       54,670         54,813
hold buffer share           5.50%          5.65%
sign-off setup, ps          +3.7           +12.0
sign-off hold, ps           +0.4           +6.1
sign-off slew misses        1              0
sign-off DRC faults         1              0
==========================  =============  ============

The softmax markers are gone, and with them the one DRC fault. The 7 markers left all stand at
the tile buffer's read-data pins. The 64x256 buffer is mirrored onto the west edge, so its 256
read-data pins sit on the core side at x 34.5 um, one on every M4 track (48 nm). Two nets come
in on a track that another pin holds, and each time one of ``rd_out[57]`` and ``rd_out[72]`` is
involved::

    violation type: Short
        srcs: net:u_tile_ram/rd_out\[131\] net:u_tile_ram/rd_out\[57\]
        bbox = (34.5100, 57.7920) - (34.6610, 57.8160) on Layer M4
    violation type: Short
        srcs: net:u_tile_ram/rd_out\[200\] net:u_tile_ram/rd_out\[72\]
        bbox = (34.6450, 61.1040) - (34.7390, 61.1280) on Layer M4

Routing those two nets again moved the shorts to the next pins but did not remove them, so the
cause lies in the access to a pin row that fills every track, and not in the router's ordering.

Partition sign-off
------------------

``signoff run signoff/kva_part.toml --record`` on the ECO's final database (37 minutes on 8
cores)::

    SIGNOFF FAIL kva_part (not signed off): 23 passed; failed: drc, electrical; open: routing, lvs

Both failures are pending rows with nothing left to fail under them (``kva_part:drc`` and
``kva_part:electrical``), since the ECO mended the one DRC fault and the one slew pin. The rows
were removed, and the run was repeated on the same database (about 40 minutes on 6 cores)::

    SIGNOFF OPEN kva_part (not signed off): 25 passed; open: routing, lvs

Slack passes at every corner and mode with setup +12.0 ps and hold +6.1 ps, IR drop is 0.26% (1.8
mV on VSS) and power 36.4 mW. LVS finds 2 shorts and routing the 7 markers, both at the tile
buffer's pins.

Top route
---------

Run *top-route-3* routes the global route of run *top-grt-4* with the first pass only
(``KVA_TOP_ROUTE_ITERATIONS=0``), so that the final stage and the sign-off run fit in the session.
The pass took 1 h 30 min on 7 threads (10 h 16 min of processor time, 24.0 GB at its peak) and
left 52,830 markers, as run *top-route-2* did. The router's report lists 10,000 markers at most
of each kind. Of the 42,397 with a place, 34,242 lie in the south strip (below y 60 um), 6,810 in
the spine between the partition columns (x 185 to 230 um) and 1,345 elsewhere, most on M3 and M2
(14,523 and 13,569). The final stage took 11 minutes and merged the ECO's partition GDS.

The flow's timing on its own extraction::

    cells 66892, area 8825.2 um2, RVT 44573, LVT 21681, SLVT 638 (1.0%)
    hold buffers 12159, 886.4 um2 (10.04% of cell area)
    setup slow: WNS -287.4 ps, TNS -3216.5 ps
    hold  fast: WNS -32.7 ps, TNS -379.4 ps
    clock clk slow: 9657 registers, insertion 306.5 to 631.2 ps, spread 324.7 ps

The partition clock pins are reached at 306.5 to 316.0 ps at SS. The H-tree's report on the final
database (``flow/scripts/report_tap_skew.tcl``) gives 0.6 ps of tap skew at SS and 0.5 ps at FF. The top's
registers come 491.8 to 642.5 ps after the clock pin, and 427.3 to 642.5 ps with the partitions'
registers (skew 215.3 ps). The gated groups of the south strip are still the latest::

    group                  registers   min ps   mean ps   max ps   vs target
    strip_1_gates               1113    583.9     595.3    630.5      +101.2
    strip_2_gates               1166    577.6     607.3    642.5      +113.2

Top own checks
--------------

On the final database and netlists of run *top-route-3*:

==================================  ===========================================  ========
script                              figure                                       result
==================================  ===========================================  ========
``scripts/check_channels.tcl``      every plain channel 6.48 um                  pass
``scripts/check_vt_share.tcl``      SLVT 0.95% at the top, 0.26% in a partition  pass
``scripts/check_hold_buffers.tcl``  10.04% at the top, 5.65% in a partition      top miss
``scripts/check_read_latency.tcl``  3 cycles on every channel                    pass
``report_tap_skew.tcl``             0.6 ps at SS, 0.5 ps at FF                   pass
``scripts/reset_x_sim.py``          no control output unknown after reset        pass
``scripts/scan_shift_sim.py``       flush and pattern through all 41 chains      pass
==================================  ===========================================  ========

``scripts/scan_shift_sim.py`` shifted a flush and a pattern through all 41 chains of the top's
final netlist with the partitions' final netlists in 87 minutes (4,038 shift cycles in Icarus).

Top sign-off
------------

The first ``signoff run signoff/kva_top.toml --record`` on this database was stopped by the
kernel's memory limit 26 minutes in (the sign-off process held 10 GB while the partition's
sign-off, flat timing and the scan simulation ran beside it). Run again on 12 cores with
``patience = 4``, beside the flat timing on three cores, it took 1 h 17 min, of which DRC took about 50 minutes over 395 windows::

    SIGNOFF FAIL kva_top (not signed off): 18 passed; failed: gatesim, macros, power;
      open: routing, ir, drc, lvs, slack, clocks, electrical, levels

``gatesim`` and ``power`` failed only on pending rows with nothing left under them, which were
removed. A second full run with the corrected list was started beside the partition's repeated
run and stopped after 43 minutes: the partition's run empties its folder first, so the top's
power check found no partition report and counted the partitions by their Liberty alone, which
made its IR drop pass. Its figures were not recorded. Once the partition's run had ended, ``signoff run
signoff/kva_top.toml --only power,ir,levels`` (12 minutes, a folder of its own) counted each
partition with its 36.41 mW again and read the first run's IR drop (2.17% on VDD, 2.20% on VSS),
with power passing and levels open on the partition's SIGNOFF OPEN. ``structure`` and ``crossings`` pass after the register port's crossings were listed (the
two handshake levels and the core-reset flag through their synchronizers, the held access and
the held read data as qualified groups) and the unread register inputs were allowed
(``reg_addr[1:0]`` and ``reg_wdata[31:23]``, which the interface ignores). The misses:

=============  ==================================================================================
check          first items
=============  ==================================================================================
slack          setup -228.7 ps at SS (``scan_in[15]`` to ``u_pc3/scan_in[3]``, 107 endpoints),
               output setup -218.1 ps (``u_pc4/scan_out[0]`` to ``scan_out[16]``), hold -39.6 ps
               at FF (``pc7_rd_data[253]`` to its south station, 1,286 endpoints)
electrical     slew over 320 ps on 1,086 pins at SS (796.2 ps at a channel repeater), 32
               ``scan_out`` ports with no buffer
clocks         port skew 51.9 ps against 50 ps at SS, clock slew 75.9 ps against 60 ps at TT
ir             2.17% on VDD and 2.20% on VSS against 2%, at ``u_pc5``
routing, drc   the router's markers, M4 spacing and bends where the spine meets the strip
lvs            2,269 shorts
macros         the partition's abstract differs from the one the top was built with (11 layers)
levels         the partition's own verdict is not a pass
=============  ==================================================================================

The macros check found a fault of the flow. The top is synthesized and placed on the placed
partition's abstract, and ``write_abstract_lef -bloat_occupied_layers`` obstructs what the
partition occupies, so the routed partition's abstract reaches 0.9 um lower and adds the SLVT
layers. The views now obstruct the whole die on every layer the partition can use, and the
placed and the routed partition then give the same LEF (both written and compared). The top
needs a new build to take it.

Flat timing
-----------

``scripts/flat_timing.sh`` read both levels' final netlists and the sign-off command's
parasitics (the partition's SPEF once for each instance), one session a mode and corner:

========  =============  ============  =============  =============
session   setup WNS, ps  hold WNS, ps  core skew, ps  insertion, ps
========  =============  ============  =============  =============
func SS   -476.1         -17.8         142.6          679.4
func FF   -276.7         -46.1         108.4          463.8
shift SS  +5,017.7       -12.7         68.3           613.1
shift FF  +5,188.7       -44.9         60.7           419.0
========  =============  ============  =============  =============

Every crossing between the top and a partition meets. The least setup slack is 77.8 ps at SS
(``bc_data`` from the strip's ``u_bc_tx`` into ``u_pc0``) and the least hold slack 30.9 ps at FF
(``po_data`` out of ``u_pc3`` into its spine station). The hold misses at FF are the read-beat
inputs at the strip's south stations, as in the top's own sign-off, and the setup misses are
the top's own paths. The partitions' registers spread 71.4 ps each at SS in func, and the top's
own 132.6 ps, so the strip's gated trees set the core skew. The port budgets that follow from
these figures are in the budget document.

What failed or was not checked
------------------------------

The partition keeps 7 router markers and 2 LVS shorts at the tile buffer's pins. The top's
detailed route ran one pass, so its routing, DRC and LVS figures describe an unfinished route,
and its slew repair at global route is still left out. The flat timing script reports the worst
slack of the whole design but prints its path only for the crossings, so the path of the -476.1
ps setup miss was not read. The cause of the top's IR drop at ``u_pc5`` was not looked into.
