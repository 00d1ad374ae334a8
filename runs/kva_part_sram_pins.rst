kva_part routing at the SRAM data pins
======================================

These runs took ``kva_part`` through the clock tree and detailed routing after the core grew to
190.512 by 99.36 um (3,480 sites a row), with 8 threads pinned to cores 0 to 7. Every marker of
the earlier detailed routes lay in front of the write-data pins of the tile and query buffers.
Each 64x256 buffer has its 256 write-data pins and its 256 read-data pins in two bands of 12.3
um on its east edge, with a pin on every M4 track, and the pins can only be reached along their
own track from the east.

Cause
-----

The cells in front of the bands were packed to full density, and most of them were hold buffers.
In run *part-route-4* a tile write-data bit had up to seven hold buffers in a chain::

     1   0.5    4.7   11.3  194.8 v u_tile_ram/hold7387/Y (BUFx2_ASAP7_75t_R)
     1   0.5    4.7   11.3  206.1 v u_tile_ram/hold11724/Y (BUFx2_ASAP7_75t_R)
     ...
                              63.5   slack (MET)

The routed hold slack there was +63.5 ps at FF, so the chain was far longer than needed. Hold
repair at the clock tree had seen the SRAM clock pin 80 ps later than it was: the pin (25 fF)
hung at the end of a 67 um branch, with a 181 ps slew in the placement estimate. The SRAM's
Liberty asks for 50 ps of hold and does not scale with the corner, while the registers that write
it (the softmax staging slots and the broadcast hold words) sit on short gated trees and launch
early at FF.

Each SRAM clock pin now has a driver of its own (``BUFx12f``) placed at the pin, fed from a net
some levels above the nearest leaf of the register tree (``cts_repair.tcl``). The level trades
write-side hold at FF against read-side hold at SS, because the read data leaves the SRAM 109 ps
after its clock at every corner (218 ps derated by half) while the capture registers' clock is
late at SS:

==========  =====================================  ================================================
run         SRAM clock pin                         result
==========  =====================================  ================================================
part-       three levels above the leaf            2,000 hold buffers still in front of the write
route-5                                            pins, up to 107% dense in 4 um bins; detailed
                                                   route stopped in its second pass at about 1,980
                                                   markers, all at the write-data bands
part-       five levels (the register tree's root) SRAMs clocked before the staging registers, but
route-6                                            400 hold buffers moved to the read-data band
                                                   (SS); stopped at global route
part-       four levels, and two sites of padding  hold buffers 4,974 (5.4% of cell area); global
route-7     on every cell of an SRAM data path     route without overflow, setup -0.5 ps, hold
                                                   +7.9 ps (FF) on its estimate; detailed route
                                                   3,843 markers after the second pass, then
                                                   stopped to cap its passes
part-       the database of part-route-7, detailed 242 markers after the sixth and last pass
route-8     route capped at six passes
==========  =====================================  ================================================

The router's markers of run *part-route-8* fell by pass as follows::

    [INFO DRT-0199]   Number of violations = 15786.
    [INFO DRT-0199]   Number of violations = 3843.
    ...
    [INFO DRT-0199]   Number of violations = 527.
    [INFO DRT-0199]   Number of violations = 312.
    [INFO DRT-0199]   Number of violations = 242.

All 242 lie at the two write-data bands (187 at the tile buffer, x 30 to 50 um and y 70 to 90 um,
and 27 at the query buffer, y 10 to 30 um): 84 end-of-line keep-outs, 60 shorts, 45 spacing and
the rest cut spacing. The route was still converging when it was stopped, which none of the
earlier routes did (run *part-route-2* stalled at 2,178).

Rows start 1 um from the SRAMs again. The 6 um halo of runs *part-route-3* and *part-route-4*
took 1,100 um2 of rows and did not help. The picture below is the global route of run
*part-route-7*: the SRAMs stand flush west, and the columns in front of their pin edges are the
padded SRAM data-path cells.

.. image:: kva_part_sram_pins.png
   :width: 100%

What was not run
----------------

Run *part-route-8* went on to the final stage and views without the ECO stage, so that the top
could be built on it. A detailed route with 20 passes and the ECO stage on its result have not
run on this database. The density in 4 um bins in front of the write-data bands is still 0.8 to
1.0 after the padding: the softmax staging registers (83 in one bin) fill it, not the hold
buffers.
