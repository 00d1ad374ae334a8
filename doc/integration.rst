IMPOST-KVA integration
======================

``kva_top`` is placed on the HBM base die as one hard block. It holds the eight partitions
(``kva_part``) in two columns of four on either side of a vertical spine, above a south strip
that registers every functional port next to its pin. Every functional pin is on the south edge,
the scan pins are on the west edge, and the supplies come in on M9 from above. This page tells
you what the block needs from the die and what it gives back. The ports and registers are
described in the interface description (document *IMPOST-KVA interface*), and the floorplan
inside the block in document *Floorplan and clocking*.

The hand-off views come from the final databases of run *part-eco-11* (the partition, with the
same netlist and timing as its signed-off run *part-eco-8*) and run *top-final-12* (the top, the
router's database of run *top-route-12* with the top's ECO left out, built with
``KVA_TOP_ECO=0``). The partition is signed off, since its sign-off run on the build of run
*part-eco-11* ends in SIGNOFF PASS. The top is not signed off, and the items that keep it open
are listed at the end of this page.

Outline
-------

==================  ==============================================================
item                value
==================  ==============================================================
outline             414.072 by 480.6 um, origin at the south-west corner
core                1.08 to 412.992 um by 1.08 to 479.52 um
functional pins     south edge, on M5
scan pins           west edge, on M4, in the middle of the edge
supply pins         ``VDD`` and ``VSS`` on M9 over the whole core
signal routing      M1 to M7
partitions          eight ``kva_part`` of 190.512 by 99.36 um, west column R0,
                    east column mirrored (MY)
==================  ==============================================================

The outline and the core were read from the final database of run *top-route-5*, and run
*top-final-12* has the same die area in its DEF. You see only
the outline and the pins. The partitions, the spine and the strip are inside the block and need
nothing from the die.

South edge
----------

Every functional pin is a 0.024 by 0.240 um rectangle on M5 that touches the south edge (y 0 to
0.24 um). Pins are 0.144 um apart, three M5 tracks, and each group runs west to east in the order
given here. ``clk`` is at the exact middle of the edge, with a gap of about 2 um on each side.
The positions were read from the final database of run *top-route-5*, and the committed pin
script gives the same ones. The final DEF of run *top-final-12* puts the first and last pin of
each group, and the first and last scan pin, at the same places.

===========================================  ====  ==================  ==============
group, west to east                          pins  x of centres, um    side of middle
===========================================  ====  ==================  ==============
PC0 channel                                  292   16.380 to 58.284    west
PC1 channel                                  292   58.428 to 100.332   west
PC2 channel                                  292   100.476 to 142.380  west
PC3 channel                                  292   142.524 to 184.428  west
query, ``q_data`` to ``q_ready``             66    184.572 to 193.932  west
register port, ``reg_clk`` to ``reg_rdata``  77    194.076 to 205.020  west
``clk``                                      1     207.036             middle
``rst_n``                                    1     207.180             east
result, ``res_data`` to ``res_ready``        66    209.196 to 218.556  east
PC4 channel                                  292   218.700 to 260.604  east
PC5 channel                                  292   260.748 to 302.652  east
PC6 channel                                  292   302.796 to 344.700  east
PC7 channel                                  292   344.844 to 386.748  east
===========================================  ====  ==================  ==============

The pins of one channel ``k`` are, west to east, ``pc<k>_rd_data[0]`` to ``[255]``,
``pc<k>_rd_valid``, ``pc<k>_rd_tag[0]`` to ``[4]``, ``pc<k>_req_data[0]`` to ``[27]``,
``pc<k>_req_valid`` and ``pc<k>_req_ready``. The pin ``i`` of a group therefore sits at the
group's first x plus 0.144 ``i`` um. The register group runs ``reg_clk``, ``reg_rst_n``,
``reg_req``, ``reg_write``, then ``reg_addr``, ``reg_wdata``, ``reg_ack`` and ``reg_rdata``.
The query group ends with ``q_valid`` and ``q_ready`` and the result group with ``res_valid`` and
``res_ready``. Every bus starts from bit 0.

West edge
---------

The scan pins are 0.240 by 0.024 um rectangles on M4 that touch the west edge (x 0 to 0.24 um),
0.144 um apart from y 234.348 to 246.156 um. From south to north they are ``scan_en``, then
``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so on to ``scan_out[40]``.
These positions come from the same database as the south edge's.

Power grid
----------

The block has rails on M1 and M2, straps on M5, M6 and M7 across the whole core, and a mesh on
M8 and M9. Its supply pins are the M9 straps, and the die's grid must connect to them from above.

