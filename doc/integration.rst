IMPOST-KVA integration
======================

``kva_top`` is placed on the HBM base die as one hard block. It holds the eight partitions
(``kva_part``) in two columns of four on either side of a vertical spine, above a south strip
that registers every functional port next to its pin. Every functional pin is on the south edge,
the scan pins are on the west edge, and the supplies come in on M9 from above. This page tells
you what the block needs from the die and what it gives back. The ports and registers are
described in the interface description (document *IMPOST-KVA interface*), and the floorplan
inside the block in document *Floorplan and clocking*.

The hand-off views come from the final databases of runs *part-eco-2* (the partition) and
*top-route-3* (the top). Both are still open at sign-off, and the items that stay open are listed
at the end of this page.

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

You see only the outline and the pins. The partitions, the spine and the strip are inside the
block and need nothing from the die.

South edge
----------

Every functional pin is a 0.024 by 0.240 um rectangle on M5 that touches the south edge (y 0 to
0.24 um). Pins are 0.144 um apart, three M5 tracks, and each group runs west to east in the order
given here. ``clk`` is at the exact middle of the edge, with a gap of about 2 um on each side.
The positions were read from the final database of run *top-route-3*, and the committed pin
script gives the same ones.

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
0.144 um apart from y 227.868 to 239.676 um. From south to north they are ``scan_en``, then
``scan_in[0]``, ``scan_out[0]``, ``scan_in[1]``, ``scan_out[1]`` and so on to ``scan_out[40]``.

Power grid
----------

The block has rails on M1 and M2, straps on M5, M6 and M7 across the whole core, and a mesh on
M8 and M9. Its supply pins are the M9 straps, and the die's grid must connect to them from above.

=======  ======  ====================================  =========  ==============
net      straps  x of centres, um                      width, um  y, um
=======  ======  ====================================  =========  ==============
``VSS``  19      3.080 + 21.6 ``n`` (``n`` = 0 to 18)  1.6        1.07 to 466.57
``VDD``  19      6.280 + 21.6 ``n`` (``n`` = 0 to 18)  1.6        1.07 to 466.57
=======  ======  ====================================  =========  ==============

The static drop was judged with every M9 strap fed along its whole length. The limit is 2% for
the top and 1% for a partition, their shares of 3% on each rail. The top reads 2.17% on ``VDD``
and 2.20% (15.4 mV) on ``VSS``, at ``u_pc5``, and the partition 0.26% (runs *top-route-3* and
*part-eco-2*). The sign-off power check gave 340.0 mW for the block, with 36.4 mW in each
partition, at TT (run *top-route-3*). Feed every strap, because the figures above do not hold
for fewer feed points. The drop in the die's own grid up to the M9 straps is not part of them.

Clocks
------

``clk`` enters at the middle of the south edge. A root buffer over the pin drives an H-tree up
the spine to a tap buffer beside each partition's clock pin, and the spine stations hang on their
partition's tap. In the top of run *top-route-3* the south strip's branch comes back down from
the middle of the array. The committed flow takes it from the trunk's first repeater instead,
but no top with that branch has been routed. ``reg_clk`` has its own pin and the flow's own
tree, and clocks only the register port in the strip.

The port budgets count from the mean clock arrival at the registers, about 490 ps after the
``clk`` pin at SS (document *IMPOST-KVA port budgets*, section Budget of one crossing). Expect
these delays from the ``clk`` pin:

=====================================================  =================  =================  ===========
figure                                                 SS                 FF                 run
=====================================================  =================  =================  ===========
pin to the eight partition taps, estimated wires       300.7 to 301.4 ps  204.8 to 205.3 ps  top-route-3
pin to the eight partition taps, extracted             306.5 to 316.0 ps  not measured       top-route-3
latest register, extracted, flat timing (func)         679.4 ps           463.8 ps           top-route-3
skew through the hierarchy, extracted (func)           142.6 ps           108.4 ps           top-route-3
latest register after the new strip branch, estimated  557.7 ps           374.6 ps           top-cts-9
=====================================================  =================  =================  ===========

The taps on estimated wires come from the tap-skew report that ``make handoff`` runs, the
extracted taps from the flow's final timing, and the flat figures from ``scripts/flat_timing.sh``.
The limits are 595 ps for the insertion delay and 100 ps for the skew. Both misses of run
*top-route-3* come from the strip's gated trees, which the new branch brings earlier. A partition adds 126.2 to 259.8 ps from its own clock pin to its
registers at SS (its hand-off Liberty, run *part-eco-2*).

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
specification*, section Reset synchronizers). While ``rst_n`` is low the block keeps
``q_ready``, ``res_valid`` and every ``pc<k>_req_valid`` low and drops the read beats that
arrive.

Scan
----

The block has 41 scan chains, each from ``scan_in[c]`` to ``scan_out[c]``. Mode ``shift`` holds
``scan_en`` at 1 and runs ``clk`` and ``reg_clk`` at 10 ns (100 MHz). The kit's scan flop has only
an inverting output, so some chains come out inverted. The lengths were traced on the final
netlists of runs *part-eco-2* and *top-route-3*.

