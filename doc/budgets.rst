IMPOST-KVA port budgets
=======================

Every port of ``kva_part`` is registered on both sides of the partition edge. A path that
crosses the edge starts at a spine station flop in ``kva_top`` and ends at the partition's port
flop, or starts at a partition flop and ends at a spine station, and both flops run on ``clk``
from taps of the same H-tree. The period is shared between the two sides, and this page gives you
each side's share and why it is enough.

Budget of one crossing
----------------------

Of the 1,000 ps period, 30 ps go to the setup uncertainty, which leaves 970 ps. The side that
does not hold the port gets 400 ps, written as the external delay of the port, and the side that
holds it gets the remaining 570 ps. External delays count from the mean clock arrival at the
registers, as the sign-off tool measures them.

The 400 ps outside the partition cover:

======================================================  =========
item                                                    worst, ps
======================================================  =========
station flop clock-to-output, slow corner, 5% derate    100
wire to the partition pin, up to 60 um, one repeater    100
skew between the top's registers and the partition's    60
station setup, for an output of the partition           30
======================================================  =========

That is 290 ps at most, which leaves 110 ps for repair and for the top's placement. The
clock-to-output is that of ``SDFHx1`` in the placed partition, up to 104 ps in run
*part-place-3* (see the run record *kva_part placement*).

Inside the partition, a port flop sits next to its pin, so an input needs a few micrometres of
wire and at most a hold buffer or two (about 100 ps with the flop's setup), and an output needs
the flop's clock-to-output and the wire to the pin (about 150 ps). Both fit well inside 570 ps.
The minimum external delay is 0 on every port, so hold is checked as if the far flop changed its
output at the very clock edge, which covers any skew between the two sides.

Port groups
-----------

==================================================  ===  ========  =========  =======================
ports                                               dir  func max  shift max  reason
==================================================  ===  ========  =========  =======================
``rd_data``, ``rd_valid``, ``rd_tag``               in   400 ps    4,000 ps   spine read station
``req_data``, ``req_valid``                         out  400 ps    4,000 ps   spine request station
``req_ready``                                       in   400 ps    4,000 ps   registered ready
``bc_data``, ``bc_addr``, ``bc_valid``, ``bc_sel``  in   400 ps    4,000 ps   broadcast station
``po_data``, ``po_last``, ``po_valid``              out  400 ps    4,000 ps   spine record station
``po_ready``                                        in   400 ps    4,000 ps   registered ready
``part_busy``, ``part_err``                         out  400 ps    4,000 ps   status station
``rst_n``                                           in   400 ps    4,000 ps   reset pipeline flop
``scan_en``, ``scan_in``                            in   400 ps    4,000 ps   scan, 40% of the period
``scan_out``                                        out  400 ps    4,000 ps   scan, 40% of the period
==================================================  ===  ========  =========  =======================

The partition's ``rst_n`` is already synchronized and pipelined by the top, so it is an ordinary
synchronous input. In mode shift every port gets 40% of the 10 ns period, and ``scan_en`` is held
at 1 by case analysis, so it has no budget there.

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, which stands for
the wire to the spine station and the station flop's pin.

Sign-off entries
----------------

The budgets above, as entries of the partition's sign-off configuration::

    [[timing.port]]
    name = ["rd_data*", "rd_valid", "rd_tag*", "req_ready", "bc_data*", "bc_addr*",
            "bc_valid", "bc_sel", "po_ready", "rst_n"]
    modes = ["func"]
    input_ns = [0.0, 0.40]

    [[timing.port]]
    name = ["req_data*", "req_valid", "po_data*", "po_last", "po_valid", "part_busy", "part_err"]
    modes = ["func"]
    output_ns = [0.0, 0.40]

    [[timing.port]]
    name = "*"
    modes = ["func", "shift"]
    input_pct = [0.0, 40.0]
    output_pct = [0.0, 40.0]

    [[timing.port]]
    name = "*"
    driver = "BUFx4_ASAP7_75t_R"
    load_ff = 10.0

Rebudgeting from flat timing
----------------------------

The budgets above are the first budgets. They are to be set again from ``scripts/flat_timing.sh``,
which links the final netlists of both levels in OpenSTA, reads each level's extracted
parasitics (the partition's once per instance) and reports, for every partition pin, the worst
arrival at its inputs and the required time at its outputs against the partition's own mean clock
arrival, at SS and FF. That needs the routed top, which does not exist yet, so the figures in
this page still rest on estimates. The routed partition alone (run *part-route-4*) meets its
400 ps input budgets with one exception: ``bc_addr[2]`` misses hold by 7.2 ps at SS and 1.8 ps at
FF, which the hold repair of the routed database is to mend.
