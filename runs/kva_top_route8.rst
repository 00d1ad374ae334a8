kva_top spine broadcast stations
================================

The top was built again from synthesis to address the causes found on run *top-final-7*, with
the partition of run *part-eco-10*. This record covers the placement that failed (run
*top-place-28*), the build that followed (runs *top-place-29*, *top-cts-15*, *top-grt-19*,
*top-route-8* and *top-final-8*, without the top's ECO) and the sign-off command's timing checks
on it.

Changes
-------

- RTL. Each spine station of the broadcast unit (``bc_station``) keeps its own pair of
  configuration-word flags. One pair drove every select of the eight stations across the spine
  and missed setup by 38.6 ps at SS. ``step_start`` and ``config_hold`` now come straight from
  registers, equal cycle for cycle to the old logic, so the query-address compare no longer
  feeds the register bank's clock gates (-34.7 ps). The top-level bench passes under the
  sign-off command (16 of 16, the same cycle counts), and so do the partition's bench and the
  mutant checks of both levels (top 27 of 30 and 17 of 20, 1,007 s on three cores).
- Floorplan. The broadcast stations join the spine region of their row. Left free, they followed
  the query pins, and the registers for PC0 lay from 13.8 to 322.4 um up the die, below the
  partition at 380.2 um.
- Placement. ``top_ports.tcl`` puts the 2,617 port buffers back on their pins after global
  placement (the farthest moved 153.8 um). The buffer of ``q_valid`` had stood 150 um away.
- Global route. M6 and M7 get 0.21 fF/um for the estimate, and the slew repair a 20% margin.
  ``scripts/rc_dump.tcl`` and ``scripts/rc_fit.py`` compared the global route's estimate of run
  *top-grt-18* with the extraction of run *top-final-7*, on nets with four fifths of their length
  on one layer and 80 um or more in all:

  =====  =====  ===========================  ==============================
  layer  nets   routed/estimated p10/p50/p90  routed fF/um p10/p50/p90
  =====  =====  ===========================  ==============================
  M2     203    0.70 / 0.90 / 1.11           0.116 / 0.152 / 0.193
  M3     180    0.73 / 0.99 / 1.24           0.110 / 0.147 / 0.188
  M4     174    0.89 / 1.04 / 1.33           0.156 / 0.186 / 0.238
  M5     135    0.75 / 1.04 / 1.31           0.123 / 0.169 / 0.213
  M6     97     0.79 / 1.18 / 1.50           0.133 / 0.194 / 0.249
  M7     3,330  0.88 / 1.31 / 1.78           0.123 / 0.183 / 0.248
  =====  =====  ===========================  ==============================

  The platform gives 0.176 fF/um on M6 and 0.147 on M7. The nets most underestimated are the
  read and broadcast buses on M7, packed at the minimum pitch (``south_rd_data[95]``: 21.0 fF
  estimated, 38.9 fF extracted).

Failed placement (run *top-place-28*)
-------------------------------------

On the new netlist alone, the global placement without pins diverged before the region change:

::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
    invalid step length (Inf or NaN).

The top-level overflow had stopped falling near 15% (0.144 at iteration 2,460) against the
target of 2%. With the broadcast stations in the spine regions the same step finished (run
*top-place-29*). Why the free broadcast registers stalled the placer was not looked into.

Build
-----

==============  ==========================================================================
run             result
==============  ==========================================================================
top-place-29    global placement 511 s, placement 315 s; setup -166.8 ps before the tree
                (ideal clocks), as in run *top-place-27*
top-cts-15      1,120 s; setup -39.5 ps (``scan_out[28]``), hold -0.2 ps at FF, 5,286 hold
                buffers; on its estimate ``q_valid`` meets by 6.2 ps, the station flags by
                278.5 ps and ``config_hold`` by 37.5 ps
top-grt-19      2,659 s on 14 threads; first overflow 65 (477 in run *top-grt-18*); slew
                repair 748 misses, 1,036 buffers on 694 nets, 140 resized; setup +0.1 ps,
                hold +4.6 ps at FF; 62,512 cells, 9,062.9 um2
top-route-8     8,491 s on 14 threads (peak 27.8 GB), no marker after seven passes
top-final-8     699 s, without the top's ECO
==============  ==========================================================================

The detailed route's passes went as in run *top-route-7*:

==========  =========  ==========
pass        markers    time
==========  =========  ==========
0           14,378     46 min
1           1,554      58 min
2           691        16 min
3           10         11 min
4           4          1 min
5           4          1 min
6           0          7 min
==========  =========  ==========

.. image:: kva_top_route8.png
   :width: 60%

The picture shows the final database of run *top-final-8* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``).

