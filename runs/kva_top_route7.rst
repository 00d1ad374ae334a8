kva_top routed on the slew repair
=================================

The top's detailed route ran to completion on the database of run *top-grt-18* (slew repaired in
the global route, strip registers moved to strip leaves in run *top-cts-14*), with the
partition of run *part-eco-10*. This record covers the route (run *top-route-7*), the ECO that
was started on it and stopped (run *top-eco-4*), the final database without the ECO (run
*top-final-7*) and the sign-off command's whole run on it.

Detailed route (run *top-route-7*)
----------------------------------

The stage ran on 12 threads (cores 0 to 11), with nothing else on the machine. The first pass left
14,839 markers, the same count as the one-pass run *top-route-6* on 7 threads.

==========  =========  ==========
pass        markers    time
==========  =========  ==========
0           14,839     48 min
1           1,613      61 min
2           1,006      13 min
3           82         7 min
4           4          2 min
5           4          1 min
6           0          12 min
==========  =========  ==========

The stage took 8,784 s (2 h 26 min, peak 27.5 GB), against 13,118 s on 8 threads in run
*top-route-5*. As there, the first two passes take most of the time (1 h 49 min).

.. image:: kva_top_route7.png
   :width: 60%

The picture shows the final database of run *top-final-7* (``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``): the partitions in orange, cells and fillers in blue, scan flops in
green and the M5 straps in red.

Top ECO on it (run *top-eco-4*, stopped)
----------------------------------------

``make top-final`` (14 threads) ran the ECO on the router's database. Before the repair, on the
router's extracted parasitics: setup -54.2 ps at SS, hold +20.5 ps at SS and -3.6 ps at FF. The
repair found 874 slew misses against its 10% margin and inserted 938 buffers on 871 nets (40
cells resized). The setup repair resized 50 cells and left -39.3 ps (``q_valid`` into
``u_bc_tx/word_count[5]``), and the hold repair inserted 31 hold buffers. The snap moved 735 new
cells off the partitions, and 2,006 nets were taken off for a new route.

The incremental global route took about 9 minutes. The router's first pass then stood at 1,099
markers at 10%, 5,919 at 20% and 7,357 at 30%, as heavy as a full route's first pass, and the run
was stopped after 14 minutes of routing. The final stage then ran with ``KVA_TOP_ECO=0``, on the
router's database as it stands.

One cause was probed and ruled out: the incremental global route repairs overflow with the top's
5 iterations, and the top's global route keeps some overflow (477 in run *top-grt-18*), so those
iterations might move nets that the ECO did not touch and make the router rework them. The same
ECO with no overflow iterations (``KVA_ECO_CONGESTION_ITERATIONS=0``, 3 threads, on a copy) spent
as long in its incremental global route, and its router's first pass stood at 1,099 markers at
10%, the same count as the run above. It was stopped there. The load comes from the new cells and
nets themselves; where the markers lie was not mapped.

Final database (run *top-final-7*)
----------------------------------

The final stage (fill, reports, merged GDS) took 604 s. On its extracted parasitics the flow's
report gives setup -54.2 ps at SS and +136.1 ps at FF, hold +20.5 ps at SS and -3.6 ps at FF
(``g_channel[3].u_rd_south/out_data[248]`` to ``g_channel[4].u_rd_south/out_data[3]``).

Cause of the worst setup path
-----------------------------

The worst path starts at the query port. ``q_valid`` enters at the south edge at x 193.8 um, and
its input buffer ``input2183`` (``BUFx12f``) stands at (194.4, 149.6) um, in the spine between the
partitions of row 0, next to the broadcast unit's logic that reads it. The 150 um wire from the
pin to that buffer is driven by the SDC's ``BUFx4`` driver and takes 96.4 ps at SS. Behind it,
``q_valid`` passes six gates of ``u_bc_tx`` to ``word_last`` and ``word_count``, whose clock (the
PC4 station leaf, 476.7 ps) is 90 ps before the register that the 550 ps input delay counts
from (566.8 ps). The port buffer sits where placement put the broadcast unit, not at its pin.
The fix at the cause is a register for the query port in the south strip next to its pins, as
the read beats have, or port buffers held at their pins; both need the top to be built again
from synthesis or placement, and neither is in this run.

Sign-off (``signoff run signoff/kva_top.toml -j 11``, cores 0 to 10)
--------------------------------------------------------------------

The command's whole run on the final database of run *top-final-7* took 5,298 s (1 h 28 min) on
11 cores, beside flat timing and the scan simulation, with the partition's sign-off of run
*part-eco-10* for the ``levels`` check. Its verdict was SIGNOFF FAIL, and every failure is one of
these:

- ``ir`` and ``clocks`` pass in full, and fail only because their pending rows had nothing left
  to fail under them. Both rows are removed.
  - IR: static drop 1.03% on VDD and 0.82% on VSS against 2.0%, with 340.5 mW of power that
    includes the partitions this time.
  - Clocks: clock slew and port skew pass; the strip registers of the clock-slew miss of run
    *top-route-5* hang on strip leaves since run *top-cts-14*.
- ``record``: the main figures moved by more than 2% from the last recorded run (run
  *top-route-3*): setup -38.9 ps against -228.7 ps, hold -4.1 ps against -39.6 ps, cell area 8,613
  against 8,825 um2, the die 199,000 against 193,640 um2.

The whole run was then repeated on the same database with ``--record`` (``-j 15``, cores 0 to
14), after the pending list was brought up to date: it ends in SIGNOFF OPEN, with 27 checks
passed and ``slack`` and ``electrical`` open at the same figures, ``ir`` and ``clocks`` passing,
DRC in 3,854 s, and the figures written to ``runs/signoff.csv``.
- open under their pending rows:
  - ``slack``: setup -38.9 ps at SS in func (35 endpoints: ``q_valid`` to ``word_last``, the
    configuration word into the ``bc_data`` registers, ``query_addr`` into a register-bank clock
    gate), hold -4.1 ps at FF in func and shift (8 endpoints, ``q_data`` into the broadcast unit);
  - ``electrical``: slew over 320 ps on 651 pins at SS (worst 505.8 ps at ``u_pc0/bc_data[36]``),
    164 at TT and 115 at FF.

Everything else passes, DRC (5,298 s), LVS, routing, grid, macros, placement, structure,
equivalence, crossings, corners, power, levels and the function checks among them. Against run
*top-route-5* (router's database, ``--only``):

=======================  ================  ================
figure                   top-route-5       top-final-7
=======================  ================  ================
setup at SS              -60.4 ps          -38.9 ps
hold at FF               -18.3 ps          -4.1 ps
slew pins over, SS       1,962             651
clock slew at TT         142.6 ps (miss)   passes
IR drop, VDD             no evidence       1.03%
power                    45.2 mW (a)       340.5 mW
=======================  ================  ================

(a) Partitions at 0 mW, since no run of the partition's own had judged its GDS then.

Flat timing and own checks
--------------------------

``scripts/flat_timing.sh`` on the parasitics of this run and of the partition's run
*part-eco-10*:

=============  ==========  ==========  ==========  ==========  =============
mode, corner   setup       hold        core skew   latest reg  note
=============  ==========  ==========  ==========  ==========  =============
func SS        -52.7 ps    +18.6 ps    54.7 ps     585.6 ps    (b)
func FF        +128.5 ps   -3.6 ps     53.0 ps     390.8 ps    (c)
shift SS       +5,378.9    +18.9 ps    47.8 ps     580.0 ps
shift FF       +5,563.5    -3.6 ps     46.1 ps     388.3 ps    (c)
=============  ==========  ==========  ==========  ==========  =============

(b) ``q_valid`` into ``word_last``, then ``scan_in[3]`` into ``u_pc0`` along its chain at the
functional period (-51.6 ps). (c) One scan stitch between two south-strip registers,
``g_channel[3].u_rd_south/out_data[248]`` to ``g_channel[4].u_rd_south/out_data[3]``.

Core skew is within 100 ps and the latest register within 595 ps in both modes, so the pending
row on insertion delay is removed (603.9 ps in run *top-route-5*). Every crossing between the top
and a partition meets, with 111.6 ps of setup at SS and 36.5 ps of hold at FF at the least; the
port groups are in the document *IMPOST-KVA port budgets*, section Budgets against the latest
flat timing. The 3,001 drivers without parasitics that flat timing reports were not looked into.

The own checks on the final database all pass: channels 10.8 um, SLVT 1.68% (991 of 58,850
cells), hold buffers 6.40% (5,401 cells, 551.2 um2 of 8,613.0 um2), read latency 3 cycles on every
channel, tap skew 1.4 ps at SS and 0.6 ps at FF (excerpt below). The scan shift simulation passes
through all 41 chains at their documented lengths (6,004 s, one core beside the sign-off run), and
the reset simulation passes (172 s). ``make handoff`` wrote the views of both levels from runs
*part-eco-10* and *top-final-7* (324 s and 276 s on two threads, 763 MB).

::

    tap skew slow: 1.4 ps (303.5 to 305.0 ps) against 15.0 ps, PASS
    tap skew fast: 0.6 ps (206.2 to 206.8 ps) against 15.0 ps, PASS

Not checked
-----------

The ECO's repair figures are on estimated wires, and the ECO's route did not finish, so no routed
database with the ECO exists. The cause of the ECO router's first-pass load is not proved.
