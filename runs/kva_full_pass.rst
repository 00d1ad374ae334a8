kva full pass on an empty build tree
====================================

.. image:: kva_part_route11.png
   :width: 500

Run *part-route-11* after the final stage (the flow's routing picture). The two 64x256 buffers
stand on the west edge, the 128x64 buffer at the north edge, and the spine-edge pins on the east.

Both levels were built again from the committed files into an empty build tree, with the frozen
RTL. The partition ran on cores 0 to 7 with 8 threads and the top beside it on cores 8 to 14 with
7 threads. The partition reached placement in 15 minutes (synthesis 1 min 35 s), the top reached
detailed placement 27 minutes after that.

Partition
---------

Run *part-route-11* took the partition from its tree (3 minutes) and global route (7 min 44 s)
through a detailed route of 20 passes, which took 2 h 57 min in up to 18.8 GB. The markers fell
as in run *part-route-9*, whose inputs were the same::

    pass       0      2     5     9    12    14    16    20
    markers  n/a  3,065   386   117    55    15    10    10

The flow's timing on its own extraction::

    cells 54670, area 6706.1 um2, RVT 37746, LVT 16784, SLVT 140 (0.3%)
    hold buffers 5063, 369.1 um2 (5.50% of cell area)
    setup slow: WNS 10.5 ps, TNS 0.0 ps
    hold  slow: WNS -3.3 ps, TNS -6.1 ps
    hold  fast: WNS -5.4 ps, TNS -33.4 ps
    clock clk slow: 5384 registers, insertion 161.3 to 283.5 ps, spread 122.2 ps

The sign-off command on this database (``signoff run signoff/kva_part.toml --record``, 29 minutes
on 8 cores) passes slack at every corner and mode, with setup +3.7 ps and hold +0.4 ps, and 21
other checks. Four stay open, all at the router's last markers or next to them::

    OPEN  electrical  slew/func/SS: 1 pins over; worst u_softmax/stage_a_slot[7].u_gate/u_icg/SE 0.3302 ns (at most 0.32)
    OPEN  lvs         shorts: 2 shorts: u_tile_ram/rd_out[141] to u_tile_ram/rd_out[57], u_tile_ram/rd_out[196] to u_tile_ram/rd_out[72]
    OPEN  drc         rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (39.11, 79.88) in kva_part
    OPEN  routing     rules/Short/M4: 3 ... u_tile_ram/rd_out[196] and u_tile_ram/rd_out[72] at 34.689 60.9

Against run *part-route-8* (six passes), the markers fell from 242 to 10, setup slack from -46.2
ps to +3.7 ps, and the DRC faults from 14 to one.

Timing ECO
----------

Run *part-eco-1* is the incremental ECO (``flow/scripts/part_eco.tcl``) on the router's database.
It read hold at -5.4 ps on the flow's extraction, added 45 hold buffers at the read-beat port
register (``u_rd_in/port_data``) and legalized them with the other cells locked::

    part_eco: fast min worst slack -5.4 ps
    [INFO RSZ-0032] Inserted 45 hold buffers.
    part_eco: 90 nets touched, 0 wires removed

No touched net had a wire left to remove, and its detailed route then began with 632,866
markers at 40% of the first pass, so the routed wires of the block had not been kept. It was
stopped. Four short sessions on the same database, each stopped early in the router's first
pass, narrowed the cause without finding it:

=============================================================  ================================
steps before ``detailed_route``                                markers at 30 to 40% of pass 0
=============================================================  ================================
fillers removed, incremental global route opened and closed    39
the same, without the global route                             39
extraction (``extract_parasitics``) first, then as above       0 at 10%
fillers removed, ``repair_timing -hold -hold_margin 15``       not routed: repair itself took
                                                               the wires off the 374 nets it
                                                               touched
=============================================================  ================================

So neither the incremental global route nor the extraction loses the wires, and the repair takes
off only the wires of its own nets. The loss lies in the legalization with locked cells or in the
reroute of the touched nets, which were not tried apart. The final stage reads the router's database instead, and the
ECO stage runs only on request (``KVA_PART_ECO=1``). The sign-off command passes hold without it.

Top level
---------

The top's tree was built on views of the partition after its tree (``make part-views-cts``,
placement parasitics, insertion 142.3 to 268.7 ps at SS), so that it could start while the
partition routed. Its later stages read the routed partition's views.