=======  ======  ====================================  =========  ================
net      straps  x of centres, um                      width, um  y, um
=======  ======  ====================================  =========  ================
``VSS``  19      3.080 + 21.6 ``n`` (``n`` = 0 to 18)  1.6        1.071 to 479.529
``VDD``  19      6.280 + 21.6 ``n`` (``n`` = 0 to 18)  1.6        1.071 to 479.529
=======  ======  ====================================  =========  ================

The straps were read from the final database of run *top-route-5*, and the supply pins in the
final DEF of run *top-final-12* give the same ones.

The static drop is judged with every M9 strap fed along its whole length. The limit is 2% for
the top and 1% for a partition, their shares of 3% on each rail. The partition passes in its
sign-off (run *part-eco-8*, 0.26% in run *part-eco-2*). The top passes in its whole sign-off
run on run *top-final-12*: 1.03% on ``VDD`` and 0.82% on ``VSS``, with 343.9 mW for the block, the
partitions' power included (2.17% and 2.20% in run *top-route-3*, before the M6 and M8 pairs on
each partition's centre line). Feed every strap, because the figures above do not hold for fewer
feed points. The drop in the die's own grid up to the M9 straps is
not part of them.

Clocks
------

``clk`` enters at the middle of the south edge. A root buffer over the pin drives an H-tree up
the spine to a tap buffer beside each partition's clock pin, and the spine stations hang on their
partition's tap. The south strip's branch leaves the trunk at its first repeater and comes back
down beside it. ``reg_clk`` has its own pin and the flow's own tree, and clocks only the
register port in the strip.

The port budgets count from the mean clock arrival at the registers, about 490 ps after the
``clk`` pin at SS (document *IMPOST-KVA port budgets*, section Budget of one crossing). The top
of run *top-final-12* gives these figures, counted from the ``clk`` pin:

=============================================  ======================  ======================
figure                                         SS                      FF
=============================================  ======================  ======================
pin to the eight partition taps                288.8 to 292.6 ps       200.7 to 204.3 ps
tap skew                                       3.9 ps                  3.6 ps
register latency, both levels (func)           470.6 to 533.0 ps,      292.5 to 356.8 ps,
                                               mean 511.3 ps           mean 337.4 ps
core skew, both levels (func)                  62.4 ps                 64.3 ps
core skew, both levels (shift)                 52.2 ps                 56.0 ps
latest register (func)                         574.1 ps                382.9 ps
latest register (shift)                        568.5 ps                380.4 ps
=============================================  ======================  ======================

The taps are timed by the tap-skew report (``flow/scripts/report_tap_skew.tcl``) and the rest by
``scripts/flat_timing.sh``, both on the sign-off parasitics of the final database (on estimated
wires the taps gave 1.4 ps of skew at SS and 0.6 ps at FF in run *top-final-7*), with the
partition's sign-off parasitics of run *part-eco-11*. A register's latency is the arrival midway between the early and the late edge,
as the port budgets count it, while the latest register is a late arrival.

The limits are 595 ps for the insertion delay and 100 ps for the core skew, and both meet at
both corners and in both modes. The latest register is inside ``u_pc1``. No register of the top
lies over 60 um from its leaf buffer, because the tree stage moves such a register to the nearest
leaf of a tree balanced to the same target (run *top-cts-17*). A partition adds 166.5 to 247.3 ps from its own clock pin to its registers
at SS (the clock tree paths of its SS Liberty view, run *part-eco-9*).

Resets
------

Both resets are asynchronous and active low. Each passes as data through a two-stage
synchronizer in its own clock domain, so the die can assert and release them at any time. The
SDC bounds each reset wire to one period of its clock, with no hold check.

=============  ====================  ===================================================
reset          minimum low time      what it clears
=============  ====================  ===================================================
``rst_n``      320 ``clk`` cycles    every ``clk`` register, the register file included,
                                     and the step in flight is abandoned
``reg_rst_n``  8 ``reg_clk`` cycles  the register port's ``reg_clk`` side only
=============  ====================  ===================================================

The reasons for the minimum lengths are given in the specification (document *IMPOST-KVA
specification*, section Reset synchronizers). ``q_ready``, ``res_valid`` and every
``pc<k>_req_valid`` are low from the fourth rising edge of ``clk`` after ``rst_n`` falls. A word
transferred at the first three edges completes, and belongs to the abandoned step. Read beats
that arrive while the core is in reset are dropped.

Scan
----

The block has 41 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Mode ``shift`` holds
``scan_en`` at 1 and runs ``clk`` and ``reg_clk`` at 10 ns (100 MHz). The kit's scan flop has only
an inverting output, so some chains come out inverted. The lengths were traced on the final
netlists of runs *part-eco-11* and *top-final-10*.

