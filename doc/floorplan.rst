Floorplan and clocking
======================

The engine is built in two levels. The partition (``kva_part``) is hardened once and placed eight
times in ``kva_top``, in two columns of four on either side of a vertical spine, above a south
strip that holds the pin registers, the merge and the register port. The scripts named here are in
``flow/scripts`` and find every object by query, so that a change of outline or pin order needs no
edit of coordinates.

Partition
---------

The partition is drawn as the west column: its spine edge is east, where every port sits, and the
read beats flow west through the lanes to the buffers.

==================  =======================================  =========================================
item                size                                     reason
==================  =======================================  =========================================
die                 190.512 by 99.36 um                      whole multiples of 0.432 um and 2.16 um,
                                                             so that every copy keeps its pins and
                                                             its SRAM pins on the tracks
core                187.92 by 97.2 um (18,266 um2)           53% utilization with the scan flops
query buffer        ``fakeram7_64x256``, west and south      pins face the core
tile buffer         ``fakeram7_64x256``, west and north      pins face the core
pin-band strips     4.5 um deep in front of each 64x256      every pin can move off its track
                    data band, no cells                      on M3 before its load
partial-output      ``fakeram7_128x64``, north, east of the  the tile buffer's pins keep an open
buffer              tile buffer                              field in front of them
routing             M1 to M5                                 M6 and above belong to the top
==================  =======================================  =========================================

Every SRAM is mirrored (MY), because its pins are on the west edge of its LEF. The pins are 36 nm
stubs on M4, so each SRAM origin is put on an M4 track and on a point where the sites and the M3
and M5 tracks meet, or the detailed router finds no access (``part_macros.tcl``). Each 64x256
buffer has a read-data and a write-data band with a pin on every M4 track for 12.3 um. The rows
in front of each band are kept free of cells for 4.5 um from the SRAM edge, up to the first M5
strap, so that a net can leave its pin on its own track and move up or down on M3 over empty
rows before it reaches its load. The ports are
placed on M4 along the spine edge in the order of the partition ports table in the specification,
three tracks apart, with ``clk`` in the middle of the edge (``part_pins.tcl``).

The grid has rails on M1 and M2, straps on M5 every 5.4 um with the supply pins, and straps on M3
midway between the M5 pairs (``part_pdn.tcl``). The SRAMs' M4 supply bars meet the M5 straps over
them.

The partition's repairs keep every signal net to 24 loads (``KVA_MAX_FANOUT``, a flow setting that
the sign-off SDC does not carry). The lane select, which drives operand muxes in all 32 lanes, was
once one 62-load net over 40 by 30 um. The router threaded it through its loads' pins on M2 and
M3, 3.4 kohm from the driver to the farthest load, so its extracted slew was 468 ps where the
estimate gave 55 ps, and setup missed by 70.6 ps (run *part-route-13*; +1.2 ps with the limit in
run *part-route-14*).

The partition's own clock tree is built by the flow from ``clk``. The tree builder leaves the
gated branches early and the branches farthest from the clock pin late, so ``cts_repair.tcl``
then delays every branch that is more than 10 ps ahead of the latest one with clock buffers at
its head (a clock gate, or a buffer above the leaf buffers). Each SRAM clock pin gets its own
``BUFx12f`` at the pin, fed two levels above the nearest leaf, which puts it about 45 ps ahead of
the registers. That offset is wanted, because the SRAM's 50 ps hold on its write pins needs its
clock early while its read data needs it late.

Core skew counts the registers only. An SRAM clock pin is a timing endpoint inside the SRAM's
model, and its offset from the registers is set on purpose by the tree and checked by the setup
and hold of its own paths, so it is no skew. Note that the partition's Liberty view gives the
earliest SRAM clock pin as its minimum clock tree path, so a report that reads the view sees the
SRAM offset as spread.

Top level
---------

==================  =======================================  =========================================
item                size                                     reason
==================  =======================================  =========================================
die                 414.072 by 480.6 um                      close to square, ``clk`` on an M5 track
                                                             at the middle of the south edge
south strip         48.6 um tall                             pin registers, merge, register port
station band        the lowest 12 um of the strip            south stations under their pins
spine               30.9 um wide                             stations, broadcast fan-out, H-tree trunk
channels            10.8 um between rows                     bus repeaters and their via stacks,
                                                             within the 12 um limit
routing             M1 to M7                                 M8 and M9 carry the grid and the pins
==================  =======================================  =========================================

The sizes follow from the cells and wires that each area carries, counted on the tree-stage
database of run *top-cts-10*. A wire is counted where the box around its pins crosses a cut line.
The track counts are those of the kit's pitches (36 nm on M2 and M3, 48 nm on M4 and M5, 64 nm on
M6 and M7) after the global router's reserve (``top_grt_prepare.tcl``).