==================  ============================  ======  ===========  ========
chain               flops                         length  clock        output
==================  ============================  ======  ===========  ========
``4k`` to ``4k+2``  chains 0 to 2 of ``u_pc<k>``  1,345   ``clk``      inverted
``4k+3``            chain 3 of ``u_pc<k>``        1,346   ``clk``      true
32                  top, ``clk`` domain           1,205   ``clk``      inverted
33 to 39            top, ``clk`` domain           1,206   ``clk``      true
40                  top, ``reg_clk`` domain       101     ``reg_clk``  inverted
==================  ============================  ======  ===========  ========

Here ``k`` runs from 0 to 7, so chains 0 to 31 are the partitions' (document *IMPOST-KVA
interface*, section Ports).

A full load therefore takes 1,346 shift cycles. A flush and a random pattern passed through all
41 chains of the final netlists in an Icarus simulation (``scripts/scan_shift_sim.py``, run
*top-route-3*).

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
and it changes only between shift and capture. Note that the read-beat inputs miss hold by
39.6 ps at FF in run *top-route-3* (see Open items). Until that is repaired, the read beats need
a minimum external delay of 39.6 ps at FF, not 0.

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
Integration), and the LEF comes from the SS session. The SDC files source the sign-off tool's
``sdc.tcl`` for the mean clock arrival, so read them where the ``signoff`` command is installed.
The 24 SRAMs (``fakeram7_64x256`` and ``fakeram7_128x64``) are empty cells in both GDS files,
because the platform has no layout for them.

The views of each level are built in one stage, which reruns when a database, an SDC or a
script changes. Its stamps and the partition's scratch views are kept in ``build/handoff/work``. The top's stage waits for the partition's, since the tap-skew report reads the
partition's hand-off Liberty. To take the views of a build that must not be written to, point
``KVA_BUILD`` at it (or ``KVA_PART_RESULTS`` and ``KVA_TOP_RESULTS`` at the result folders) and
leave out the flow's stages::

    make handoff KVA_BUILD=/path/to/build/flow KVA_HANDOFF_PART_DEPS= KVA_HANDOFF_TOP_DEPS=

On the final databases of runs *part-eco-2* and *top-route-3*, on one thread, the partition's
stage took 293 s and the top's 379 s, and the hand-off came to 890 MB. There is no LEF abstract
or Liberty view of ``kva_top`` in the hand-off, since ``make handoff`` does not write one.

Open items
----------

Nothing is signed off. Each item below stays open in the sign-off configuration or in the
project's own checks, with the figure and the run that measured it.

====================  ==============================================================  ============
item                  figure                                                          run
====================  ==============================================================  ============
partition routing     7 router markers at the tile buffer's read-data pins            part-eco-2
partition LVS         2 shorts at the same pins                                       part-eco-2
top routing           52,830 router markers after one detailed-route pass, most in    top-route-3
                      the south strip and the spine
top DRC               18 of 21 rule items fail, the largest on M4 where the spine     top-route-3
                      meets the strip
top LVS               2,269 shorts                                                    top-route-3
top setup             -228.7 ps at SS (``scan_in[15]`` to ``u_pc3/scan_in[3]``), and  top-route-3
                      output setup -218.1 ps (``u_pc4/scan_out[0]`` to
                      ``scan_out[16]``)
top hold              -39.6 ps at FF on read-beat inputs (1,286 endpoints), and       top-route-3
                      -26.0 ps at TT on a scan path into ``u_merge``
top clocks            port skew 51.9 ps against 50 ps at SS, and clock slew 75.9 ps   top-route-3
                      against 60 ps at TT
top slew and buffers  slew over 320 ps on 1,086 pins at SS (worst 796.2 ps), and 32   top-route-3
                      ``scan_out`` ports with no buffer
top IR drop           2.17% on ``VDD`` and 2.20% (15.4 mV) on ``VSS``, against 2%     top-route-3
top macros            built with the placed partition's abstract, which differs from  top-route-3
                      the routed one's on 11 layers
levels                the partition's own sign-off says SIGNOFF OPEN                  part-eco-2
hold-buffer share     10.04% of the top's cell area against 8%, and 4.28% after the   top-route-3,
                      tree with the kit's hold cells                                  top-cts-9
flat timing           the top's own paths miss (setup -476.1 ps at SS, hold -46.1 ps  top-route-3
                      at FF), while every crossing into a partition meets
core skew             142.6 ps at SS against 100 ps, and 133.6 ps after the new       top-route-3,
                      strip branch, on estimated wires                                top-cts-9
insertion delay       679.4 ps at SS against 595 ps, and 557.7 ps after the new       top-route-3,
                      strip branch, on estimated wires                                top-cts-9
====================  ==============================================================  ============

The top's flow has changed since run *top-route-3*: the strip's clock branch, the port buffers,
the hold cells and the partition abstract's fixed box. None of these has reached a routed top, so
the hand-off views still show the top of run *top-route-3*.