Sign-off timing checks
----------------------

``signoff run signoff/kva_top.toml --only corners,parasitics,slack,clocks,electrical -j 12`` ran
on the final database. ``corners`` and ``parasitics`` pass, and the verdict is SIGNOFF FAIL
(``clocks``, with ``slack`` and ``electrical`` open). Against run *top-final-7*:

=======================  ================  ================
figure                   top-final-7       top-final-8
=======================  ================  ================
setup at SS              -38.9 ps (35)     -48.8 ps (25)
hold at FF               -4.1 ps (8)       -39.6 ps (457)
hold at TT               passes            -27.3 ps (145)
hold at SS               passes            -6.2 ps (3)
slew pins over, SS       651               283
worst slew, SS           505.8 ps          436.4 ps
slew pins over, TT, FF   164, 115          14, 6
cell area                8,613 um2         9,062.9 um2
=======================  ================  ================

``clocks`` fails on clock slew at TT: 78.2 ps against 60 ps at two clock pins, among them
``part_rst_pipe[5]``, which stands 74 um from the leaf buffer of the PC1 station tree that clocks
it. The tree stage moves a register over 60 um from its leaf buffer to a strip leaf, and why
this one stands farther was not traced. Port skew passes.
The check took 2,627 s, the others about 190 s each.

The slew repair on the new estimate did its part: no broadcast pin into a partition is left over
320 ps. The worst are now ``u_pc2/scan_in[3]`` (436.4 ps) and read-data inputs of the PC0 spine
station. The query paths and the broadcast selects no longer appear among the misses.

Cause of the new timing misses
------------------------------

Setup now misses from the record stations in the spine to the merge's input stations in the
strip (``g_channel[7].u_po_spine/out_data[53]``, -48.8 ps) and from ``config_hold`` to the
register bank's clock gates (-40.7 ps), and hold misses from the south strip into the spine
stations (``g_channel[4].u_rd_south/out_data[82]`` to ``g_channel[4].u_rd_spine``, -39.6 ps at
FF). Every one of them runs between a spine leaf and a strip leaf. The same hold path, timed in
OpenROAD on the global route's estimate (run *top-grt-19*) and on the flow's extraction (run
*top-final-8*):

=============================  ==========  ==========
clock arrival at FF            estimate    extracted
=============================  ==========  ==========
``clkbuf_htree_center/Y``      128.1 ps    154.5 ps
``clkbuf_htree_tap_u_pc4/Y``   226.2 ps    262.2 ps
launch register (strip leaf)   321.0 ps    304.3 ps
capture register (PC4 leaf)    370.3 ps    404.3 ps
hold slack                     +13.1 ps    -40.9 ps
=============================  ==========  ==========

The 36 ps come from the H-tree's trunk, whose wires now carry far more coupling. From the
extractions of both runs at FF:

==================  ==========================  ==========================
net                 top-final-7                 top-final-8
==================  ==========================  ==========================
clk_htree_trunk_2   10.9 fF (4.1 coupling)      19.2 fF (14.7 coupling)
clk_htree_center    29.8 fF (13.4 coupling)     42.2 fF (32.7 coupling)
clk_htree_pair_0    16.7 fF (8.8 coupling)      18.3 fF (11.1 coupling)
==================  ==========================  ==========================

