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

At the top's south edge the same minimum of 0 costs hold delay on every read-beat and request
input. The budget counts from the register nearest the mean clock arrival, about 490 ps at SS,
and the 5% derate then sets the capture clock about 50 ps after the launch, so each input needs
about 50 ps of data delay at SS. The top's hold repair uses the kit's hold cells (``HB1xp67`` to
``HB4xp67``) for it, which the platform bars by default. With ``BUFx2`` the read beats took about
four buffers a bit and 8.45% of the top's cell area, against 4.28% with the hold cells (runs
*top-cts-8* and *top-cts-9*, after the tree).

Port groups
-----------

The external delays of the partition's ports in mode ``func``, as its SDC and its sign-off
configuration carry them from run *part-route-12* on. The broadcast, ``rst_n`` and three of the
output groups take the rebudgeted figures of the last section.

==================================================  ===  ========  ========  =========  =======================
ports                                               dir  func max  func min  shift max  reason
==================================================  ===  ========  ========  =========  =======================
``rd_data``                                         in   400 ps    -10 ps    4,000 ps   spine read station
``rd_valid``, ``rd_tag``                            in   400 ps    0         4,000 ps   spine read station
``req_data``                                        out  400 ps    0         4,000 ps   spine request station
``req_valid``                                       out  480 ps    0         4,000 ps   spine request station
``req_ready``                                       in   400 ps    0         4,000 ps   registered ready
``bc_data``, ``bc_addr``, ``bc_valid``, ``bc_sel``  in   800 ps    10 ps     4,000 ps   broadcast station
``po_data``, ``po_last``                            out  400 ps    0         4,000 ps   spine record station
``po_valid``                                        out  480 ps    0         4,000 ps   spine record station
``po_ready``                                        in   400 ps    0         4,000 ps   registered ready
``part_busy``                                       out  480 ps    0         4,000 ps   status station
``part_err``                                        out  400 ps    0         4,000 ps   status station
``rst_n``                                           in   480 ps    0         4,000 ps   reset pipeline flop
``scan_en``, ``scan_in``                            in   400 ps    0         4,000 ps   scan, 40% of the period
``scan_out``                                        out  400 ps    0         4,000 ps   scan, 40% of the period
==================================================  ===  ========  ========  =========  =======================

The broadcast inputs were first given 840 ps, which left the partition no window for hold. After
the tree of run *part-route-12* (placement parasitics), every one of the 74 broadcast inputs had
less setup slack than its hold miss, by up to 13.9 ps (``bc_valid``, setup +4.5 ps at SS, hold
-18.4 ps at FF), and ``bc_data[2]`` had +33.9 ps of setup against -39.4 ps of hold at SS. The
period less 840 ps, the uncertainty and the register's setup and hold leaves about 80 ps, and the
5% derates take about 50 ps of it on the two clock paths of a port check (the reference
register's and the port register's, about 260 ps each at SS, with no common path credited through
an input delay). Hold repair leaves such an endpoint as it is, and after the ECO of run
*part-eco-3* setup was -83.2 ps at SS on these inputs. The budget is now 800 ps, the latest flat
arrival of 801 ps rounded down, with a minimum of 10 ps, the earliest flat arrival of 12.4 ps at
FF rounded down. That gives each input 40 ps more for setup and 10 ps less to repair for hold.

The partition's ``rst_n`` is already synchronized and pipelined by the top, so it is an ordinary
synchronous input. In mode shift every port gets 40% of the 10 ns period, and ``scan_en`` is held
at 1 by case analysis, so it has no budget there. The earliest arrival in mode shift is 0 on
every input, as the sign-off limits require, although the broadcast inputs arrive over the same
stations, wires and clock tree as in func. Their hold at FF in shift is therefore about 10 ps
below func's, and with the 800 ps budget the window is narrow: a path from a broadcast input must
take at least 32.8 ps at FF and at most 86.4 ps at SS (run *part-eco-6*). The resizer's one step,
a buffer, costs more setup than these paths have, so the partition's ECO repairs hold against
the lower of the two modes' earliest arrivals with a repair of its own
(``flow/scripts/hold_window.tcl``), which chooses threshold voltages on each path and at most one
small buffer. Since run *part-eco-8* hold and setup meet in both modes at every corner (record
*kva_part hold in shift on the broadcast inputs*).

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 10 fF, which stands for
the wire to the spine station and the station flop's pin.

