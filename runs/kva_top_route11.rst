kva_top slew on the bus tail and the snapshot
=============================================

On run *top-final-10* the sign-off ``electrical`` check found 303 pins over 320 ps at SS (worst
575.2 ps), 42 at TT and 26 at FF, against 283, 14 and 6 on run *top-final-8*, before the broadcast
unit's configuration snapshot. This record finds why the global route's repair left them, changes
that repair, and builds the top again from its clock tree with the change (runs *top-grt-22* to
*top-final-11*, without the top's ECO), on the partition of run *part-eco-11*, which did not
change.

Cause
-----

``scripts/slew_compare.tcl`` reads, for every pin of the sign-off slew report, its slew on the
global route's estimate (the database that the global-route stage of run *top-grt-21* wrote, with
that stage's layer values) and the routed net on the final database. ``scripts/slew_table.py``
joins the two with the sign-off extraction at SS:

==========================  =====  =============  =======  ===============
net class                   pins   within margin  fF/um    routed/estimate
==========================  =====  =============  =======  ===============
south read buses            171    170            0.262    1.24
channel and spine buses     88     84             0.249    1.23
snapshot to spine stations  30     0              0.191    1.05
merge spine inputs          11     1              0.186    1.03
other                       3      2              0.238    1.28
all                         303    257
==========================  =====  =============  =======  ===============

"Within margin" counts the pins that the estimate put under 256 ps, the 80% of the limit that the
repair's 20% margin aims at; fF/um is the extracted wire capacitance per um of routed wire, and the
last column the extracted over the estimated wire capacitance (medians). Two causes show:

- The buses. 254 of the pins lie on buses whose extracted capacitance is 1.23 to 1.24 times the
  estimate, more than the margin. Packed at the minimum pitch, the south read buses carry 0.262
  fF/um on M7 and the channel and spine buses 0.249 fF/um on M4 and M6, where the estimate took
  0.21 on M6 and M7 and the platform's 0.189 on M4.
- The incremental routes. None of the 30 pins on the snapshot's wires was within the margin at
  the end of the stage, nor 10 of the merge's 11: the stage's own estimate put them above the
  margin after its repair, and 26 of the 30 above the limit. The slew repair ran before the setup
  and hold repairs, and the incremental routes after it lengthened these wires. ``kbase_step[35]`` runs 218 um (50 um on M2,
  87 um on M3) between pins 106 um apart; the estimate gave it 560.2 ps and sign-off 575.2 ps.

Change
------

``flow/scripts/top_grt_prepare.tcl`` now estimates M4 at 0.24 fF/um, M5 at 0.22 and M6 and M7 at
0.25, the dense tail of the buses, so that the repair's margin covers them.
``flow/scripts/top_grt_repair.tcl`` repairs slew a second time at the end of the stage, on the
estimate after the setup and hold repairs, with the hold cells barred again, and reports the pins
still over. No RTL changed, and the stages before the global route did not run again.

Build
-----

==============  ==========================================================================
run             result
==============  ==========================================================================
top-grt-22      9,999 s on 8 threads; overflow 70 after the five extra iterations; first
                slew repair 2,266 misses, 4,136 buffers on 2,218 nets, 1,216 of them then
                moved off the partitions; setup repair 1,642 s on 222 endpoints, 101 hold
                buffers; second slew repair 131 misses, 216 buffers on 125 nets; on the
                platform's layer values setup -44.4 ps at SS, hold +2.1 ps at FF; 68,275
                cells, 10,357.2 um2
top-route-11    3,491 s on 12 threads (peak 27.7 GB); no marker after 9 passes
top-final-11    434 s, without the top's ECO; on the flow's extraction setup -56.5 ps at SS
                and hold -0.2 ps at FF
==============  ==========================================================================

The global-route stage took 2 h 47 min, against 57 min in run *top-grt-21*. Most of it is the
first slew repair (about 103 minutes for 4,136 buffers): the estimate reroutes the changed nets
after each buffer. From the tree's database to the final one the top took 3 h 52 min.

The stage's estimate at its end, with the new layer values, still holds 14 pins over 320 ps at
SS, 12 of them on the snapshot's wires to the spine stations. The worst, ``len_step[10]`` (786.8
ps), has 142 um between its pins and about 440 um of global-route guides, most of them on M2 and
M3: the incremental route after the second repair lengthened these wires again, as after the
first.