In run *top-final-7* the trunk's coupling was almost all to the H-tree's own other nets. Now it
is to the broadcast stations' nets: 9.0 and 7.3 fF of ``clk_htree_center``'s coupling are to one
net each of the stations of PC7 and PC6, and 6.1 and 5.1 fF of ``clk_htree_trunk_2``'s to two nets
of the station of PC7. Those stations sit at the north end of the spine, and the nets that feed
them from the broadcast unit's registers near the query pins run up the middle of the spine
beside the trunk. The H-tree's nets already have double spacing on M6 and M7
(``top_htree.tcl``), which leaves one free track at the side and does nothing for the other
layers. The global route's estimate has no coupling, so the hold repair saw 49 ps between these
leaves where the routed top has 99 ps.

The fix at the cause is to keep long signal wires off the trunk's tracks, with a wider spacing
rule or shields for the H-tree's nets, or a keep-out for signal routing along the trunk, so that
the trunk's delay stays the one that the tree was balanced to. Until then the top's ECO would
have to repair 457 hold endpoints on the routed database.

Flat timing
-----------

``scripts/flat_timing.sh`` on the sign-off command's parasitics of this database and of the
partition of run *part-eco-10* (``KVA_SIGNOFF_TOP`` set to the timing checks' folder), about 40
minutes on three cores:

=========================  ==========================  ==========================
figure                     top-final-7                 top-final-8
=========================  ==========================  ==========================
setup, func SS             -52.7 ps                    -45.3 ps
hold, FF (func, shift)     -3.6 ps, -3.6 ps            -37.2 ps, -37.2 ps
core skew, func SS, FF     54.7 ps, 53.0 ps            108.6 ps, 102.5 ps
core skew, shift SS, FF    47.8 ps, 46.1 ps            99.3 ps, 94.0 ps
latest register, SS        585.6 ps, 580.0 ps (shift)  642.7 ps, 637.1 ps (shift)
crossings                  setup 111.6, hold 36.5 ps   setup 309.7, hold 37.3 ps
=========================  ==========================  ==========================

The limits are 100 ps of core skew and 595 ps for the latest register.

The slower trunk makes every partition's clock later: the partitions' registers now lie at 548.9
to 598.8 ps at SS and the top's at 490.1 to 593.9 ps, so core skew and insertion delay miss their
limits again. Every crossing still meets. The worst setup paths are the record station into the
merge (-45.3 ps), ``scan_in[19]`` into ``u_pc4`` along its chain at the functional period
(-45.2 ps), ``config_hold`` into the register bank's gates (-37.2 ps) and ``q_data[8]`` into the
broadcast unit (-34.5 ps, measured from the partitions' mean arrival, which is later than the
top's).

Own checks
----------

``make own-top`` on the final database passes: channels 10.8 um, SLVT 3.20% (2,001 of 62,512
cells), hold buffers 6.19% (5,495 cells, 560.8 um2 of 9,062.9 um2), read latency 3 cycles on
every channel, tap skew 0.8 ps at SS and 0.7 ps at FF. The reset simulation passes on the final
netlists (215 s).

The tap-skew script timed the final database on wires estimated from placement, so it could not
see the coupling. It now reads the extraction when it is given one (``KVA_TAP_SPEF``, which
``make own-top`` and ``make handoff`` set), and fails when that file is missing (seen once, on a
name that does not exist). On the extractions:

=================  ==========================  ==========================
figure             top-final-7                 top-final-8
=================  ==========================  ==========================
tap skew, SS       6.6 ps (296.8 to 303.4)     12.7 ps (345.9 to 358.5)
tap skew, FF       5.1 ps (206.6 to 211.7)     11.4 ps (244.9 to 256.4)
=================  ==========================  ==========================

Both pass the 15 ps limit. The taps of run *top-final-8* come about 50 ps later than those of run
*top-final-7*, while the strip's leaves, fed by the trunk's first segment, do not move, so the
strip's leaf groups now lie 20 to 54 ps ahead of their target at SS (the taps' arrival plus the
partition's insertion delay), against 1.2 ps ahead to 13.2 ps behind it in run *top-final-7*.

Not run
-------

No whole sign-off run, no scan shift simulation and no hand-off build ran on this database, and
the budget table was not regenerated. The ECO did not run. ``runs/signoff.csv`` still holds the figures of run
*top-final-7*.
