kva_top ECO on the routed top
=============================

The top of run *top-route-5* is the first routed top with no router marker. This record holds
what the sign-off command, flat timing and the project's own checks found on its router's
database, the top's timing ECO on that database (runs *top-eco-1* to *top-eco-3*, none of which
finished), and the changes that these runs led to, tried at the tree and global route (runs
*top-cts-14* and *top-grt-18*).

Sign-off on the router's database
---------------------------------

The final stage had run on the router's database with the ECO left out (``KVA_TOP_ECO=0``, run
*top-route-5*). The sign-off command ran on a copy of that final database and GDS, with the
committed top configuration and only its ``[files]`` paths pointed at the copy, since the ECO was
to overwrite the flow's results meanwhile: ``signoff run --only`` with the layout, timing and
logic checks, 7 cores (8 to 14), beside the ECO on cores 0 to 7. The checks of function (bench,
coverage, mutants, gatesim), ``lock``, ``design``, ``size``, ``rtl``, ``frozen``, ``sdc``,
``constrained``, ``exceptions``, ``levels``, ``goals`` and ``record`` were not run.

===========  ======  ========  ================================================================
check        result  time      note
===========  ======  ========  ================================================================
placement    PASS    80 s
structure    PASS    119 s     11 listed unread inputs
grid         PASS    165 s
equiv        PASS    167 s     compared with ``scan_en`` = 0
crossings    PASS    173 s
macros       PASS    290 s
parasitics   PASS    374 s
electrical   FAIL    376 s     slew over 320 ps on 1,962 pins at SS (worst 529.6 ps at
                               ``g_channel[3].u_req_south/_192_/A2``), 654 at TT, 555 at FF
slack        FAIL    383 s     setup -60.4 ps at SS (51 endpoints, PC0's spine station to
                               the merge unit); hold -18.3 ps at FF (55 endpoints, ``q_data``
                               into the broadcast unit)
corners      PASS    383 s
power        PASS    1,006 s   45.2 mW, with no power in the partitions (see below)
ir           PASS    1,489 s   not evidence (see below)
routing      PASS    1,594 s
lvs          PASS    1,679 s   metal and vias traced to the cells' pins
clocks       FAIL    3,065 s   clock slew 142.6 ps at TT against 60 ps on 2 pins
                               (``u_bc_tx/bc_data[271]``), in func and shift; port skew passes
drc          PASS    6,782 s   the deck's rules that stock blocks break too are not judged
===========  ======  ========  ================================================================

DRC, LVS, routing and macros pass on a routed top for the first time. The power check gave each
partition instance 0 mW (its ``instances.tsv``), where the top's last whole run gave each 36.4 mW
(run *top-route-3*): the run with ``--only`` did not take the partition's power from the
partition's own run. The static drop that passed was therefore computed at about an eighth of the
block's power, and the IR item stays open until a whole run.

Partition inputs' slew
----------------------

The setup miss that the flow's extraction put first (``scan_in[14]`` to ``u_pc3/scan_in[2]``,
-73.9 ps) had not been seen as a slew miss by the flow or by the sign-off electrical check. A
probe on the sign-off's parasitics at SS read the slew at every input pin of the eight
partitions: 84 were over 320 ps, worst ``u_pc3/scan_in[2]`` at 1,082 ps, then ``scan_in[3]`` and
``scan_in[1]`` (919 and 763 ps) and the broadcast data (77 pins, up to 624 ps), and 2 of
``bc_addr``. The partition's Liberty view had no slew limit on its inputs, so neither the top's
repair nor a slew check looked at them, and its checks and arcs are scalars taken with a sharp
edge. ``flow/scripts/write_views.tcl`` now gives every input pin of each view the 320 ps that the
kit's Liberty gives every cell input (``default_max_transition``, at each corner); the hand-off
Liberty comes from the same script.

Flat timing
-----------