==========  ===============  ===============
pass        top-route-10     top-route-11
==========  ===============  ===============
0           17,189           18,579
1           1,641            1,853
2           995              1,030
3           49               41
4           11               6
5           2                5
6           2                5
7           0                10
8                            0
==========  ===============  ===============

.. image:: kva_top_route11.png
   :width: 60%

The final database of run *top-final-11* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``).

Whole sign-off run
------------------

The committed configuration ran whole on the build tree with ``--record`` (``-j 12`` on cores 0
to 11, 2,140 s)::

    SIGNOFF OPEN kva_top (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

The same 27 checks pass as on run *top-final-10*: among them routing, LVS, DRC (412 of 2,058
windows), clocks (16 of 16 items, clock slew 49.4 ps at TT), IR drop (1.03% on VDD and 0.82% on
VSS), power (344.0 mW at TT on the workload), gate-level simulation, coverage and the mutants (27
of 30 and 17 of 20, the same six survivors). ``runs/signoff.csv`` now holds this run's figures.

=======================  ================  ================
figure                   top-final-10      top-final-11
=======================  ================  ================
setup at SS              -20.9 ps (15)     -56.5 ps (34)
hold at FF               -10.5 ps (27)     -0.2 ps (1)
slew pins over, SS       303               16
worst slew, SS           575.2 ps          625.5 ps
slew pins over, TT, FF   42, 26            3, 2
cell area                9,483.7 um2       10,357.2 um2
power at TT              340.4 mW          344.0 mW
=======================  ================  ================

The buses no longer miss: of the 16 pins over 320 ps at SS, 6 are read-beat registers at the
spine end of a channel bus (up to 339.5 ps), against 259 bus pins on run *top-final-10*. The other
10 lie on the snapshot's wires to the spine stations, all among the 12 that the stage's estimate
held over at its end, so the snapshot's slew is not mended: ``len_step[10]`` reaches
``u_bc_tx/g_spine[0].u_station/place26157`` with 625.5 ps at SS, 575.6 ps at TT and 550.7 ps at FF,
and ``kbase_step[173]`` 402.7 ps at SS. At FF only these two are over, and at TT these two and
``vbase_step[18]``.

The same scripts on this run, with the new layer values, against the sign-off extraction:

==========================  =====  =============  =======  ===============
net class                   pins   within margin  fF/um    routed/estimate
==========================  =====  =============  =======  ===============
channel and spine buses     6      6              0.251    1.03
snapshot to spine stations  10     0              0.193    0.89
all                         16     6
==========================  =====  =============  =======  ===============

The estimate now matches the buses' capacitance; the 6 bus pins left were estimated at 247 to 256
ps, at the edge of the margin. ``len_step[10]`` now runs 250 um, 131 um of it on M2 and M3, between
pins 142 um apart.

Hold at FF is down to one endpoint, 0.2 ps short, on channel 3's read beat from the south strip to
its spine station (``g_channel[3].u_rd_south/out_data[92]`` to ``u_rd_spine``). Setup at SS is worse,
-56.5 ps on 34 endpoints (-871.4 ps in all); the five worst paths in the reports all end in the
merge's ``s1_pair`` registers. The worst starts at the merge's ``element[0]`` select, whose fan-out
now runs through a long-wire repeater of the slew repair (``wire41259``, a BUFx16f with 33 loads
and 61.2 fF), after which the next buffer's stage takes 140.8 ps, before the logic into
``s1_pair[0][24]``. On the global route's estimate with the new layer values
the stage's setup repair had read -87.8 ps, and on the platform's values -44.4 ps.

Flat timing
-----------

``scripts/flat_timing.sh`` on the parasitics of the whole run above and of the partition's full
sign-off run (``make own-flat``, 1,100 s):

=========================  ==========================  ==========================
figure                     top-final-10                top-final-11
=========================  ==========================  ==========================
setup, func SS             -20.9 ps                    -56.5 ps
hold, FF (func, shift)     -7.9 ps, -7.9 ps            +2.2 ps, +2.2 ps
core skew, func SS, FF     65.9 ps, 68.6 ps            60.7 ps, 64.6 ps
core skew, shift SS, FF    57.2 ps, 59.7 ps            51.8 ps, 55.5 ps
latest register, SS        577.8 ps, 572.2 ps (shift)  574.1 ps, 568.5 ps (shift)
crossings                  setup 260.9, hold 36.6 ps   setup 226.9, hold 36.9 ps
=========================  ==========================  ==========================

Hold now meets at both corners in both modes, and setup misses only inside the merge, on the path
of the sign-off run. Core skew and insertion delay stay within their limits of 100 ps and 595 ps,
and every crossing between the top and a partition meets. ``scripts/budget_table.py`` wrote the
port budget table of document *IMPOST-KVA port budgets* from these reports.

Gate-level simulations and own checks
-------------------------------------

The scripts of ``make own-top`` on this final database pass: channels 10.8 um, SLVT 3.28% at the
top and 0.36% in the partition, hold buffers 5.41% at the top (5,493 cells, 560.6 um2 of 10,357.2
um2) and 4.48% in the partition, read latency 3 cycles on every channel, and tap skew 5.9 ps at SS
(taps at 286.8 to 292.7 ps) and 6.2 ps at FF on the flow's extraction. ``make handoff`` then built
the top's views from this database (176 s on one thread, 836 MB with the partition's).

