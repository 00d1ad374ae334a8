kva_top strip density
=====================

The first detailed-routing pass of run *top-route-3* left 52,830 markers, 34,242 of the first
42,397 with a place in the south strip, most on M3 and M2, while its global route had reported no
overflow. The marker report of that run was not kept, so the strip was read on the tree-stage
database of run *top-cts-10*, which has the same floorplan and placement settings.

Cause
-----

The strip has room and tracks to spare. Its 42,000 cells fill 27% of it, and the worst cut across
it carries 1,049 wires against about 2,168 tracks (document *Floorplan and clocking*, section Top
level). The cells are not spread over it, though. The merge, the register port and the reset
synchronizers are held in a region of the upper 22.6 um of the strip, 57.5% full at global
placement, and repair, the hold cells and the repeaters moved off the partitions add to the same
band. ``flow/scripts/density_map.tcl`` counts cell area and pins in 5.4 um bins and
``flow/scripts/heat_png.py`` draws them (black is over 40 pins per um2)::

    run            strip bins over 70% full   hottest bin      most pins per um2
    top-cts-10     98                         104%             48.8
    top-place-24   9                          89%              23.1

.. image:: kva_top_strip_pins_cts10.png
   :alt: pins per um2 in the south strip, run top-cts-10

At 10.8 um bins the hottest reach 99% and 39 pins per um2. Pin access on M2 and M3 in those bins
is what the global router's reserves of 0.25 on M2 and 0.1 on M3 did not count.

Spreading the strip in global placement
---------------------------------------

A station band of 12 um instead of 24 gave the strip logic a region of 34.6 um (32% full), and the
placement density went from 0.60 to 0.50 with a site of padding. Global placement did not finish
on it:

==============  ==============================================================  ==================
run             change                                                          result
==============  ==============================================================  ==================
top-place-18    band, density and padding                                       went back to a
                                                                                snapshot at 24.9%
                                                                                overflow (75% in
                                                                                the strip,
                                                                                GPL-0999)
top-place-19    no return to a snapshot (``-disable_revert_if_diverge``)        GPL-0307
top-place-20    no timing-driven weights                                        GPL-0307
top-place-21    ``-skip_initial_place``                                         GPL-0307, the strip
                                                                                still starts at 97%
top-place-22    the stock step's ``-force_center_initial_place`` left out       GPL-0307
top-place-23    the scan stitch's placement taken to 2% overflow                GPL-0305 (NaN step)
top-place-24    the scan stitch's placement at 10%, the stock step moving no    setup -3,094.2 ps,
                cell                                                            TNS -975,086 ps
==============  ==============================================================  ==================

In every run the small regions (stations, spine rows) settled within 300 iterations while the
strip logic still overflowed by 75 to 95%, and the wire length then grew as it spread, which the
placer takes for divergence::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative
    to minimum,and the HPWL has significantly worsened.

Run *top-place-24* spread the strip evenly (picture below), but placed by wire length alone it
stretched small units such as ``u_bc_tx`` across the strip, and its worst path took 25 repeaters
to cross it. The change was taken back.

.. image:: kva_top_strip_pins_place24.png
   :alt: pins per um2 in the south strip, run top-place-24

Fix in this run
---------------

Run *top-place-25* keeps the placement of run *top-place-17* and legalizes every cell with a free
site on each side (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``), and the global router reserves
0.5 of M2, 0.3 of M3 and 0.2 of M4 and M5, so that the pin access that it left out is counted.
It is also the first top built on the partition abstract whose obstruction is one fixed box.
