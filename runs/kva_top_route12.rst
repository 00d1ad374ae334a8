kva_top slew repair by net class
================================

Run *top-final-11* left two misses that its global route's repair had caused or not cured. The
configuration snapshot's wires to the spine stations still broke the 320 ps slew limit (10 pins at
SS, worst 625.5 ps on ``len_step[10]``), and setup at SS had fallen from -20.9 ps on 15 endpoints
(run *top-final-10*) to -56.5 ps on 34, inside the merge. This record finds why, changes the
global route's repair, and builds the top again from its clock tree with the change (runs
*top-grt-23* to *top-final-12*, without the top's ECO), on the partition of run *part-eco-11*,
which did not change.

Cause
-----

Run *top-grt-22* estimated every net on the dense buses' layer values (M4 0.24, M5 0.22, M6 and
M7 0.25 fF/um) in its first slew repair, where run *top-grt-21* had taken the platform's values
with M6 and M7 at 0.21 fF/um. The dense values hold for the buses packed at the minimum pitch
(run *top-final-10*, record *kva_top slew on the bus tail and the snapshot*), not for the rest of
the top: it found 2,266 slew misses against 859 and put 4,136 repeaters in the top against
1,280, and setup at the end of the stage read -87.8 ps on those values and -44.4
ps on the platform's, against +1.8 ps. The merge's paths lie in the strip, where the extra
repeaters crowd the routes: the worst path of run *top-final-11* spends about 100 ps on the wire
from the long-wire repeater ``wire41259`` to ``u_merge/place33218``, 90 um of it, 74 um on M2 and
M3 (``scripts/slew_compare.tcl``'s layer lengths, read on its final database by a short script
that is not kept).

The snapshot's wires were repaired before the setup and hold repairs, and again after them, but
each repair's incremental route lengthened some of them once more. On the database that the stage
wrote, loaded in a session of its own with its routes read back from the guides (OpenROAD's
``estimate_parasitics -global_routing`` does this), ``len_step[10]`` reads 786.8 ps at
``u_bc_tx/g_spine[0].u_station/place26157``, the same figure that the stage printed at its end:
the repair had found it within its margin before that last route.

Change
------

``flow/scripts/top_grt_prepare.tcl`` keeps both sets of layer values and applies the general one
(the platform's, M6 and M7 at 0.21 fF/um). ``flow/scripts/top_grt_repair.tcl`` repairs slew,
setup and hold as run *top-grt-21* did, and then:

#. repairs slew on the bus and snapshot nets alone, on the dense values, every other signal net
   held by ``dont_touch`` (``flow/scripts/top_slew_class.tcl``). The nets are the read, request
   and merge input buses by name, the nets of ``top_buses.tcl``'s repeaters, and the nets that
   leave the snapshot's banks, each with the nets that repeaters and inverters chain to it. The
   round repeats, up to four times, while the estimate after its own incremental route still
   holds a pin of these nets over 256 ps;
#. repairs setup with a 20 ps margin on the general values, and hold on the dense values, with
   the unchanged cells locked in legalization so that only the changed nets are routed again;
#. runs the rounds once more (up to three);
#. repairs every net to the 320 ps limit itself on the dense values.

A trial of the steps after the hold repair, outside the flow, on the database of run
*top-grt-21* with its routes read back from the guides, left no bus or snapshot pin over 256 ps
and no pin over 320 ps on the dense values, with setup +7.9 ps and hold +9.5 ps on the general
values. A first round on the placement estimate (Steiner trees at 0.25 fF/um and M4's
resistance), tried on the database of run *top-grt-22*, put 385 repeaters on 200 nets that the
global route's estimate held within the margin, so every round reads the global route.

Build
-----

==============  ==========================================================================
run             result
==============  ==========================================================================
top-grt-23      9,296 s on 8 threads; overflow 82 after the five extra iterations, as in run
                *top-grt-21*, whose repair the stage then repeats to the same figures (859
                slew misses and 1,280 repeaters, setup -5.0 ps on its estimate, 115 hold
                buffers); bus and snapshot rounds: 1,481 pins of 13,743 nets over 256 ps
                before the first, 2,657 repeaters on 1,401 nets, none over 256 ps after
                the third; setup repair to 20 ps, +2.4 ps on its estimate, 15 buffers and
                337 cells resized; 26 hold buffers on the dense values; 6 repeaters on 4
                nets to the limit; on the platform's layer values setup +5.8 ps at SS and
                hold +1.9 ps at FF; 67,930 cells, 10,230.5 um2
top-route-12    3,816 s on 12 threads (peak 28.1 GB); no marker after 8 passes
top-final-12    425 s, without the top's ECO; on the flow's extraction setup -33.9 ps at SS
                and hold +1.2 ps at FF
==============  ==========================================================================

The first round of the bus and snapshot repair took over 75 minutes of the stage: each repeater
routes its nets again in the global router's incremental mode, which scans the whole grid for
overflow each time (a stack of the running stage read in a debugger showed
``FastRouteCore::getOverflow3D`` under ``RepairDesign::makeRepeater``). The trial above, whose
routes were read back from the guides, took 11 minutes for all its steps. The second round read 198 pins over 256 ps (worst 320.0 ps) just after the
first round's incremental route, the repair then found none over its margin, and the third round
read none: the pin slews read between the incremental route and the repair are not those that
the repair reads after its own timing update. At the end of the stage its own estimate read setup
+1.1 ps and hold +9.5 ps on the general values, -40.7 ps and +10.0 ps on the dense ones, and no
pin over 320 ps on the dense values. The stage took 2 h 35 min, against 2 h 47 min for run
*top-grt-22* and 57 min for run *top-grt-21*.

==========  ===============  ===============
pass        top-route-11     top-route-12
==========  ===============  ===============
0           18,579           17,994
1           1,853            1,772
2           1,030            1,162
3           41               73
4           6                22
5           5                7
6           5                7
7           10               0
8           0
==========  ===============  ===============

.. image:: kva_top_route12.png
   :width: 60%

The final database of run *top-final-12* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``).