==================  ============================  ======  ===========  ========
chain               flops                         length  clock        output
==================  ============================  ======  ===========  ========
``4k`` to ``4k+2``  chains 0 to 2 of ``u_pc<k>``  1,345   ``clk``      inverted
``4k+3``            chain 3 of ``u_pc<k>``        1,346   ``clk``      true
32 to 34, 36 to 38  top, ``clk`` domain           1,297   ``clk``      inverted
35, 39              top, ``clk`` domain           1,298   ``clk``      true
40                  top, ``reg_clk`` domain       100     ``reg_clk``  true
==================  ============================  ======  ===========  ========

Here ``k`` runs from 0 to 7, so chains 0 to 31 are the partitions' (document *IMPOST-KVA
interface*, section Ports).

A full load therefore takes 1,346 shift cycles. A flush and a random pattern passed through all
41 chains in an Icarus simulation (``scripts/scan_shift_sim.py``) on those netlists (4,537 s for
the top).

Port budgets
------------

The block was timed with these external delays, each counted from the mean clock arrival at its
registers, and a minimum delay of 0 on every port. Every input is driven by a
``BUFx4_ASAP7_75t_R``, and every output drives 5 fF. The clock uncertainty is 30 ps for setup and
10 ps for hold, with a 5% derate each way. In mode ``shift`` every port gets 4,000 ps of the
10 ns period.

=======================================================  ====  ===========  =======================
ports                                                    dir   clock        func max, ps
=======================================================  ====  ===========  =======================
``pc<k>_rd_data``, ``pc<k>_rd_valid``, ``pc<k>_rd_tag``  in    ``clk``      450
``pc<k>_req_data``, ``pc<k>_req_valid``                  out   ``clk``      400
``pc<k>_req_ready``                                      in    ``clk``      400
``q_data``, ``q_valid``, ``res_ready``                   in    ``clk``      550
``q_ready``, ``res_data``, ``res_valid``                 out   ``clk``      550
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``  in    ``reg_clk``  2,000
``reg_ack``, ``reg_rdata``                               out   ``reg_clk``  2,000
``scan_en``, ``scan_in[0]`` to ``[39]``                  in    ``clk``      400
``scan_out[0]`` to ``[39]``                              out   ``clk``      400
``scan_in[40]``, ``scan_out[40]``                        both  ``reg_clk``  1,600
``rst_n``, ``reg_rst_n``                                 in    own clock    0, and the wire bounded
                                                                            to one period
=======================================================  ====  ===========  =======================

``scan_en`` is also bounded to 4,000 ps in mode ``func``, because its tree spans the whole block
and it changes only between shift and capture.

On the top of run *top-final-12*, flat timing (``scripts/flat_timing.sh``, section "top ports")
reads the worst setup and hold slack of the paths from each input group and to each output group,
with the budgets counted from the register nearest the mean clock arrival of both levels'
registers (511.3 ps at SS, against 497.8 ps for the top's registers alone, which the top's
sign-off takes). Every group meets setup and hold at SS and FF in both modes, but one: ``q_valid``
misses setup by 10.4 ps at SS in mode ``func``. The least slack elsewhere is +14.8 ps of setup on
``res_ready`` at SS and +7.8 ps of hold on ``reg_wdata`` at FF. In the sign-off run every path to
an output port meets (``output_setup`` +8.1 ps at SS, to ``scan_out[36]``), and paths from the
inputs are judged with the rest of the top's paths (see Open items). Two ``reg_addr`` and nine
``reg_wdata`` inputs are wired to nothing, and the asynchronous resets have no hold check.

Keep-outs and layers
--------------------

The block uses every layer over its whole outline: M1 to M7 for its signals, and M1, M2 and M5
to M9 for its grid, whose M8 and M9 mesh covers the core. Route the die's own wires around the
outline, and reach the pins from outside it, on M5 at the south edge and on M4 at the west edge.
No spacing around the outline has been set or checked.

Inside the block, each partition's abstract obstructs a fixed box on M1 to M5 and on the
threshold-voltage layers: its core, widened to its die's south and east edges, and 0.1 um above
the core (1.296 to 190.512 um by 0 to 98.38 um in the hand-off LEF). M6 and above over a
partition belong to the top.

Hand-off views
--------------

``make handoff`` writes the views from the final databases into ``build/handoff`` (the make
variable ``KVA_HANDOFF``), and ``make signoff`` builds them too. Nothing in the hand-off is
committed.

