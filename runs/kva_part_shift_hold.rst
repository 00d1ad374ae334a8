kva_part hold in shift on the broadcast inputs
==============================================

Run *part-eco-6* missed hold in mode shift on the broadcast inputs: -7.5 ps at FF and -4.8 ps at
TT, 18 endpoints, all ``bc_data`` to ``u_bc_rx/config_data`` (sign-off ``slack``). The SDC gives
these inputs an earliest arrival of 10 ps in func and 0 ps in shift, and the flow's repairs read
func only.

The window
----------

The worst paths of that sign-off run, read from its timing reports (``bc_data[32]`` at FF in
shift, ``bc_data[61]`` at SS in func)::

    hold, FF, shift: the reference register's clock (early)   140.4 ps
                     port to pin, hold10338 and input40         26.2 ps  (2 x BUFx2)
                     config_data[32] clock (late) + 10 + 3.4   174.2 ps
                     slack                                      -7.5 ps
    setup, SS, func: reference (late) + 800 ps                1077.7 ps
                     port to pin, three BUFx2                   82.9 ps
                     config_data[61] clock (early) - 30 - 36  1166.1 ps
                     slack                                      +5.4 ps

So a path from a broadcast input must take at least 32.8 ps at FF and at most 86.4 ps at SS. One
``BUFx2`` takes about 12.5 ps at FF and 26 ps at SS, so three of them (about 37 ps and 81 ps) fit,
and two (about 25 ps at FF) do not. Hold does not depend on the period, so the fix is on the
flow's side: the repair must see shift's 0 ps.

Run *part-eco-7* (stopped during its route)
-------------------------------------------

The ECO set the broadcast inputs' earliest arrival to 0 ps (keeping the SDC's reference register)
before its hold repair. The resizer then found 73 endpoints under the 5 ps margin, worst -9.8 ps
on estimated wires, and inserted no buffer (RSZ-0064), since its one step, a buffer, would cost
more setup than any of these paths had. With the setup margin at -20 ps in a probe on the same
database, it inserted 39 buffers and left setup at -15.9 ps and hold at -2.2 ps.

Hold window repair
------------------

``flow/scripts/hold_window.tcl`` runs after the resizer in the partition's ECO. For each endpoint
that misses hold from a broadcast input, it takes the cells on the earliest path that drive that
path alone (a net of one load), tries every threshold voltage of each, then, where that is not
enough, one more ``BUFx2`` ahead of the pin with every threshold voltage again, and keeps the
choice with the most hold up to a 1 ps margin among those that leave at least 4 ps of setup. Probes
on the router's database of run *part-route-14*, estimated wires, 7 threads:

- A first version swapped masters and read the slacks at once. The same choice then read up to
  12 ps apart at different times: the swap leaves the cell's nets without parasitics until they
  are estimated again. Each swap now estimates the cell's nets again.
- With that, all 59 endpoints met hold and setup (40 buffers, none taken out); worst hold +0.01 ps
  and worst setup +1.95 ps over the block on estimates, with margins of 2 ps each.

Run *part-eco-8*
----------------

The partition's ECO with the window repair, on the router's database of run *part-route-14*
(7 threads, cores 8 to 14, beside the top's route). The resizer swapped 5 cells for setup and
again inserted no hold buffer. The window repair then found 50 endpoints under its margin with
the 0 ps arrival, kept 31 new buffers and left 14 endpoints short of hold on estimated wires, by
0.0 to 1.5 ps, each with every cell on its path already at the slowest threshold voltage and too
little setup for one more buffer (about 5 to 12 ps against the 14 ps or more that a ``BUFx2``
costs at SS)::

    config_data[30]  hold -3.4 -> -1.4 ps, setup 21.9 -> 11.7 ps
    config_data[60]  hold -0.0 -> -1.5 ps, setup 10.6 -> 11.3 ps
    port_addr[4]     hold -1.3 -> -1.2 ps, setup 14.8 ->  9.1 ps
    ... 11 more between -0.9 and -0.0 ps

Two of them read less hold after the repair than before: their paths share a driver with paths
that were changed later, whose new input pins load it differently.

==========  ==========  ==========  ==========  ==========================================
stage       setup, SS   hold, FF    time        note
==========  ==========  ==========  ==========  ==========================================
ECO         +0.9 ps     -1.4 ps     4,048 s     the ECO's own extraction, hold read with
                                                the 0 ps arrival; route clean after 7 passes
final       +0.9 ps     +5.3 ps     409 s       mode func; 54,312 cells, 6,678.6 um2, hold
                                                buffers 4.48%, SLVT 0.4%
views       n/a         n/a         157 s       SS, TT and FF, one session each
==========  ==========  ==========  ==========  ==========================================

Run *part-eco-9* repeated the ECO, final and views stages after a change to ``eco.tcl`` that the
partition does not use (the top's hold cells are freed for the hold repair only), on the same
7 threads: the window repair's lines, the router's marker counts (228, 121, 120, 10, 6, 6, 0),
the timing and the final netlist are the same as in run *part-eco-8*, whose sign-off stands for
it (ECO 3,387 s, final 349 s, views 137 s, beside the top's final stage and sign-off run).
