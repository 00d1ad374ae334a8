kva_part floorplan redraw and detailed routing
==============================================

These runs redrew the partition's floorplan after the trial of the clock tree and global routing
(record *kva_part clock tree and routing trial*) and took it into detailed routing for the first
time. All ran ``make part-views`` on 8 threads pinned to cores 0 to 7, so each chains floorplan,
placement, tree, global route, detailed route, final database and views. Timing figures come from
``flow/scripts/report_stage.tcl`` with the committed SDC, the tree built, 5% OCV, the SRAM derates
and the clock uncertainty; setup is at SS and hold at FF unless marked.

Floorplan
---------

The query and tile buffers now stand in one column flush with the west core edge, query south and
tile north, so that both pin edges face the whole core and no pocket is left. The
partial-output buffer stands flush north, 40 um east of the tile buffer's pins. Two rows run
between the stacked buffers; their rails carry the only metal that joins the M5 straps over the
buffers to the rest of the grid. Without them, the first try (run *part-fp-4*) failed
``check_power_grid`` on both supplies::

    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM clock pins now hang two tree levels above their nearest leaf (``cts_repair.tcl``), so
the SRAMs are clocked ahead of the registers that write them. That cut the hold buffers of the
tree's repair from 6,320 (run *part-cts-3*) to 4,887 (run *part-cts-4*).

Detailed routing showed two faults of the floorplan in turn.

* Run *part-route-1* stopped in its first pass on the SRAM pins::

      [ERROR DRT-0255] Maze Route cannot find path of net u_tile_ram/rd_out\[10\] in worker of routeBox ( 31920 47880 ) ( 35910 51870 ).

  The SRAM pins are 36 nm stubs on M4, one on every M4 track (48 nm) along the data bands, and
  the macros had been placed at the core's corner (y = 1.08 um), which put every pin 24 nm off
  its track. ``part_macros.tcl`` now snaps each SRAM's origin to the M4 tracks in y and to
  0.432 um in x, and the die is a whole number of 2.16 um high and 0.432 um wide, so that every
  copy at the top keeps the same alignment. The die is 183.168 by 99.36 um and the core 180.576
  by 97.2 um (360 rows of 3,344 sites, 53.0% at synthesis).
* Run *part-route-2* routed, but its markers stopped falling after the third pass, all of them in
  front of the tile buffer's write-data pins (x = 34 to 46 um, y = 72 to 86 um)::

      iteration      0       1       2       3       4       5
      markers   16,641   4,601   4,439   2,639   2,227   2,178

  It was stopped in its sixth pass. Run *part-route-3* moved the rows 6 um back from every SRAM
  pin edge (``MACRO_ROWS_HALO_X``). Its tree needed 6,534 hold buffers, global routing left setup
  at -1.6 ps and hold at -16.2 ps, and detailed routing began with more markers (19,658, then
  8,499 and 7,627), so it was stopped after its third pass.

.. image:: kva_part_floorplan.png
   :width: 100%

The picture is the global route of run *part-route-3*, in the colours of the placement record.
The solid blue column just east of the SRAMs is the cause of both routing failures: the hold
buffers and drivers of the SRAM inputs are legalized at full density in the first rows in front
of the pin edges, over the whole height of both buffers, while the east third of the core, at
the spine edge, is nearly empty. The 6 um halo only moved that column east. The next floorplan
must spread those cells, for example with a partial placement blockage in front of each pin
edge, padding on the hold buffers, or fewer SRAM hold buffers through an earlier SRAM clock.

Results
-------