===================================  ==============================================================
file                                 contents
===================================  ==============================================================
``kva_top/kva_top.gds``              the assembled layout, with the eight partitions
``kva_top/kva_top.v``                the final netlist, partitions as ``kva_part``
``kva_top/kva_top_<corner>.spef``    parasitics at ``slow``, ``typical`` and ``fast``
``kva_top/kva_top_<mode>.sdc``       the committed SDC of ``func`` and of ``shift``
``kva_top/tap_skew_<corner>.log``    the H-tree's tap skew and leaf groups at ``slow`` and ``fast``
``kva_part/kva_part.gds``            the partition's layout
``kva_part/kva_part.lef``            its abstract
``kva_part/kva_part_<corner>.lib``   its Liberty view at each corner
``kva_part/kva_part.v``              its final netlist
``kva_part/kva_part_<corner>.spef``  its parasitics at each corner
``kva_part/kva_part_<mode>.sdc``     the committed SDC of each mode
===================================  ==============================================================

Each SPEF is extracted by ``extract_parasitics`` with the platform's rules
(``rcx_patterns.rules``) in an OpenROAD session of its own, with only that corner's Liberty loaded.
Those rules hold one model, so the three SPEF files of a level carry the same values. Each
partition Liberty view is written in a session of its own from its corner's SPEF and from the
partition's ``func`` SDC without its driving cells (document *Floorplan and clocking*, section
Integration), and the LEF comes from the SS session. Each input pin of the partition's Liberty
view carries a ``max_transition`` of 320 ps, the kit's limit for a cell input, so that the die's
tools keep the slew at the partition's pins within what the view was made for. The SDC files
source the sign-off tool's ``sdc.tcl`` for the mean clock arrival, so read them where the
``signoff`` command is installed.
The 24 SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64``) are empty cells in both GDS files,
because the platform has no layout for them.

The views of each level are built in one stage, which reruns when a database, an SDC or a
script changes. Its stamps and the partition's scratch views are kept in ``build/handoff/work``.
The top's stage waits for the partition's, since the tap-skew report reads the partition's
hand-off Liberty. To take the views of a build that must not be written to, point
``KVA_BUILD`` at it (or ``KVA_PART_RESULTS`` and ``KVA_TOP_RESULTS`` at the result folders) and
leave out the flow's stages::

    make handoff KVA_BUILD=/path/to/build/flow KVA_HANDOFF_PART_DEPS= KVA_HANDOFF_TOP_DEPS=

On the final databases of runs *part-eco-11* and *top-final-10*, on one thread, the partition's
stage took 206 s and the top's 185 s, and the hand-off came to 811 MB. On run *top-final-12* the
top's stage took 211 s and the hand-off came to 832 MB, the partition's views staying as they
were. Its tap-skew reports give 3.9 ps at SS and 3.6 ps at FF. There is no LEF abstract
or Liberty view of ``kva_top`` in the hand-off, since ``make handoff`` does not write one.

Open items
----------

The partition is signed off (run *part-eco-11*). Each item below keeps the top open, in the
sign-off configuration or in the project's own checks, with the figure and the run that measured
it. The top of run *top-final-12* has no top ECO.

====================  ==============================================================  ============
item                  figure                                                          run
====================  ==============================================================  ============
top setup             -33.9 ps at SS in func (14 endpoints), inside the merge         top-final-12
                      (``u_merge/element[0]`` to ``s1_pair[1][31]``); hold meets
                      at every corner
top timing ECO        not applied, since every run of it was stopped before its       top-eco-1 to
                      route finished                                                  top-eco-5
top slew              17 pins over 320 ps at SS, 11 at TT and 19 at FF (worst 399.8   top-final-12
                      ps at FF), most of them loads of one net of the merge's
                      select tree; none on the configuration snapshot's wires
flat timing           func setup -33.9 ps at SS (the merge), and ``q_valid`` 10.4 ps    top-final-12
                      short of its input budget at SS; hold meets (+3.9 ps at FF at
                      the least) and every crossing meets (setup 251.3 ps at SS,
                      hold 36.8 ps at FF at the least)
====================  ==============================================================  ============

On the top of run *top-final-12*, routing, DRC, LVS, IR drop, clocks, power and levels pass in
the sign-off; core skew and insertion delay are within their limits by flat timing; the hold
buffers take 5.52% of the cell area against 8%, and the channels between partitions are
10.8 um wide. Runs *top-final-8* to *top-final-11*, earlier builds by the flow, are not offered:
the first misses hold by 39.6 ps at FF on 457 endpoints, the second leaves 5 router markers
and 2 shorts in the spine, the third misses slew on 303 pins at SS, 42 at TT and 26 at FF and
hold by 10.5 ps at FF on 27 endpoints, though its setup misses by less (-20.9 ps at SS), and the
fourth misses setup by 56.5 ps at SS and slew on the snapshot's wires (625.5 ps at SS).