==================  =============================  ============================  ====================
area                cells                          wires across the worst cut    tracks on that cut
==================  =============================  ============================  ====================
south strip         42,000 cells, 5,474 um2        1,049 east-west (x 173 um)    2,168 on M2, M4, M6
                    (27% of 20,019 um2)
spine               11,800 cells, 2,232 um2        997 north-south (y 60 um)     1,549 on M3, M5, M7
                    (17% of 12,877 um2)
channel             about 800 cells, 108 um2       92 east-west                  about 400 on M2, M4,
                    a side (9%)                                                  M6
==================  =============================  ============================  ====================

No area is short of tracks or of room for its cells. What limits the strip is the density of pins
where its cells gather. The merge, the register file, the register port, the reset synchronizers
and the broadcast unit's configuration snapshot are held in a region of the strip above the
station band (``top_macros.tcl``). Left free, the snapshot stood in the spine beside PC0 and PC1,
where the global route's overflow rose to 294 (run *top-grt-20*, 82 with the snapshot in the
strip in run *top-grt-21*). The flow's global placement of
the top does not converge: it stops on divergence and goes back to a snapshot (GPL-0999), in which
the strip's region, whose density penalty starts about a hundred times lower than the other
regions', has hardly spread. In run *top-place-25* it was still at 48% overflow there, its
fullest 5.4 um bin held 280% of its area in cells and 106 pins per um2, and after the tree the
hottest bins were 104% full with 49 pins per um2 (run *top-cts-10*). The first routing pass of
run *top-route-3* left most of its 52,830 markers in the strip. Lowering the placement density or
padding the cells in that global placement failed (runs *top-place-18* to *top-place-24*).

So ``top_spread.tcl`` spreads the strip logic alone after global placement, from where the
timing-driven placement left it: every other cell is fixed, the other regions are released, the
free cells inside the strip's region join it, and global placement runs again without its initial
placement to a target density of 0.45 (``KVA_TOP_SPREAD_DENSITY``). The station band is 12 um
deep, which leaves the strip logic 34.6 um. Every cell is then legalized with a free site on
each side. After the tree of run *top-cts-12*, 12 of the strip's 5.4 um bins are over 70% (98 in
run *top-cts-10*), the fullest at 88.6%, with at most 29 pins per um2.

The channels carry the buses north and south, about 2,650 wires across the lowest, so their
height is set by the repeaters and not by wires. Each repeater takes its wire down from M7 to M1
and back up, so where a column of buses crosses a channel and the buses of the row above turn
toward the spine on M6, the channel's lower layers fill up. At 6.48 um the global route of run
*top-grt-7* found 376 congested cells in the channels at its fifth iteration; at 10.8 um run
*top-grt-8* found 202. The spine's 30.9 um take the stations of two
partitions a row and the broadcast fan-out at under a fifth of its area.

Each row's spine region holds the read, request and record stations of its two partitions and
their two broadcast stations (``bc_station``). Left free, the broadcast registers were drawn
toward the query pins, and those of PC0 lay from 13.8 to 322.4 um up the die, below the
partition's south edge at 380.2 um (run *top-final-7*). The port buffers are put back on their
pins after global placement (``top_ports.tcl``), because the placer pulls each one toward its
loads. The buffer of ``q_valid`` stood 150 um from its pin in the same run.

The global router's first routing still overflows by about 2,400 gcell edges, mostly on M6 and
M4 where the rows' buses turn into the spine over the west column at rows 0 and 1 (run
*top-grt-13*). Thirty extra iterations removed almost all of it, but only by stretching 427
two-pin nets to over twice their length, which cost one spine wire 1.2 ns (run *top-grt-11*). The
top's global route therefore runs five extra iterations and leaves the remaining overflow (589
in run *top-grt-14*) to the detailed router. Reserving the channels' horizontal layers for the
repeaters, so that the buses turn over the rows as planned, raised the overflow instead (run
*top-grt-12*).

From south to north the west column serves PC3, PC2, PC1 and PC0 and the east column PC4 to PC7
(``top_macros.tcl``). The east column is mirrored (MY), which keeps the order of the spine-edge
pins. The channel whose pins lie furthest out on the south edge turns highest, so no read bus
crosses another.

The south edge carries, west to east, the channel groups of PC0 to PC3, the query and register
ports, ``clk`` and ``rst_n`` at the middle, the result port, then PC4 to PC7, on M5. The scan pins
are on the west edge on M4 (``top_pins.tcl``).

Buses
~~~~~

