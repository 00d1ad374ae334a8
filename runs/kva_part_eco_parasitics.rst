kva_part ECO parasitics
=======================

Run *part-route-13* is the partition built from synthesis with the broadcast inputs' budget of
800 ps and a 10 ps minimum (runs *part-place-6* to *part-route-13*, 6 threads on cores 9 to 14,
beside the top's runs). The router is clean after its seventh pass (13,591 markers after the
first, 1,802, 1,635, 65, 14, 14, 0), in 7,719 s.

Setup on extracted parasitics
-----------------------------

The global-route stage gave setup -0.3 ps at SS on estimated parasitics (run *part-grt-8*). On the
router's database with its extracted parasitics (the ECO's input SPEF), setup is -70.6 ps at SS,
TNS -2,204 ps, from ``u_part_ctrl/lane_key`` into the lanes' product registers. The path runs
through ``place6088`` (``BUFx24``, 62 loads, 139 fF), and the wire from it to the far lane's
``_1193_`` adds 249 ps, far more than the estimate gave. Run *part-route-12*, with the old budget,
was at +4.4 ps on its extracted parasitics, so the miss depends on where this build put that
fan-out.

The timing ECO (``part_eco.tcl``) did not repair it. Three sessions on the router's database,
one thread on core 8, show why (``worst_slack -max`` at SS):

=====================================================  ==========  =============  ============
sequence                                               after SPEF  after repair   note
=====================================================  ==========  =============  ============
SPEF, incremental route, ``repair_design``             -70.6 ps    +5.0 ps        EST-0027
GR estimate, SPEF over it, ``repair_design``           -70.6 ps    +5.0 ps
GR estimate, SPEF over it, ``repair_timing -setup``    -70.6 ps    +5.1 ps        80 endpoints
                                                                                  seen, 7 cells
                                                                                  resized
=====================================================  ==========  =============  ============

In each, the resizer's first change puts every net back on estimated parasitics (wire-load models
when none were estimated), so the slack it then reads is the estimate's and the setup repair
finds nothing more to do (RSZ-0098). The ECO's setup repair has therefore worked on estimates in
every run so far, and its hold repair too. This is not fixed: the ECO needs parasitics that
follow the routed wires while it edits, or the route must keep the estimate's promise on long
fan-out nets. Neither was tried in this run.

The ECO's route
---------------

The ECO of this build (run *part-eco-4*) inserted 5 slew buffers and 63 hold buffers (hold -6.9 ps
to +5.4 ps on its estimates) and took 135 nets to the router. Its detailed route stopped 50 s into
the third pass with 148 markers (DRT-1231: pin ``u_po_tx/queue_entry[0].entry[22]$_DFF_P_/D`` has
no access point), a pin on a net that the ECO had not touched. The final database of this build
is therefore the router's own (``KVA_PART_ECO=0``, run *part-final-5*), without the ECO's hold
buffers.

Sign-off checks on the router's database
----------------------------------------

``signoff run signoff/kva_part.toml --only routing,drc,lvs,slack,electrical,ir`` on the final
database of run *part-final-5* (7 cores, about 21 minutes), with the pending rows of the tile
buffer's pin access still in place. Excerpt::

    FAIL  electrical   7 of 13 items passed, 192 s
            fail slew/func/SS: 55 pins over; worst _1307_/B 0.4786 ns (at most 0.32)
    FAIL  slack        31 of 36 items passed, 193 s
            fail setup/func/SS: -0.070618 ns (at least 0), u_part_ctrl/lane_key$_DFF_P_/QN to
                 lanes[7].u_lane/product_sig[7]$_DFF_P_/D; 71 of 16792 endpoints miss
            fail hold/func/FF: -0.004666 ns (at least 0), bc_data[54] to u_bc_rx/config_data[54]$_DFF_P_/D
            fail hold/shift/FF: -0.014666 ns (at least 0), bc_data[54] to u_bc_rx/config_data[54]$_DFF_P_/D
    FAIL  lvs          7 of 8 items passed, 273 s
            fail pending/*: nothing fails under the pending row kva_part:lvs: remove the row
    FAIL  routing      5 of 6 items passed, 740 s
            fail pending/*: nothing fails under the pending row kva_part:routing: remove the row
    PASS  drc          3 of 3 items passed, 954 s
    PASS  ir           2 of 2 items passed, 1262 s

Routing and LVS fail only on their stale pending rows, which are now taken out: the strip in
front of each pin band and the SRAM clocks above the leaf fix the tile buffer's shorts at the
sign-off command too. The static drop is 0.27% (1.9 mV). The broadcast inputs still miss hold by
up to 14.7 ps at FF in shift, where the ECO's hold repair would have acted. The slew misses
(``_1307_/B``, ``_1301_/B`` and others) were not traced to their nets.

Not checked
-----------

Destroying the wires of the nets at pins without access and routing again, as the ECO would need
after DRT-1231, was not tried.
