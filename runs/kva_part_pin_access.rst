kva_part pin access and clock tree
==================================

Run *part-route-12* rebuilt ``kva_part`` from synthesis with three changes: cells are kept out
of the rows in front of the 64x256 pin bands, the register tree is balanced after the tree
builder, and the SRAM clock pins hang two levels above the leaf instead of four. It also carries
the rebudgeted port delays of the broadcast, ``rst_n`` and far-station ports (see IMPOST-KVA port
budgets). It ran on cores 8 to 12 with 5 threads. Runs *part-route-11* and *part-eco-2* are the
reference.

Pin access at the tile buffer
-----------------------------

Every marker that survived run *part-eco-2* lies at the read-data band of the tile buffer, where
the SRAM has a pin on each M4 track for 12.3 um. The routed wires show how the shorts arise.
``rd_out[57]`` leaves its pin (y 54.252 um) eastward on its own track, climbs to the M5 track at x
34.524 um, which runs over the SRAM's pin column, and comes down on M4 at y 57.804 um, on the
track and over the pin of ``rd_out[131]``::

    - u_tile_ram/rd_out\[57\] ( hold10601 A ) ( u_tile_ram/u_macro rd_out[57] ) + USE SIGNAL
      + ROUTED M4 ( 34524 51372 ) ( 34668 * )
      ...
      NEW M5 ( 34524 51372 ) ( * 57804 )
      NEW M4 ( 34524 57804 ) ( 34641 * )

``rd_out[72]`` does the same on the track of ``rd_out[200]``. A net moves up or down there
because its load is not in its pin's row. Each read-data pin drove a hold buffer, and 213 of the
256 bits had two in a row, before the capture register. These 469 hold buffers and the 256
capture registers filled the rows from 1 um in front of the band, so the first loads lay a median
3.7 um and up to 14.4 um north or south of their pins. In the 1 um between the SRAM edge and the
rows a net can only move on M3 or on M5, and from M5 it must come down on M4, where every track
belongs to a pin.

The read-side hold buffers came from the clock tree. The SRAM clock pin hung on the register
tree's root, four levels above the leaf, and reached the tile buffer at 168.6 ps at SS, while its
capture registers were among the latest of the tree at 290.7 ps. With only 109 ps from clock to
read data, every read bit missed hold without buffers.

Two changes act on this, and both are in place for run *part-route-12*:

- ``part_macros.tcl`` keeps cells out of a strip 4.5 um deep in front of each of the four data
  bands of the two 64x256 buffers, up to the first M5 strap, whose via stacks hold M4 tracks. A
  net can then move on M3 over empty rows before it reaches its load.
- ``cts_repair.tcl`` hangs the SRAM clock pins two levels above the leaf (next section), which
  leaves the read side without a single hold buffer.

=====================================  =============  =============
tile buffer, read-data band            part-route-11  part-route-12
=====================================  =============  =============
hold buffers on read data              469            0
first load off its pin's row, median   3.7 um         1.8 um
first load off its pin's row, 90%      11.4 um        5.8 um
hold buffers on write data             358            317
=====================================  =============  =============

Clock tree
----------

On the routed and extracted database of run *part-eco-2* the registers' clock arrivals at SS lie
between 211.9 and 283.4 ps, and the three SRAM clock pins between 161.2 and 181.4 ps. The
partition's view gives 126.2 to 259.8 ps (written without a driving cell on ``clk``), and its
minimum is an SRAM clock pin, the partial-output buffer's (150.0 ps early at SS with the SDC's
driving cell). That is the 127 to 260 ps that the top's
tap-skew report reads through the hierarchy (run *top-cts-9*).

Core skew counts the registers, as ``scripts/flat_timing.tcl`` and the sign-off command's mean
arrival do. An SRAM clock pin is a timing endpoint inside the SRAM's model, and its offset from
the registers is chosen in the tree and checked by the setup and hold of its own paths. The
view's minimum clock tree path still takes the earliest SRAM pin, so a report that reads the
view shows the SRAM offset as spread.