On the flow's final netlists with the partition's (``make own-top-sims``, one core),
``scripts/scan_shift_sim.py`` shifts a flush and a random pattern through all 41 chains (4,340 s)
and ``scripts/reset_x_sim.py`` passes (106 s).

Placement trial: the snapshot at the foot of the spine
------------------------------------------------------

The snapshot's wires run long because its banks lie west of the spine, at x 79 to 196 um (median
125.6 um) in the placed database of run *top-place-32*, while their loads climb the spine from its
foot at x 191.6 to 222.5 um. A trial outside the flow held the banks (2,180 cells, 322.6 um2) in a
region 40 um wide at the middle of the spine's foot, inside the strip, with the rest of the strip
logic left in its own region (runs *top-place-33* and *top-cts-18*, in a build tree of their own
on 3 threads, with the routed partition's views). On the placed databases, a short OpenROAD
script that is not kept read the half-perimeter of the pins of the 520 nets that leave the banks
(``kbase_step``, ``vbase_step``, ``len_step`` and ``scale_step``):

=============================  ================  ================
figure                         top-place-32      top-place-33
=============================  ================  ================
snapshot cells, x              79 to 196 um      179 to 227 um
snapshot nets, half-perimeter  median 97.8 um,   median 10.2 um,
                               max 163.6 um      max 132.1 um
the 520 nets in all            44,608 um         15,920 um
setup after placement          -106.5 ps         -129.0 ps
setup after the tree           -39.5 ps          -34.3 ps
=============================  ================  ================

The nets are much shorter, and the placer and the tree accepted the nested region. A global route
of each tree database with the new layer values and without repair (5 extra iterations, as in the
flow), read by another short script that is not kept, gives for the same 520 nets:

===================================  ================  ================
figure                               top-cts-17        top-cts-18
===================================  ================  ================
guide length, median and max         129.4, 273.6 um   23.9, 174.4 um
slew at their loads, median and max  246.9, 919.1 ps   63.3, 425.2 ps
loads over 256 ps                    247 of 532        9 of 551
time of the global route             about 7 min on    about 81 min on
                                     2 threads         1 thread
===================================  ================  ================

Both routes ended with congestion. The trial's took the non-default rule off 46 clock nets to
relieve it, where the committed flow's took it off none, and ran far longer: the region crowds the
foot of the spine, where the spine buses and the merge's inputs already turn. The trial was not
taken further.

Next
----

- The snapshot's wires: place the banks at the foot of the spine, as in the trial above, but judge
  the global route's congestion there first, or give the wires from the banks to the stations a
  route that the incremental routes cannot lengthen (a repeater placed at the foot of the spine on
  each, or a layer range of their own). Then the second slew repair has nothing left to chase.
- Setup in the merge: the worst path runs through a long-wire repeater that the slew repair put on
  the ``element[0]`` select tree. The merge's selects should be repaired for setup after the second
  slew repair, or kept out of it.
- The global route's stage now takes 2 h 47 min, most of it in the first slew repair. Buffering
  the dense buses at placement, where the estimate does not reroute after each repeater, would
  shorten it.