Whole sign-off run
------------------

The committed configuration ran whole on the build tree with ``--record`` (``-j 12`` on cores 0
to 11, 2,114 s)::

    SIGNOFF OPEN kva_top (not signed off): 27 passed; open: slack, electrical; not applicable:
    frozen, antenna, rebuilt, faults, record

The same 27 checks pass as on run *top-final-11*: among them routing, LVS, DRC (258 rules), clocks
(clock slew 50.6 ps at TT, port skew 25.4 ps at SS), IR drop (1.03% on VDD and 0.82% on VSS),
power (343.9 mW at TT on the workload), gate-level simulation, coverage and the mutants (27 of 30
and 17 of 20, the same survivors). ``runs/signoff.csv`` now holds this run's figures.

=======================  ================  ================  ================
figure                   top-final-10      top-final-11      top-final-12
=======================  ================  ================  ================
setup at SS              -20.9 ps (15)     -56.5 ps (34)     -33.9 ps (14)
hold at FF               -10.5 ps (27)     -0.2 ps (1)       +1.2 ps
slew pins over, SS       303               16                17
worst slew, SS           575.2 ps          625.5 ps          361.7 ps
slew pins over, TT, FF   42, 26            3, 2              11, 19
worst slew, TT, FF                         575.6, 550.7 ps   374.0, 399.8 ps
snapshot pins over, SS   30                10                0
cell area                9,483.7 um2       10,357.2 um2      10,230.5 um2
power at TT              340.4 mW          344.0 mW          343.9 mW
=======================  ================  ================  ================

No pin of the snapshot's wires to the spine stations is over 320 ps at any corner, in either mode.
Hold meets at every corner in both modes (+1.2 ps at FF on channel 4's read beat from the strip
to its spine station, the least), and every path to an output port meets setup and hold at every
corner (``output_setup`` +8.1 ps at SS, to ``scan_out[36]``).

The slew misses are now at the merge, at every corner. Of the 17 pins at SS, 9 are loads of one
net of the merge's ``element[0]`` select tree, ``net40753``, which the long-wire repeater
``wire40763`` (a BUFx16f placed by the first slew repair, as in run *top-grt-21*) drives over
100.3 um of wire to 38 loads, 76 um of it on M2 and M3 (``clone41796/A`` the worst: 361.7 ps at
SS, 374.0 ps at TT, 399.8 ps at FF). The others at SS are five read-beat registers at the spine
end of a channel bus (up to 343.6 ps), a repeater on the spine request bus (``bus_repeater_4053``
on ``spine_req_data[209]``, 345.0 ps) and two merge gates (322.5 ps); the bus pins are on nets
that the bus and snapshot rounds had left within 256 ps on the dense values. At TT all 11 pins
are loads of ``net40753``, and at FF 14 of the 19, the other five being merge gates within 0.6 ps
of the limit. The count at TT is under that of run *top-final-8* (14), before
the snapshot, but the count at FF (19) is over its 6, and both are over those of run
*top-final-11* (3 and 2). The worst slew at every corner is under run *top-final-8*'s 436.4 ps.

