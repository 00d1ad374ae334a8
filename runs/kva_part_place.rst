kva_part placement
==================

These are the placements of ``kva_part`` that settled the partition's floorplan and showed where
its timing stands before the clock tree. All ran ``make part-place`` with the functional SDC read
again at every timing stage, so the figures include the scan flops, the RTL's clock gates, 5% OCV
derates, the 50% SRAM derates and the clock uncertainty. Runs *part-place-1*, *part-place-2* and
*part-place-3* used three successive revisions of the RTL, each run as its revision arrived.

Floorplan
---------

Synthesis of run *part-place-2* gave 47,677 cells and 9,054 um2, macros included. The core was
sized so that these fill 53% of it, two to one and on whole rows and sites, which gives 185.76 by
92.88 um (344 rows of 3,440 sites) and a die of 188.352 by 95.04 um::

    [INFO IFP-0102] Core area:                        17253.389 um^2
    [INFO IFP-0103] Total instances area:              9137.653 um^2
    [INFO IFP-0104] Effective utilization:                0.530

Run *part-place-3* synthesized to 49,209 cells and 9,223 um2 in the same core, 53.9%.

The three SRAMs are mirrored (MY) so that their pins face the lanes. The query buffer sits in the
south-west corner, the tile buffer flush north one 16.2 um channel further east, and the
partial-output buffer flush north after another channel. Every gap beside a macro is either
closed or wider than 14 um, so all rows get taps. The 446 pins are on M4 along the east edge, in
the order of the partition ports table from south to north, three tracks apart, with ``clk`` at
the middle. In run *part-place-3* the scan swap and stitching gave four chains of 1,345 or 1,346
flops, 2.6 to 2.9 mm of links each.

.. image:: kva_part_place.png
   :width: 100%

The picture is run *part-place-3*, drawn by ``flow/scripts/dump_layout.tcl`` and
``flow/scripts/layout_png.py``. Blue cells are logic, green cells are scan flops, orange blocks
are the SRAMs and red lines are the M5 supply straps. The pins are the red bars on the east edge.

Timing of run part-place-1
--------------------------

The placed database missed setup by 231 ps at the slow corner, with 574 endpoints failing::

    setup slow: WNS -231.4 ps, TNS -66461.7 ps
    Startpoint: u_softmax/conv_parity$_DFFE_PP_
    Endpoint: u_softmax/stage_b_slot[2].entry[14]$_DFF_P_
      86.8   86.8 v u_softmax/conv_parity$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    ...
    1169.7   data arrival time
    -231.4   slack (VIOLATED)

Every failing endpoint was inside ``u_softmax``. 297 of them started in ``u_softmax`` itself,
on the weight conversion, where ``conv_parity`` selects the running maximum, 16 is subtracted
from it and the 25-bit result is compared with each score in the same cycle that writes the
weight codes into ``stage_b_slot``, 28 cells deep. The other 277 started at
``u_align_tree/out_info`` and ended in ``u_softmax/stage_a_slot`` through the score multiply, at
-110 ps. Nothing in the floorplan was at fault, so the fix belonged in the RTL.

Timing of the later runs
------------------------

The next revision shortened the conversion path to 22 cells, and the partition met setup at
placement from then on:

=========================  ===================  ===================  ===================
figure                     run part-place-1     run part-place-2     run part-place-3
=========================  ===================  ===================  ===================
cells placed (no taps)     47,252               48,018               49,591
cell area                  5,915 um2            6,080 um2            6,259 um2
utilization, macros in     54.4%                55.4%                56.4%
RVT / LVT / SLVT cells     28,904 / 18,348 / 0  30,661 / 17,357 / 0  32,865 / 16,726 / 0
setup at SS, WNS / TNS     -231.4 / -66,462 ps  +38.4 / 0 ps         +20.9 / 0 ps
hold at SS, WNS            +12.6 ps             +12.0 ps             +12.0 ps
hold at FF, WNS / TNS      -7.6 / -966 ps       -8.0 / -1,363 ps     -8.2 / -1,184 ps
=========================  ===================  ===================  ===================

The worst setup path of run *part-place-3* runs from ``u_align_tree/out_info[12]`` through the
score multiply into ``u_softmax/carry_row_q[27]``, with 21 ps to spare. The weight conversion is
second. The hold misses are all at the SRAM inputs, whose Liberty asks for 50 ps of hold. They
are left for hold repair after the clock tree, which is not part of these runs.

Run *part-repair-1* (``make part-repair``, the ORFS step ``3_6_place_repair_timing`` on the
database of run *part-place-3*) added 332 buffers and left hold at the fast corner 0.5 ps short
on a few SRAM inputs, with setup at +16.8 ps. It shows that the hold misses are cheap to mend.

Run times of run *part-place-3* on 8 pinned threads, with peak memory:

=============================  =========  ========
step                           time       memory
=============================  =========  ========
synthesis (Yosys and ABC)      63 s       0.8 GB
floorplan, macros, taps, grid  56 s       0.9 GB
global placement, with scan    4 min 56   1.5 GB
repair and detail placement    60 s       1.1 GB
=============================  =========  ========

What was not checked
--------------------

The clock tree, routing and hold repair were not run. The fast corner's Liberty for some RVT
cells (``XOR2``, ``XNOR2``, ``HAxp5``) has arcs that the slow one lacks (STA-1111), so those arcs
are timed with the slow corner's tables at the fast corner. The shift-mode SDC leaves 1,276
endpoints unconstrained in OpenSTA, because a clock gate whose ``SE`` is held at 1 passes no
clock edge there. Those are the registers behind the RTL's clock gates, which the sign-off tool
times.