Sign-off entries
----------------

The budgets above, as entries of the partition's sign-off configuration::

    [[timing.port]]
    name = ["bc_data*", "bc_addr*", "bc_valid", "bc_sel"]
    modes = ["func"]
    input_ns = [0.01, 0.80]

    [[timing.port]]
    name = "rd_data*"
    modes = ["func"]
    input_ns = [-0.01, 0.40]

    [[timing.port]]
    name = "rst_n"
    modes = ["func"]
    input_ns = [0.0, 0.48]

    [[timing.port]]
    name = ["rd_valid", "rd_tag*", "req_ready", "po_ready"]
    modes = ["func"]
    input_ns = [0.0, 0.40]

    [[timing.port]]
    name = ["req_valid", "po_valid", "part_busy"]
    modes = ["func"]
    output_ns = [0.0, 0.48]

    [[timing.port]]
    name = ["req_data*", "po_data*", "po_last", "part_err"]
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

``scripts/flat_timing.sh`` links the final netlists of both levels in OpenSTA, reads the sign-off
command's extracted parasitics of each level (the partition's once for each instance) and reports,
for every partition pin, the latest and the earliest arrival at its inputs and the required time
at its outputs, measured from that partition's mean clock arrival. It ran on run *top-route-3*
with the partitions of run *part-eco-2*. The top in that run has only one detailed-route pass and
no slew repair, so its wires are slower than a finished top's, and the budgets below lean to the
top's side.

Every crossing between the top and a partition meets setup and hold in both modes at both corners.
The tightest are 77.8 ps of setup at SS (``bc_data`` into ``u_pc0``) and 30.9 ps of hold at FF
(``po_data`` out of ``u_pc3``). The external delays, worst partition of each group, in mode
``func``:

===============  ===  ===========  ==============  ===========  =======================
group            dir  budget, ps   latest SS, ps   earliest FF  new budget, ps
===============  ===  ===========  ==============  ===========  =======================
``bc_data``      in   400          801.0           12.4         800, minimum 10
``bc_addr``      in   400          621.4           23.3         800, minimum 10
``bc_valid``     in   400          629.9           100.0        800, minimum 10
``bc_sel``       in   400          508.0           49.5         800, minimum 10
``rd_data``      in   400          345.0           -2.5         400, minimum -10
``rd_tag``       in   400          189.9           3.4          400
``rd_valid``     in   400          294.5           4.6          400
``req_ready``    in   400          343.1           61.7         400
``po_ready``     in   400          258.4           32.3         400
``rst_n``        in   400          434.0           27.4         480
``req_valid``    out  400          436.2                        480
``po_valid``     out  400          420.4                        480
``part_busy``    out  400          413.1                        480
``part_err``     out  400          355.7                        400
``req_data``     out  400          198.3                        400
``po_data``      out  400          221.8                        400
``scan_en``      in   400          989.4           149.9        see below
``scan_in``      in   400          1,028.2         67.6         see below
``scan_out``     out  400          1,127.0                      see below
===============  ===  ===========  ==============  ===========  =======================

The broadcast groups come from the south strip and cross up to four partition rows, so their
external delay is about twice the first budget. Inside the partition they need little: the worst
``bc_data`` path spends about 90 ps from the pin to its register (970 ps less about 800 ps
outside and the 77.8 ps of slack). An 800 ps budget leaves the partition 170 ps. ``rst_n``, ``req_valid``,
``po_valid`` and ``part_busy`` run to or from the spine's stations at the far end of a row, and
480 ps leaves the partition 490 ps, which its flop and port buffer use less than a fifth of.
``rd_data`` arrives 2.5 ps ahead of the partition's mean clock at FF, so its minimum input delay
becomes -10 ps, which gives the partition's hold repair that margin.

The scan ports keep 40% of the shift period. In mode ``func`` their wires from the west edge are
as long as a row and carry no repeater yet, so the flat figures there say more about the top's
missing slew repair than about a budget. The top's own sign-off ``slack`` check reads the same
paths (``scan_in[15]`` to ``u_pc3/scan_in[3]``).

