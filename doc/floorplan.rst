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
die                 414.072 by 467.64 um                     close to square, ``clk`` on an M5 track
                                                             at the middle of the south edge
south strip         48.6 um tall                             pin registers, merge, register port
spine               30.9 um wide                             stations, broadcast fan-out, H-tree trunk
channels            6.48 um between rows                     bus repeaters, within the 12 um limit
routing             M1 to M7                                 M8 and M9 carry the grid and the pins
==================  =======================================  =========================================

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
and M9 with the supply pins (``top_pdn.tcl``). The partitions' M5 straps meet the top's M6 straps.
The cuts between M6 and M7 and between M8 and M9 are spaced out, because the default arrays break
the via spacing rules.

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
which takes the partition's GDS for each of the eight copies.