``scripts/flat_timing.sh`` (with ``KVA_SIGNOFF_TOP`` pointing at the run above, and the
partition's sign-off run of run *part-eco-8*), in func:

======  ===================  =================  ==========  ===================
corner  setup                hold               core skew   latest register
======  ===================  =================  ==========  ===================
SS      -245.7 ps            +4.8 ps            72.1 ps     603.9 ps
FF      -52.1 ps             -11.2 ps           73.0 ps     408.5 ps
======  ===================  =================  ==========  ===================

Every crossing between the top and a partition meets, with 122.5 ps of setup and 86.9 ps of
hold at the least at SS, and 442.2 ps and 37.5 ps at FF. The setup misses are the scan inputs above, timed into the partition: the
wire from ``scan_in[14]``'s port buffer to ``u_pc3`` takes 536 ps at SS and 1 ns of slew. The
hold misses at FF, in func and shift, are PC3's read beat from its south register to its spine
station (``g_channel[3].u_rd_south`` to ``g_channel[3].u_rd_spine``). Core
skew is within 100 ps at both corners for the first time (142.6 ps at SS in run *top-route-3*).
The latest register at SS, 8.9 ps over the 595 ps limit, is ``u_bc_tx/bc_data[271]``, the
register of the clock-slew miss (see Clock below). The session reports 3,001 drivers with no
parasitics ("unannotated"), against 3,052 in run *top-route-3*; which nets they are was not read.

Own checks
----------

On the same final database, with the partition of run *part-eco-8*: channels 10.8 um (pass),
SLVT 1.78% of the top's cell area, hold buffers 6.53% (5,412 cells, 552.3 um2 of 8,456.2 um2,
pass), read latency 3 cycles on every channel, tap skew 1.4 ps at SS and 0.6 ps at FF, and the
skew over the top's and the partitions' registers on estimated wires 95.6 ps at SS and 68.1 ps
at FF (``flow/scripts/report_tap_skew.tcl``). The head of its SS report::

    partition driver                     net                    arrival ps
    u_pc0  clkbuf_htree_tap_u_pc0     clk_tap_u_pc0               304.5
    u_pc3  clkbuf_htree_tap_u_pc3     clk_tap_u_pc3               303.5
    u_pc5  clkbuf_htree_tap_u_pc5     clk_tap_u_pc5               305.0
    leaf target: taps 304.2 ps plus insertion 206.9 ps = 511.1 ps
    group                  registers    min ps   mean ps    max ps  mean-target
    station_u_pc3                434     505.5     511.7     557.8         +0.6
    station_u_pc4                357     505.8     515.6     566.3         +4.5
    tap skew slow: 1.4 ps (303.5 to 305.0 ps) against 15.0 ps, PASS

The PC3 and PC4 station groups, with the latest maxima, hold the two strip registers of the
Clock section below; which register sets each maximum was not read. The scan shift simulation passes through all 41 chains
of its final netlist with the partition's (5,742 s on one core, 5,667 s of it in Icarus), and the
reset simulation passes at both levels (200 s and 25 s).

ECO on the router's database
----------------------------

``make top-final`` ran the ECO stage on the router's database (8 threads, cores 0 to 7):

- *top-eco-1*, with the views before the slew limit: the slew repair inserted 1,295 buffers on
  1,176 nets (1,181 misses with the 10% margin) and resized 109 cells, the setup repair resized
  64 cells and stopped at -73.9 ps on ``u_pc3/scan_in[2]`` (estimated wires), the hold repair
  inserted 97 hold buffers, and 922 new cells were moved off the partitions. It was stopped in
  its incremental global route to take the views' slew limit.
- *top-eco-2*, with the slew limit: 1,255 slew misses, 1,433 buffers on 1,254 nets, setup
  -36.0 ps after its repair (``u_bc_tx/word_count[5]``, estimated wires), 97 hold buffers, 950
  cells moved, 3,093 nets to route again. Its incremental global route, with the default number
  of overflow iterations, was still maze routing after 15 minutes and was stopped. The ECO now
  takes the top's 5 iterations (``KVA_ECO_CONGESTION_ITERATIONS``).
- *top-eco-3*, the same repair with 5 iterations: the router's first pass held 1,458 markers at
  10% of its work (7 min), 7,522 at 20% (18 min), 9,022 at 30%, 10,470 at 40% and 16,758 at 50%
  (41 min, 25.2 GB). The top's own route had 14,328 markers after its whole first pass, so the
  ECO's route was heading for a route as long as the top's (3 h 39 min) and was stopped.

The cause is the size of the repair: about 1,530 new cells and 950 moved ones in the strip and
the spine, where the routed wires are densest, and each one reroutes its nets and disturbs its
neighbours' access. Slew now gets repaired before the detailed route (see below), so that the ECO
is left with the few misses that the detailed route adds.

Clock
-----

