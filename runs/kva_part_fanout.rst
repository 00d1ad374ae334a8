kva_part fan-out limit
======================

On the router's database of run *part-route-13*, setup was -70.6 ps at SS and 55 pins were over
the 320 ps slew limit, all through one net: ``place6088`` (``BUFx24``) driving 62 NAND2 inputs of
the lane select ``u_part_ctrl/lane_key`` over about 40 by 30 um. Read from the ECO's input SPEF,
the net has 17.3 fF of wire, the same as the placement estimate's 15.1 fF, but its route runs
through the loads' pins on M2 and M3 in about a hundred resistor segments, with 3.4 kohm from the
driver to the farthest load. The extracted slew there is 468 ps and the wire adds 156.5 ps, where
the estimate gave 55 ps and about 20 ps::

    Fanout    Cap   Slew  Delay   Time   Description
        62  139.0   31.1   53.7  522.6 v place6088/Y (BUFx24_ASAP7_75t_L)
               468.4  156.5  679.1 v _1193_/A (NAND2x2_ASAP7_75t_SL)

No estimate that the resizer can use follows such a route, so the fix is to keep the net from
existing. The partition's flow now sets a fan-out limit of 24 (``KVA_MAX_FANOUT`` in
``flow/kva_part/place.mk``, applied by ``read_constraints.tcl`` and ``read_constraints_built.tcl``)
from placement repair to global-route repair. It is a flow setting only, so the sign-off SDC
carries no fan-out limit. On the placed database of run *part-route-13*, ``repair_design`` with
the limit buffered 232 nets with 473 buffers in 29 s, and a setup repair then brought placement
setup to +0.2 ps (+24.7 ps without the limit, ideal clocks).

Build
-----

Runs *part-place-7* to *part-eco-5* are one build from synthesis with the limit (7 threads on
cores 8 to 14, beside the top's runs).

=============  ==========  ==========  ==========  =========================================
run            setup, SS   hold, FF    time        note
=============  ==========  ==========  ==========  =========================================
part-place-7   +23.3 ps    -8.5 ps     267 s       49,400 cells, 6,220.4 um2
part-cts-6     +0.3 ps     +0.3 ps     305 s       hold buffers 4.49%
part-grt-9     0.0 ps      -2.1 ps     484 s       overflow 0
part-route-14  +1.2 ps     +0.2 ps     5,833 s     clean after 12 passes (13,752 after the
                                                   first), extracted
part-eco-5     -2.7 ps     +5.3 ps     3,789 s     5 cells swapped, 13 hold buffers, extracted
=============  ==========  ==========  ==========  =========================================

The route needed no more passes than before, and on its extracted parasitics the lane select no
longer shows: setup is +1.2 ps at SS, against -70.6 ps in run *part-route-13*. The ECO's route
did not stop this time (no DRT-1231, so its new retry did not run).

Sign-off on the ECO's database
------------------------------

``signoff run signoff/kva_part.toml --only slack,electrical`` on the final database of run
*part-eco-5* (7 cores)::

    FAIL  electrical   13 of 14 items passed, 134 s
            fail pending/*: nothing fails under the pending row kva_part:electrical: remove the row
    OPEN  slack        34 of 36 items passed, 135 s
            fail setup/func/SS: -0.002681 ns (at least 0), bc_data[47] to u_bc_rx/config_data[47]$_DFF_P_/D; 2 of 16792 endpoints miss
            fail hold/shift/FF: -0.002118 ns (at least 0), bc_data[2] to u_bc_rx/config_data[2]$_DFF_P_/D; 6 of 11387 endpoints miss

Slew now passes everywhere (55 pins before), and the stale pending row is gone. Both slack misses
are on the broadcast inputs. The ECO's hold repair, allowed to cost setup, put a hold buffer on
``bc_data[47]``, whose hold at FF was already +0.2 ps, and took its setup from +1.2 ps to
-2.7 ps. In shift, the broadcast inputs had a 0 ps minimum, 10 ps below func's, though they
arrive over the same stations, wires and clock tree. The ECO's hold repair no longer allows setup
violations (run *part-eco-6*).

A 10 ps minimum on the broadcast inputs in the shift SDC was tried with it, since they arrive over
the same stations, wires and clock tree in both modes. It is taken out again: the sign-off
limits want every input's earliest arrival in shift at 0 or below (see below).

Full sign-off of run part-eco-6
-------------------------------

Run *part-eco-6* repeats the ECO on the router's database of run *part-route-14* with hold repair
that may not cost setup: 5 cells swapped to a faster threshold voltage, no hold buffer (RSZ-0064:
the 13 endpoints under its 5 ps margin could not be repaired within it), and 10 nets routed again in
4,028 s, then setup +5.3 ps at SS and hold 0.0 ps at FF on the flow's extraction. ``signoff run
signoff/kva_part.toml --record`` on its final database (7 cores, 1,686 s), with the 10 ps shift
minimum still in the SDC, passed 27 checks, among them slack, electrical, routing, DRC, LVS, IR,
gatesim, mutants and coverage, and failed one::

    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 185 s
    PASS  routing      5 of 5 items passed, 930 s
    FAIL  sdc          19 of 20 items passed, 1085 s
            fail input_delay/shift: bc_addr[0], bc_addr[1], bc_addr[2] and 71 more: [0.01, 4] ns against the mean clock arrival at SS (min at most 0, max at least 4)
    SIGNOFF FAIL kva_part (not signed off): 27 passed; failed: sdc

With the shift SDC as before (``--only slack,sdc``), the SDC check passes (20 of 20 items) and hold
misses in shift on the broadcast inputs::

    fail hold/shift/TT: -0.004837 ns (at least 0), bc_data[42] to u_bc_rx/config_data[42]$_DFF_P_/D; 12 of 11387 endpoints miss
    fail hold/shift/FF: -0.007514 ns (at least 0), bc_data[32] to u_bc_rx/config_data[32]$_DFF_P_/D; 18 of 11387 endpoints miss

Every other item of the slack check passes. That miss stays in ``signoff/pending``. With the
800 ps budget the broadcast inputs' window between setup at SS and hold at FF is used up, so the
hold repair cannot add the 10 ps that shift needs there without a setup miss. The window can only
grow from the top's side, with an earlier latest arrival on the broadcast wires (document
*IMPOST-KVA port budgets*). The figures in ``runs/signoff.csv`` come from the full run, and its
slack figures from the ``--only slack --record`` run with the shift SDC as committed.

Not checked
-----------

The ECO still repairs on estimated parasitics (record *kva_part ECO parasitics*). The ECO's new
retry after DRT-1231 has not been exercised, since neither ECO route met it.