Setup at SS misses on 14 endpoints inside the merge (-81.7 ps in all). The worst path runs from
``element[0]`` through the other long-wire repeater on its select tree, ``u_merge/wire34233``
(36 loads on 110.8 um of wire, 75 um of it on M2 and M3), whose stage into
``u_merge/_21111_`` takes 151.6 ps, to ``s1_pair[1][31]``. The stage's estimate had read +1.1 ps
on the general values for it. Both select nets were routed mostly on M2 and M3 in the strip,
where the estimate's general values (the platform's) do not hold for them.

Flat timing
-----------

``scripts/flat_timing.sh`` on the parasitics of the whole run above and of the partition's full
sign-off run (``make own-flat``, 16 minutes; it now also reads the top's own ports by group):

=========================  ==========================  ==========================
figure                     top-final-11                top-final-12
=========================  ==========================  ==========================
setup, func SS             -56.5 ps                    -33.9 ps
hold, FF (func, shift)     +2.2 ps, +2.2 ps            +3.9 ps, +3.9 ps
core skew, func SS, FF     60.7 ps, 64.6 ps            62.4 ps, 64.3 ps
core skew, shift SS, FF    51.8 ps, 55.5 ps            52.2 ps, 56.0 ps
latest register, SS        574.1 ps, 568.5 ps (shift)  574.1 ps, 568.5 ps (shift)
crossings                  setup 226.9, hold 36.9 ps   setup 251.3, hold 36.8 ps
=========================  ==========================  ==========================

Setup misses only inside the merge, on the paths of the sign-off run; hold meets at both corners
in both modes, and every crossing between the top and a partition meets. The top's own ports,
with their budgets counted from the register nearest the mean clock arrival of both levels
(511.3 ps at SS, where the top's own registers' mean is 497.8 ps), meet setup and hold at both
corners in both modes but for one group: ``q_valid`` misses setup by 10.4 ps at SS in func.
``scripts/budget_table.py`` wrote the port budget table of document *IMPOST-KVA port
budgets* from these reports.

Gate-level simulations and own checks
-------------------------------------

The scripts of ``make own-top`` on this final database pass: channels 10.8 um, SLVT 3.13% at the
top and 0.36% in the partition, hold buffers 5.52% at the top (5,534 cells, 564.8 um2 of 10,230.5
um2) and 4.48% in the partition, read latency 3 cycles on every channel, and tap skew 3.9 ps at SS
(taps at 288.8 to 292.6 ps) and 3.6 ps at FF on the flow's extraction. ``make handoff`` then
built the top's views from this database (211 s on one thread, 832 MB with the partition's).

On the flow's final netlists with the partition's (``make own-top-sims``, one core),
``scripts/scan_shift_sim.py`` shifts a flush and a random pattern through all 41 chains (4,034 s)
and ``scripts/reset_x_sim.py`` passes (110 s).

Next
----

- The merge's select trees. Both remaining misses lie on the two nets that the long-wire
  repeaters of the first slew repair drive across the merge (``wire40763`` and
  ``u_merge/wire34233``), each about 100 um long with three quarters of it on M2 and M3 in the
  strip. The general estimate holds for neither: it put the stage into ``_21111_`` at +1.1 ps of
  slack and every load of ``net40753`` within the margin. Splitting these loads by place, or
  keeping these nets on M4 and above, would shorten the resistive stages; so would the top's ECO
  on the extracted parasitics, which has not yet finished on any top.
- The bus pins over the limit at SS (six, up to 345.0 ps) were within 256 ps on the dense
  values: on them the extraction exceeds even the dense tail.
- The first round of the bus and snapshot repair takes over 75 minutes in the global router's
  incremental mode. Buffering the buses at placement would leave it little to do.