==========================  ============  ============  ============  ============
figure                      part-route-1  part-route-2  part-route-3  part-route-4
==========================  ============  ============  ============  ============
SRAM origins on track       no            yes           yes           yes
rows from SRAM pin edges    1 um          1 um          6 um          6 um
hold buffers                4,887         5,117         6,533         6,533
hold buffer share           5.3%          5.6%          7.0%          7.0%
SLVT cells at global route  0.2%          1.0%          0.4%          0.4%
setup SS at global route    +1.0 ps       +1.1 ps       -1.6 ps       -1.6 ps
hold FF at global route     +4.7 ps       +7.3 ps       -16.2 ps      -16.2 ps
global route overflow       0             0             0             0
detailed route markers      n/a (a)       2,178 (b)     7,627 (b)     4,744 (c)
==========================  ============  ============  ============  ============

(a) Run *part-route-1* routed the database of run *part-cts-4* and stopped in its first pass.
(b) At the last finished pass; both runs were stopped.
(c) After the fifth pass, the stage's limit for this run (``KVA_ROUTE_ITERATIONS=4``).

The detailed router took 7 to 13 minutes a pass on 8 threads, in up to 18.4 GB, and ran on only
two threads for most of each pass while the workers at the tile buffer's pins finished.

Routed database of run part-route-4
-----------------------------------

Run *part-route-4* repeated run *part-route-3* from its global route with the router limited to
passes 0 to 4, so that a routed database, a GDS and views exist to sign off and to build the top
against. It ends with 4,744 markers, all in front of the write-data pin bands of the tile buffer
(x = 40 to 60 um, y = 70 to 90 um, 4,238 markers) and of the query buffer (y = 10 to 30 um, 491)::

    iteration      0       1       2       3       4
    markers   19,658   8,499   7,627   5,366   4,744

Timing on the extracted parasitics of its final database (``reports/timing_final.log``)::

    setup slow: WNS -18.7 ps, TNS -86.2 ps
    setup fast: WNS 183.9 ps, TNS 0.0 ps
    hold  slow: WNS -5.2 ps, TNS -5.2 ps
    hold  fast: WNS -0.3 ps, TNS -0.3 ps
    clock clk slow: 5385 registers, insertion 188.0 to 277.6 ps, spread 89.6 ps
    clock clk fast: 5385 registers, insertion 113.2 to 163.9 ps, spread 50.7 ps

The SRAMs are clocked at 188 to 210 ps at SS, at the early end of the registers' spread, as
intended. The route took 64 minutes.

.. image:: kva_part_route4.png
   :width: 100%

The picture is the final database of run *part-route-4*; the filler cells draw the free rows in
the colour of logic, so only the scan flops (green) and the SRAMs stand out.

Sign-off of run part-route-4
----------------------------

``signoff run signoff/kva_part.toml`` (8 cores, 16 minutes) on the final database, GDS and the
synthesized netlist of run *part-route-4*::

    SIGNOFF FAIL kva_part (not signed off): 23 passed; failed: routing, drc, lvs, slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Equivalence, crossings, clocks (latency 235 ps, skew 72 ps, port skew 42 ps), electrical, grid,
static IR drop (0.26%, 1.8 mV), gate-level simulation from three random starts and all ones,
coverage and mutants pass. Routing (4,620 markers), DRC (188 faults, all at the write-data pin
bands) and LVS (133 shorts, the same places) fail from the unfinished route. Slack fails by
18.7 ps of setup at SS on 8 SRAM write-data endpoints and by 7.2 ps of hold at SS on one port
input (``bc_addr[2]``), which an ECO stage on the routed database has to mend; none is written
yet. The ``record`` check wanted a first row in ``runs/signoff.csv``, which a second full run
with ``--record`` wrote (same verdict otherwise).

The project's own checks on the same run: SLVT share 0.37%, hold buffers 6.97% of cell area,
scan shift through the four chains passes (306 s), and the four-state reset simulation fails on
``po_last`` (unknown for 64 cycles after reset), as on the previous floorplan.

What failed or was not checked
------------------------------

No run has a clean detailed route. The utilization of the partition's scan netlist at the
floorplan is 55.3% (53.0% of the synthesized netlist), which misses the specification's 53%; the
core must grow by about 4% once the cell spreading above is settled.
