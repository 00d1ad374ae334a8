Flow checks
===========

The flow's own checks (``flow/scripts/ci_checks.tcl`` after global placement and
``scripts/check_floorplan.tcl``) were brought up on a stand-in for ``kva_part`` with the real
ports, the three SRAMs and 27,000 cells of pipelined logic, and then run on the real partition.
This record lists what they caught, how each was fixed, and the runs in which they were made to
fail on purpose.

Supplies of new buffers
-----------------------

Run *stub-gpl-1* failed its checks after global placement::

    FAIL: 2222 supply pins not on their net
    [ERROR PSM-0069] Check connectivity failed on VDD.

The 1,111 cells without supplies were all buffers (``BUFx2`` to ``BUFx12f``) that port buffering
and the timing-driven repair add during global placement. ORFS applies the global connection
rules only in the grid step. ``flow/scripts/connect_supplies.tcl`` now runs ``global_connect``
after global placement, repair and detail placement. Before legalization, cells are not on the
rails yet, so ``check_power_grid`` traces only the grid and the macros there (``-floorplanning``)
and traces every cell after detail placement.

Grid straps on M3
-----------------

Run *stub-gpl-2* still failed on the grid::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1.296um, 49.401um) - (49.734um, 49.419um), layer: M1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The M3 straps had the same offset as the M5 straps, and each VDD strap on M3 came to lie under a
VSS strap on M5, where it blocked that strap's M2 to M5 via stacks. Rails in the rows between the
SRAMs then reached no strap at all. The M3 straps now run midway between the M5 pairs
(``-offset 2.7``).

=====================================  ==================  ==================
check                                  run stub-gpl-1      run stub-gpl-3
=====================================  ==================  ==================
supply pins not on VDD or VSS          2,222               0
``check_power_grid`` on VDD and VSS    failed              clean
=====================================  ==================  ==================

Derates in the stage SDC files
------------------------------

``write_sdc``, which writes the SDC of every ORFS stage, leaves out ``set_timing_derate``, so
repair would have worked without OCV and without the SRAM derates. The timing stages now read the
committed SDC again in their PRE hooks (``flow/scripts/read_constraints.tcl``), and the placed
timing report reads it itself.

Checks made to fail
-------------------

An SDC with ``rd_vld`` in place of ``rd_valid`` in one list of ports first passed, because the
list still matched the other ports. The check now queries each pattern on its own. Run
*ci-bad-sdc*, on the placed database of run *part-place-1*, then failed as it should::

    FAIL: SDC query matches nothing: get_ports rd_vld
    Warning: There is 1 input port missing set_input_delay.
      rd_valid
    FAIL: check_setup reports findings
    CI checks: 2 failures

Run *floorplan-bad* took the same database with the tile buffer turned back to R0, ``rd_data[7]``
moved to the north edge on M5, one scan input taken off its chain, and a configuration with
``MAX_ROUTING_LAYER = M6``. The floorplan check exited with 1::

    FAIL: MAX_ROUTING_LAYER is M6, not M5
    FAIL: macro u_tile_ram/u_macro is R0, not MY
    FAIL: row ROW_166_3 enters the halo of u_tile_ram/u_macro
    FAIL: 6029 cells inside the halo of u_tile_ram/u_macro
    FAIL: pin rd_data[7] on the north edge on M5, not the east edge on M4 M2
    FAIL: 1 pins out of the table order
    FAIL: chain 0: a link that ends in open after 1066 flops
    FAIL: 209 scan flops on no chain
    check_floorplan: 8 failures

The stand-in itself, at 44.6% utilization, failed the utilization target (50 to 62% at global
placement) in every run.

The shift-mode SDC of either level still reports unconstrained endpoints in this check (1,276 in
the partition), because OpenSTA passes no clock edge through a clock gate whose ``SE`` is held at
1. CI therefore checks the functional SDC only, which is the one the flow uses.

Port budget table
-----------------

``scripts/budget_table.py`` reads the port-group summary of flat timing in mode func at SS and FF
and the partition's budgets from its sign-off configuration. On the flat timing of run
*top-route-5* with one summary line replaced by ``bc_data garbage``, it failed as it should::

    budget_table: FAIL: can't read the summary line 'bc_data garbage' of /tmp/bt/func_SS.rpt