A read beat is registered in the strip under its pins, at a spine station beside its partition and
at the partition's port register. Each wire between the strip and a row above the first gets one
repeater in every channel that it crosses, at the x of its own pin, so that the bus rises on M7 over
its own column and turns on M6 at its row (``top_buses.tcl``). Requests and partial results take
the same lanes south. Without these repeaters, placement put them on the straight line between the
stations and the buses of three rows met at the spine's edge, where global routing overflowed (run
*top-grt-1*). Repeaters that placement still puts over a partition are moved to the nearest open
edge, the spine, a channel or the strip (``top_snap.tcl``).

Power grid
~~~~~~~~~~

The top has rails on M1 and M2, straps on M5, M6 and M7 across the whole core, and a mesh on M8
and M9 with the supply pins (``top_pdn.tcl``). Over each partition, a grid of its own replaces the
core's M6 and M8 and places them from the partition's edge, so every partition sees the same
grid whatever its row.

=====  ==========================  ===========  ==========================================
layer  straps                      pitch        where
=====  ==========================  ===========  ==========================================
M5     0.12 um                     5.4 um       outside the partitions (their pins inside)
M6     0.288 um                    5.4 um       whole core, meeting the partitions' M5 pins
M6     two pairs of 0.288 um       one place    on each partition's centre line
M7     0.544 um                    10.8 um      whole core
M8     1.6 um                      21.6 um      whole core, one pair on each centre line
M9     1.6 um, the supply pins     21.6 um      whole core
=====  ==========================  ===========  ==========================================

The static drop check gives a partition its own run's power (36.41 mW, 52.0 mA on each supply)
and feeds all of it into one node joined to the middle of each of its 35 M5 pins. The current then
rises from the partition's centre line, so the grid must be strongest there. The nearest M6 strap
of each supply lies 0.224 um from that line and the M8 pair 1.4 um from it. If you move the
partition's pins or change its height, move these offsets with them. Without them, the current ran
up to 3.4 um along the 0.12 um pins (3.86 ohm per um) and then up to 7.7 um along M7 to an M8
strap. That gave 2.16% on VDD and 2.20% on VSS, against the top's share of 2.0% (run
*top-ir-1*). With them, psm predicts 1.02% on VDD and 0.81% on VSS at the partitions and 1.49% at
the worst point, a cluster of bus repeaters in a channel whose drop lies in the M2 rails (run
*top-ir-4*).

The centre pairs take 24 more M6 tracks above a partition, 16.9% of them in all against 15.4%
before. They lie in the clock gap of the partition's pin field, where no bus turns in. The grid
takes 13.2% of the M7 tracks above a partition.

The cuts between M6 and M7 and between M8 and M9 are spaced out (0.078 um and 0.114 um), because
the default arrays break the via spacing rules. Between partition straps drawn by separate
commands, pdngen drops a strap with less than 0.144 um of M6 to its neighbour, so the four centre
straps come from one command.

Clock
~~~~~

``clk`` enters at the middle of the south edge. The H-tree is drawn by ``top_htree.tcl``: a root
buffer over the pin, repeaters up the spine to the middle of the array, one level to each pair of
rows, one to each row, and a tap buffer (``BUFx24``) beside each partition's clock pin. The branches
have equal lengths and equal buffers, and their wires get double spacing on M6 and M7. The script
then reports the skew across the eight taps at SS and FF (``report_tap_skew.tcl``).

The spine stations of a partition hang on that partition's own tap, through a leaf tree whose
delay is balanced to the partition's own insertion delay, so that a station register and the
partition's port register see the same clock. A return branch leaves the trunk at its first repeater, comes back down
beside it and splits across the strip into four zones, each with a leaf tree of its own. The strip
then starts ahead of the taps, so that its gated registers, which come a clock gate and a tree
after their ungated neighbours, can still reach the target. Delay stages in front of each leaf
tree bring the groups to a common target (``top_leaves.tcl``).

================================  ========================================================
figure                            limit
================================  ========================================================
skew across the eight taps        15 ps at SS and at FF
core skew through the hierarchy   100 ps
insertion delay                   595 ps
first budget                      300 ps for the H-tree, 250 ps inside a partition
================================  ========================================================

``reg_clk`` serves only the register port in the strip and gets the flow's own tree.

Integration
-----------

The partition is handed over as a LEF abstract, a GDS, a netlist and one Liberty view for each of
the slow, typical and fast corners. Each Liberty view is written in a session of its own, from an
SDC without a driving cell on the clock, because with several corners loaded the fast view takes
the slow clock-to-output, and a driving cell on the clock port is counted into every arc. The port
budgets that the views carry are given in IMPOST-KVA port budgets.

``make part-views`` writes the partition's views, and ``make top-final`` the assembled top GDS,
which takes the partition's GDS for each of the eight copies. What the base die takes from both
levels, and how ``make handoff`` writes it, is given in document *IMPOST-KVA integration*.