The clock slew miss and the latest register come from two broadcast registers that placement put
in the south strip: ``u_bc_tx/bc_data[271]`` at (185.9, 11.3) um and ``u_bc_tx/bc_data[198]`` at
(164.5, 40.0) um. Each drives a pin of its partition (PC4 and PC3), so the tree script kept it on
that partition's tree (it lies 124.4 and 86.1 um from the partition's tap, within the 60 um reach
of the nearest tap's distance), and the leaf trees hung it 135.6 and 126.9 um from their leaf
buffers in the spine. They were the only two registers of the top more than 60 um from their
leaf buffer on the tree-stage database of run *top-cts-13*. ``flow/scripts/top_leaves.tcl`` now
moves any register farther than ``KVA_LEAF_REACH`` (60 um) from its leaf buffer to the nearest
leaf of the strip's ungated trees, which end at the same target.

Partition sign-off again
------------------------

A full run of the top's ``levels`` check on the final database above failed with "no run of its
own has judged this GDS": run *part-eco-9* had written a new partition GDS file after the
partition's signed-off run. The ECO script's change above also changed the partition's ECO
stage key, so the partition's ECO and final stage ran again (run *part-eco-10*, 7 threads on cores
8 to 14), with the same ECO figures as runs *part-eco-8* and *part-eco-9* (176 nets repaired, no
marker after its route). Its full sign-off run on that build (``signoff run signoff/kva_part.toml
-j 7 --record``, 2,136 s) ends in SIGNOFF PASS, 28 checks, with the figures already in
``runs/signoff.csv``. The top's ``levels`` check then passes (``--only levels`` on the same top).

Changes tried at the tree and global route
------------------------------------------

- Views after the tree regenerated with the input slew limit (71 s).
- Tree stage (run *top-cts-14*, 702 s): both registers moved, to ``clk_strip_1`` leaves 7.7 and
  18.3 um away. Against run *top-cts-13* on the same placement:

  ====================================  ============  ============
  figure                                top-cts-13    top-cts-14
  ====================================  ============  ============
  setup at SS, estimated wires          -35.4 ps      -34.2 ps
  hold at FF                            +9.2 ps       +8.4 ps
  hold buffers                          6.43%         6.42%
  tap skew, SS and FF                   1.4, 0.6 ps   1.4, 0.6 ps
  skew with the partitions, SS and FF   83.3, 69.2    79.1, 55.9
  latest register at SS                 568.5 ps      564.3 ps
  ====================================  ============  ============
- Global route (run *top-grt-18*): ``flow/scripts/top_grt_repair.tcl`` repairs slew and
  capacitance with the ECO's 10% margin before its setup and hold repairs, with new cells moved
  off the partitions and an incremental reroute. The slew repair found 431 misses on the global
  route's parasitics and inserted 656 buffers on 429 nets (48 cells resized). Each repeater
  updates the global route of its nets, so the stage took 2,414 s against 1,183 s:

  ======================  ============  ============
  figure                  top-grt-17    top-grt-18
  ======================  ============  ============
  setup at SS             -117.0 ps     -3.8 ps
  setup TNS at SS         -197.4 ps     -16.5 ps
  hold at FF              -3.1 ps       +4.3 ps
  hold buffers            6.53%         6.40%
  overflow                468           477
  cell area               8,456 um2     8,613 um2
  ======================  ============  ============

  The scan-input wire that set run *top-grt-17*'s worst path is now buffered. The global route
  still counts 431 slew misses where the router's database of run *top-route-5* had 1,255 at
  the ECO, so the routed top will still leave some slew to its ECO. The latest top register
  on the global route's parasitics is ``u_bc_tx/bc_data[331]`` at 592.3 ps at SS, 2.7 ps under
  the insertion-delay limit.

First detailed-route pass on these changes (run *top-route-6*)
---------------------------------------------------------------

The route stage ran with one pass (``KVA_TOP_ROUTE_ITERATIONS=0``) on the database of run
*top-grt-18*, on 7 threads (cores 0 to 6) beside the partition's runs, to judge the floorplan with
the new repeaters before a full route. The pass left 14,839 markers after 89.6 minutes (peak
23.1 GB), against 14,328 after 67 minutes on 8 threads in run *top-route-5*. The 656 slew
repeaters therefore neither eased nor crowded the first pass noticeably, and the marker count
still asks for the 2 h 38 min of the next two passes seen in run *top-route-5*. The markers were
not mapped by region.

Not checked
-----------

No top has been routed to completion on these changes. The sign-off run above left out the function, project
and constraint checks, and its power and IR drop lack the partitions' power. The ECO's repair
figures are on estimated wires.
