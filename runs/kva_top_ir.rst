kva_top static IR drop
======================

The top's sign-off run on the database of run *top-route-3* read 2.16% of static drop on VDD and
2.20% on VSS, against the top's share of 2.0%. Both were worst in the middle of partition u_pc5::

    Worstcase voltage: 6.85e-01 V
    Worstcase IR drop: 1.52e-02 V
    Percentage drop  : 2.16 %

Each partition draws 52.0 mA from each supply (its own run's 36.41 mW at 0.7 V), and the top's
cells 70 mA together.

Method
------

Every run below reads a copy of the final database of run *top-route-3* in OpenROAD and solves
one supply with ``analyze_power_grid``. It sets the kit's sheet and cut resistances (M8 and M9 at
M7's 0.401 ohm a square), gives every top cell its power from the sign-off's power report of that
run and every partition its own run's 36.41 mW, and feeds the net over the top's M9 pins. For a
new grid, the supply and signal wires are removed and pdngen builds the grid from the script.
Rebuilt from the committed script of run *top-route-3*, the grid gave the same 2.16% as the
database itself, so the rebuilt grids compare with the sign-off's figures. psm also wrote its
resistor network (``write_pg_spice``), and a separate solve of that network, within 0.01 mV of
psm's figures, gave each node's voltage for the split by layer below. Every node of an M9 pin is
held at the supply, so no current flows in M9. These scripts are diagnosis and not part of the
flow.

Cause
-----

The resistor network shows how psm applies a hardened partition's power. Each partition gets one
terminal node per supply, which takes the whole 52.0 mA, and that node is joined by 1 mOhm to the
middle of each of its 35 M5 pins::

    R893729 ITermNode_M1_319308_205200 Node_M5_319308_205200 R=1.000000e-03

So in the check all of a partition's current enters on one line across its centre, not where its
cells stand. The top's M6 straps crossed the pins 3.42 um below that line and 1.98 um above it
(VDD), and the current ran along the 0.12 um pins (3.86 ohm per um) to reach them. The path that
feeds u_pc5's VDD terminal most steeply splits as follows:

=================  ===========================  ===========================
element            VDD, u_pc5 (mV)              VSS, u_pc5 (mV)
=================  ===========================  ===========================
M5 pins            7.55                         7.21
V5                 0.60                         0.71
M6                 1.20                         0.84
V6                 0.30                         0.32
M7                 3.02                         6.07
V7                 0.17                         0.10
M8                 2.26                         0.12
V8                 0.05                         0.00
total              15.15                        15.37
=================  ===========================  ===========================

Half of the drop lies in the partition's own pins between the centre line and the nearest M6
strap. Most of the rest is the M7 run from that line to the nearest M8 strap, which stands 4.5 um
(VDD) and 7.7 um (VSS) away at u_pc5. Inside u_pc5, 58% of the power lost on VDD is lost in the M5
pins. The row pitch (105.84 um) is no multiple of the core's strap pitches, so each row met the
straps at another offset, and the partitions read between 9.7 and 15.2 mV on VDD.

Fix
---

The partition grid now draws the M6 and M8 straps over each partition from the partition's own
edge (``top_pdn.tcl``). Two M6 pairs straddle the centre line, with the nearest strap of each
supply 0.224 um from it, and one M8 pair of 1.6 um straps lies right above them, 1.4 um off the
line. The regular M6 straps stay at 5.4 um, so the pins are still fed along their whole length,
as the partition's own drop run assumes. The new M6 and M8 straps meet the core's M7 and M9 with
the cut pitches that the spacing rules need (0.078 um for M6 to M7, 0.114 um for M8 to M9).

===========  ===============================================  =============  =============  =============  =============
run          grid                                             VDD worst      VSS worst      partition VDD  partition VSS
===========  ===============================================  =============  =============  =============  =============
top-ir-1     as built in run *top-route-3*                    2.16% (u_pc5)  2.20% (u_pc5)  15.16 mV       15.37 mV
top-ir-2     M6 pairs on the centre line                      1.62% (u_pc4)  1.60% (u_pc4)  11.36 mV       11.18 mV
top-ir-3     and the M8 pair, with M9 every 10.8 um           1.46%          1.45%          5.78 mV        4.16 mV
top-ir-4     and the M8 pair, M9 as before (committed)        1.49%          1.47%          7.13 mV        5.67 mV
===========  ===============================================  =============  =============  =============  =============

In runs *top-ir-3* and *top-ir-4* the worst point is no longer a partition but a cluster of bus
repeaters in the channel between u_pc6 and u_pc7 (bus_repeater_1166 at 387.1, 365.3 um, 10.40 mV
on VDD). It read 10.48 mV (1.50%) in run *top-ir-1* already. Its drop lies mostly in the M2 rails
(4.99 mV over the 3.2 um to the next stack up to M5), which this change does not touch.
Run *top-ir-3* shows what M9 straps every 10.8 um would add, but those would also double the
top's supply pins, and the partitions meet their share without them. It spaced the M8 pair 1.0 um
and the regular M6 pairs 72 nm apart, where the committed grid keeps 1.2 um and the core's 96 nm.

If the cells draw what they drew in run *top-route-3*, a top built with this grid should read
1.49% on VDD and 1.47% on VSS, at the channel repeaters, with the partitions at 1.02% and 0.81%.

After the fix, the path to u_pc7's VDD terminal splits into 0.53 mV in V5, 2.03 mV in M6, 0.36 mV
in V6, 1.02 mV in M7, 0.19 mV in V7, 2.88 mV in M8 and 0.13 mV in V8 (7.13 mV). The M8 run to the
next M9 strap is now the largest part.

Routing tracks
--------------

The grid takes these shares of the tracks above a partition, counting every track whose
minimum-width wire would come closer than 72 nm to a strap:

=====  ===========================  ============================
layer  top-ir-1                     top-ir-4
=====  ===========================  ============================
M6     239 of 1,553 (15.4%)         263 of 1,553 (16.9%)
M7     393 of 2,977 (13.2%)         393 of 2,977 (13.2%)
=====  ===========================  ============================

The added M6 tracks are those of the centre pairs, within 0.85 um of the partition's centre line.
That is inside the clock gap in the middle of the partition's pin field (about 4 um to each side
of ``clk``), where no bus turns into the partition. M7 is unchanged.

Not checked
-----------

No top has been built with the new grid, so neither the sign-off's ir check nor its DRC has seen
it. The figures above are psm's on the database of run *top-route-3*, whose cell power came from a
top that is no longer the flow's. The new straps were built without signal wires, and the
router has not yet had to work around them. The M8 pair keeps 1.2 um apart, where the technology
LEF asks for at least 1.0 um, and the kit's DRC deck has not been run on it. The channel repeater cluster and
the M8 run remain the next limits. The current in each strap and via was written out but not
judged.