Grouped by the tree's branches (tree stage of run *part-route-11*, placement parasitics, SS; the
leaf counts from the same tree built again on its placement), the spread has three causes:

====================================  =============  ===================================
sinks                                 arrival, ps    cause
====================================  =============  ===================================
registers behind the 24 clock gates   233.9 to 264.7 the tree builder balances to the gates,
(1,019)                                              not to the registers behind them
ungated registers near the clock pin  about 255      short branches with 7 to 10 leaves
ungated registers in front of SRAMs   up to 303.7    branches farthest from the root, with
                                                     15 to 21 leaves each
SRAM clock pins (3)                   187.7 to 207.9 drivers on the root net, four levels
                                                     above the leaf
====================================  =============  ===================================

Within a leaf the registers differ by 2 ps at most, so the spread lies between the 16 branches
above the leaves and between the gated and ungated trees. The three SRAM drivers also hung on the
root net itself, the tile buffer's 120 um away from the root buffer, and that wire slowed every
register in the partition.

``cts_repair.tcl`` now hangs each SRAM clock two levels above its nearest leaf, which takes the
long wires off the root net, and then delays every branch that is more than 10 ps ahead of the
latest one by ``BUFx12f`` cells at its head (the clock gate's ``CLK`` pin, or the buffer above
the leaf buffers), in rounds until none is. The latest branch is left alone. Run *part-route-12*
took two rounds and 35 buffers::

    cts_repair: round 0, 40 branches at 228.1 to 263.0 ps, 30 delayed
    cts_repair: round 1, 40 branches at 243.9 to 268.6 ps, 5 delayed
    cts_repair: round 2, 40 branches at 253.6 to 268.6 ps, 0 delayed
    cts_repair: 35 balance buffers
    [INFO RSZ-0032] Inserted 3804 hold buffers.

The SRAM pin level was chosen on the tree of run *part-route-11*'s placement, balanced, by the
hold slack of the data pins without any repair (placement parasitics, both corners):

======  ==============  ===========================  ===========================
levels  SRAM clock, SS  read data below 20 ps slack  write data below 20 ps slack
======  ==============  ===========================  ===========================
4       194 to 230 ps   576 bits, worst -35.3 ps     none, worst +22.4 ps
3       217 to 238 ps   276 bits, worst +8.2 ps      150 bits, worst +12.3 ps
2       231 to 241 ps   8 bits, worst +19.5 ps       327 bits, worst +6.0 ps
1       278 to 287 ps   none                         541 bits, worst -24.9 ps
======  ==============  ===========================  ===========================

At two levels every data pin meets hold without a buffer at both corners, and the write side,
which needs less delay per bit than the read side did, takes the repair's margin.

=====================================  =============  =============
tree stage, placement parasitics       part-route-11  part-route-12
=====================================  =============  =============
registers, SS                          233.9 to 303.7 246.9 to 270.7
register spread, SS                    69.8 ps        23.8 ps
registers, FF                          136.0 to 183.2 144.8 to 162.5
register spread, FF                    47.2 ps        17.7 ps
SRAM clock pins, SS                    187.7 to 207.9 209.9 to 221.1
hold buffers                           5,063          3,804
hold-buffer share of cell area         5.50%          4.18%
=====================================  =============  =============

On the routed database of run *part-route-12*, extracted, before its timing ECO, the registers lie
between 224.6 and 255.4 ps at SS (30.8 ps) and between 131.9 and 153.8 ps at FF (21.8 ps), and
the SRAM clock pins between 184.2 and 192.5 ps at SS, 50 ps ahead of the registers' mean. The
latest register's late arrival fell from 307.8 to 276.9 ps at SS.

Detailed route
--------------

The router's passes, markers after each pass and time of each pass. Run *part-route-11* used 8
threads on cores 0 to 7 and run *part-route-12* 5 threads on cores 8 to 12, so processor time is
the fairer measure:

