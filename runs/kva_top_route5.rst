kva_top routed to completion
============================

The top built again from synthesis on the present flow (runs *top-place-27* to *top-route-5*): the
placed partition's views of run *part-place-7* up to placement, the tree-stage views of the same
build (``make part-views-cts``) for the tree and both routes, 8 threads on cores 0 to 7, beside
the partition's ECO and sign-off on cores 8 to 14.

Stages
------

=============  ==========  ==========  ==========  ============================================
run            setup, SS   hold, FF    time        note
=============  ==========  ==========  ==========  ============================================
top-synth      n/a         n/a         110 s       the placed views had changed
top-gpl        n/a         n/a         667 s       floorplan 111 s before it
top-place-27   -174.0 ps   +1.3 ps     399 s       ideal clocks; 51,135 cells, 7,562.1 um2
top-cts-13     -35.4 ps    +9.2 ps     582 s       hold buffers 6.43%; tap skew 1.4 ps at SS,
                                                   0.6 ps at FF; skew with the partitions'
                                                   registers 83.3 ps at SS, 69.2 ps at FF;
                                                   latest register 568.5 ps at SS
top-grt-17     -117.0 ps   -3.1 ps     1,183 s     overflow 468 (M6 252, M2 112, M4 97);
                                                   hold buffers 6.53%
=============  ==========  ==========  ==========  ============================================

The global route's worst path is a scan input: ``scan_in[14]`` to ``u_pc3/scan_in[2]`` spends
395.5 ps on the wire after repeater ``wire11565`` (-117.0 ps at SS; the next two are -25.1 and
-19.2 ps). The stage's repair leaves slew out (see ``flow/scripts/top_grt_repair.tcl``), so such
a wire waits for the ECO's slew repair. The new hold repair of the stage brought hold at FF from
-21.6 ps (run *top-grt-16*) to -3.1 ps with the kit's hold cells.

Detailed route (run *top-route-5*)
----------------------------------

==========  =========  ==========
pass        markers    time
==========  =========  ==========
0           14,328     67 min
1           1,636      91 min
2           1,064      19 min
3           88         11 min
4           31         5 min
5           27         3 min
6           27         4 min
7           2          13 min
8           2          0 min
9           0          4 min
==========  =========  ==========

The top routes to completion for the first time: no marker after ten passes, 13,118 s for the
stage (3 h 39 min, 8 threads, peak 24.7 GB). Run *top-route-4* had 15,355 and 1,816 markers after
its first two passes. The first two passes take 2 h 38 min of it, most of the stage's time; they
work over the whole die, and the later ones only where markers are. The router's database is the
top's first routed database with no marker, and it carries the timing of the global route's
repair only: the ECO stage (``make top-eco``) has not run on it.

.. image:: kva_top_route5.png
   :width: 60%

The picture shows the routed database (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``): the partitions in orange, cells and fillers in blue, scan flops in
green and the M5 straps in red.

ECO probe on run top-route-4
----------------------------

The new top ECO stage (``make top-eco``, ``flow/scripts/eco.tcl``) had not run on a routed top,
so its repair part ran on the router's database of run *top-route-4* (extraction, repair,
legalization; no route), with the partition views of run *part-eco-8*, 7 threads:

- Extracted before: setup -113.5 ps at SS, hold -21.5 ps at SS and -20.2 ps at FF. The slew
  repair inserted 1,259 buffers on 1,153 nets (1,182 slew misses), the setup repair resized 18
  cells, the hold repair inserted 128 hold buffers, and 892 new cells over the partitions were
  moved to the spine, a channel or the strip before legalization (largest move 7.8 um). The
  router's report named 794 more nets at its markers to route again.
- Setup then read -187.0 ps at SS on estimated wires: the slew repair had taken the kit's hold
  cell ``HB1xp67`` as a repeater on a bus wire from PC0's spine station to the merge unit (490 ps
  of slew and 190 ps on that one cell), since the hold cells were freed for the whole repair. They
  are now freed for the hold repair only, and the same probe then read -29.7 ps at SS and +9.0 ps
  at FF on estimates, worst on the same bus and on ``scan_out[28]`` (-12.3 ps).
- Before this fix, the ECO read the router's marker report as a Tcl list, which unescapes the
  brackets in names, and so skipped nets such as ``spine_req_data\[58\]``; it now splits the
  line on blanks.

Timing of the router's database
-------------------------------

``make top-final KVA_TOP_ECO=0`` (588 s) timed the router's database on the flow's extraction
with the routed partition's views of run *part-eco-8*: setup -73.9 ps at SS (TNS -1,308 ps),
worst on ``scan_in[14]`` to ``u_pc3/scan_in[2]``, then the partial-output bus from PC0's spine
station to the merge unit (-60.4 ps) and the broadcast unit's configuration word (-58.8 ps); hold
-13.5 ps at FF (TNS -257.5 ps); hold buffers 6.53% and SLVT 1.8% of cell area.

``signoff run signoff/kva_top.toml --only slack,routing`` on that final database (8 cores)::

    OPEN  slack        23 of 30 items passed, 155 s
      fail setup/func/SS: -0.060352 ns, g_channel[0].u_po_spine/out_data[52]$_DFF_P_/QN to
           u_merge/g_input[0].u_station/out_data[52]$_DFF_P_/D; 51 of 32227 endpoints miss
      fail hold/func/FF:  -0.01832 ns, q_data[27] to u_bc_tx/query_word[27]$_DFF_P_/D;
           55 of 32121 endpoints miss
      (hold in func and shift at SS, TT and FF on the same query input)
    FAIL  routing      5 of 6 items passed, 856 s
      fail pending/*: nothing fails under the pending row kva_top:routing: remove the row

Against run *top-route-3* (setup -228.7 ps, hold -39.6 ps, 1,286 hold misses) both are smaller,
and both are for the top's ECO, which repairs them on this database in the next step. The
sign-off routing check passes on this database, so its pending row is removed.