==============================  ============  ============  ============
figure                          top-place-15  top-cts-4     top-grt-4
==============================  ============  ============  ============
setup SS, WNS ps                -128.3        -215.7        -296.6
setup SS, TNS ps                -5,096        -2,553        -989
hold FF, WNS ps                 +1.7          -46.9         -57.8
cells                           53,190        66,897        66,892
cell area, um2                  7,612         8,825         8,825
hold buffer share               n/a           10.05%        10.04%
SLVT share                      0.1%          0.5%          1.0%
tap skew SS, FF, ps             n/a           0.6, 0.6      n/a
global route overflow           n/a           n/a           0
==============================  ============  ============  ============

Run *top-cts-4* repeats run *top-cts-2*. The leaf target is 508.9 ps at SS (the taps' 303.4 ps
plus the partition's 205.5 ps), which the spine stations meet within 12 ps on average. The
strip's gated trees still come last (up to 607.3 ps on average in a zone), which sets the skew
through the hierarchy (196.9 ps at SS, 133.4 ps at FF) and the latest register (642.6 ps).

Two more trees were built on the same placement with the routed partition's views (insertion
193.1 ps at SS, against 205.5 ps in the views after its tree), as experiments, in a build tree
of their own. Run *top-cts-5* is the committed script: the taps and the strip are as in run
*top-cts-4*, the leaf target falls to 493.8 ps, and the skew through the hierarchy reads 215.2
ps. Run *top-cts-6* gives the head of each gated group a ``BUFx16f`` in place of the ``BUFx4``.
The gated registers came 7 ps earlier and the ungated ones of the strip 3 ps later (skew 208.2
ps), so the gated trees' lateness lies below their heads, in the clock gate and the tree behind
it (about 120 ps at SS in the worst path), and the change was not kept::

    group               registers  mean ps top-cts-5  mean ps top-cts-6
    strip_1                   759              542.6              546.4
    strip_1_gates           1,113              595.3              587.7
    strip_2_gates           1,166              607.3              600.3

Run *top-grt-3* failed after 1 h 37 min. Its slew repair on the routed estimate took 56 minutes
for 364 slew violations on 69,963 nets, and one of its 529 repeaters then found no site::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  wire47559
    [ERROR DPL-0036] Detailed placement failed.

The top now has its own hook (``flow/scripts/top_grt_repair.tcl``). It repairs setup only,
moves new cells over the partitions to the nearest open edge and legalizes with the placement
stage's window. Run *top-grt-4* then took 41 minutes with no overflow. Without the slew repair,
the scan inputs from the west edge keep one long wire each in the ``func`` mode, and they set the
worst setup slack::

    Startpoint: scan_in[15] (input port clocked by clk)
    Endpoint: u_pc3 (rising edge-triggered flip-flop clocked by clk)
     537.8 1656.1 ^ u_pc3/scan_in[3] (kva_part)
          -296.6   slack (VIOLATED)

Run *top-route-2* then began the top's detailed route with the passes 0 and 1. The first pass
took 1 h 47 min on 7 threads (12 h 8 min of processor time, 24.5 GB at its peak) and left
52,830 markers, close to the 52,928 of run *top-route-1*, whose first pass had taken about 40
minutes on the earlier build machine. The second pass stood at 10% after 20 minutes. It was
stopped, since it and the final stage could not end in the time that was left, so this pass
has no final top database, no assembled GDS and no sign-off run of the top. The last routed top
remains run *top-route-1*, on the earlier build machine.

What failed or was not checked
------------------------------

The partition's timing ECO lost the routed wires and was left out, so the flow's hold figure of
-5.4 ps at FF stays as it is; the sign-off command reads +0.4 ps. The top's slew repair at global
route is left out, so its long scan wires stay unbuffered. The top was not routed to the end
(run *top-route-2*), so neither its sign-off run, nor flat timing, nor the top's own checks on a
final netlist ran in this pass. The partition's own checks ran on its final database: utilization
53.03% (``scripts/check_utilization.tcl``), SLVT 0.26%, hold buffers 5.50%, a scan shift through
its 4 chains (534 s) and the reset simulation, all passing.