=========================  ======================  ======================
pass                       part-route-11           part-route-12
=========================  ======================  ======================
pin access                 4 min 14 s              6 min 45 s
0                          15,567, 19 min 1 s      13,514, 28 min 30 s
1                          3,191, 21 min 46 s      1,880, 32 min 7 s
2                          3,065, 14 min 47 s      1,329, 24 min 44 s
3                          945, 9 min 57 s         16, 12 min 47 s
4                          386, 7 min 52 s         1, 1 min 45 s
5                          228, 7 min 16 s         1, 0 s
6                          213, 6 min 42 s         0, 1 min 44 s
7 to 20                    168 down to 10, 84 min  not needed
all passes, wall           2 h 51 min              1 h 42 min
all passes, processor      13 h 52 min             8 h 0 min
stage with fillers, wall   2 h 57 min              1 h 50 min
router's peak memory       18.3 GB                 17.3 GB
=========================  ======================  ======================

In run *part-route-11*, 222 of the 228 markers after the fifth pass lay in front of the tile
buffer's data bands (y 61 to 68 um and 74 to 82 um) and 6 at the query buffer's, and passes 5 to
20 spent 98 minutes, more than half of the router's time, on them. Passes 0 to 2 cost about the same processor time in both runs. Run
*part-route-12* routed clean after its seventh pass, and its one marker after the fifth pass
was an M3 spacing at ``u_po_tx`` (x 131.5 um, y 75.9 um)::

    [INFO DRT-0199]   Number of violations = 16.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Timing
------

On the router's extracted parasitics, before the ECO, setup is +4.4 ps at SS and hold -41.7 ps at
SS and -33.8 ps at FF. Every hold miss (75 endpoints) is a broadcast input with its new 840 ps
budget, which leaves the port registers less setup slack than their hold miss (see IMPOST-KVA
port budgets). The ECO (``part_eco.tcl``) repairs hold with setup misses allowed, and inserted 288
hold buffers there::

    [INFO RSZ-0046] Found 75 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -41.719 | -2407.815 | u_bc_rx/config_data[2]$_DFF_P_/D
    final |       0 |     288 |            0 |    +0.2% |   5.124 |   0.000 | u_bc_rx/config_data[40]$_DFF_P_/D

The ECO's route ran clean after its fifth pass (493, 165, 158, 1 and 0 markers, 58 minutes),
and the final stage (run *part-eco-3*) reads on extracted parasitics::

    cells 53908, area 6659.4 um2, RVT 36772, LVT 17005, SLVT 131 (0.2%)
    hold buffers 4092, 298.3 um2 (4.48% of cell area)
    setup slow: WNS -83.2 ps, TNS -5233.9 ps
    hold  slow: WNS 16.7 ps, TNS 0.0 ps
    hold  fast: WNS 5.7 ps, TNS 0.0 ps

The setup misses are the broadcast inputs behind those hold buffers (``bc_data[48]`` to
``u_bc_rx/config_data[48]``, -83.2 ps), so this database does not meet timing with the 840 ps
budget. The partition's slow view now gives 150.2 to 232.2 ps as its clock tree paths, against
126.2 to 259.8 ps.

What was not run
----------------

The sign-off command was not run on this build, so its routing, LVS, DRC and slack checks have
not judged it. Flat timing through the hierarchy and the top's tap-skew report were not run with
this partition, so its effect on the top's core skew is not measured. The router's peak memory
was 17.3 GB (18.2 GB in the ECO's route), and fewer threads would not lower it much, since pass 0
took 15.6 GB on 5 threads against 16.5 GB on 8. The M2 share of the global route (45%, against 2% on M5) was left as it was.

Layout
------

The final database of run *part-eco-3*, drawn by ``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``. The white strips in front of the two 64x256 buffers' pin bands
are the cell keep-outs; scan flops are green.

.. image:: kva_part_eco3.png
   :alt: kva_part after the timing ECO, run part-eco-3