The partition's SDC and sign-off configuration carry the new budgets from run *part-route-12*
on (see Port groups). The partition of run *part-eco-2* was built and signed off with the first
budget of 400 ps on every port.

Budgets against the latest flat timing
--------------------------------------

The table below sets each port group's budget in mode ``func`` (from the partition's sign-off
configuration) beside the latest flat timing: the routed top of run *top-final-12* (no top ECO)
with the partitions of run *part-eco-11*, on the sign-off command's extracted parasitics of both
levels. "External SS" is what the top takes, the worst partition's latest arrival at an input or
the period less the uncertainty and the earliest required time at an output, from that
partition's mean clock arrival. "Earliest FF" is the earliest arrival at an input. The slack
columns are the worst setup and hold slack of any path through the group's pins, over all eight
partitions. ``scripts/budget_table.py`` writes the table from the reports of
``scripts/flat_timing.sh``, and ``make signoff`` writes it to ``build/flat_timing/budgets.rst``.

.. Generated by scripts/budget_table.py from the flat timing of run top-final-12; figures in ps.

=============  ===  ==========  ==========  ===========  ===========  ========  ========  =======  =======
group          dir  budget max  budget min  external SS  earliest FF  setup SS  setup FF  hold SS  hold FF
=============  ===  ==========  ==========  ===========  ===========  ========  ========  =======  =======
``bc_addr``    in   800.0       10.0        223.0        7.2          622.2     811.8     125.9    38.2
``bc_data``    in   800.0       10.0        373.7        5.4          514.9     743.7     115.7    36.8
``bc_sel``     in   800.0       10.0        170.4        11.5         672.9     836.2     131.4    41.7
``bc_valid``   in   800.0       10.0        194.4        15.3         649.5     832.5     128.3    46.6
``part_busy``  out  480.0       0.0         282.2                     437.6     653.0     162.9    85.2
``part_err``   out  400.0       0.0         279.6                     434.6     662.9     133.0    61.6
``po_data``    out  400.0       0.0         252.5                     495.1     718.1     91.5     54.5
``po_ready``   in   400.0       0.0         221.4        15.3         559.6     785.5     178.9    66.6
``po_valid``   out  480.0       0.0         369.3                     337.7     635.9     252.7    120.5
``rd_data``    in   400.0       -10.0       377.7        2.9          473.2     734.7     128.5    57.2
``rd_tag``     in   400.0       0.0         184.7        5.1          609.3     799.8     156.1    53.6
``rd_valid``   in   400.0       0.0         278.6        18.3         519.9     746.3     190.5    70.2
``req_data``   out  400.0       0.0         228.1                     534.9     745.7     82.1     47.3
``req_ready``  in   400.0       0.0         283.6        41.7         486.0     750.3     245.0    101.0
``req_valid``  out  480.0       0.0         458.0                     311.5     620.0     238.3    126.0
``rst_n``      in   480.0       0.0         551.3        67.4         251.3     542.1     264.3    114.0
``scan_en``    in   400.0       0.0         992.7        138.0        2,411.8   2,899.0   308.7    166.9
``scan_in``    in   400.0       0.0         756.8        68.9         19.8      214.7     138.8    90.2
``scan_out``   out  400.0       0.0         721.3                     37.3      213.1     302.3    189.7
=============  ===  ==========  ==========  ===========  ===========  ========  ========  =======  =======

Every functional crossing meets setup and hold at both corners. The least setup slack is 251.3 ps
at SS on ``rst_n`` into ``u_pc4`` and the least hold slack 36.8 ps at FF on ``bc_data`` into
``u_pc6``. The top stays within every functional budget but one: ``rst_n`` takes 551.3 ps into
``u_pc4`` against its 480 ps, and its crossing still meets with 251.3 ps of setup slack, since the
partition's pipeline flop needs little of its share. Raising that budget would change the
partition's constraints and need the partition built and signed off again, so it is not done.

The scan groups take more than their 400 ps in mode ``func``: ``scan_in`` arrives at 756.8 ps
(into ``u_pc7``) and ``scan_out`` needs 721.3 ps (from ``u_pc6``), and both still meet setup, by
19.8 ps and 37.3 ps. These are paths along the scan chains at the functional period, which the
design never shifts at; in mode ``shift`` the period is 10 ns.

The budgets of the partition are not changed from this run.
