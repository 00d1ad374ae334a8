# IMPOST-KVA

IMPOST-KVA is the decode-attention engine of an HBM base die, in ASAP7 at 1.0 GHz. One engine
serves eight pseudo-channels. The top level (`kva_top`) holds eight identical hardened partitions
(`kva_part`), each of which streams FP8 keys and values from its own pseudo-channel through 32
multiply lanes, turns scores into base-2 softmax weights and accumulates 32-bit fixed-point partial
outputs. The top broadcasts the query, merges the eight partial results of each head by shift and
add and returns BF16 results. It is about 500,000 cells as placed and routed (eight partitions of
54,312 in run part-eco-11 and 67,930 at the top in run top-final-12) and 24 SRAMs, about
twice the planned 225,000 cells.

![kva_top routed: eight partitions (orange), the spine, the channels and the south strip, scan flops in green and M5 straps in red (run top-final-12)](runs/kva_top_route12.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst), the verification plan is in
[doc/verification.rst](doc/verification.rst) and what the base die needs from the block, with its
hand-off views, is in [doc/integration.rst](doc/integration.rst).

## Status

At the commit that carries this file, the RTL of both levels is complete and passes every run of
the top-level testbench under the sign-off command. Its coverage check, which CI runs at both
levels, measures 100% of lines at both levels and 99.52% of branches at `kva_part` and 99.35% at
`kva_top` (commit b9e21a7's RTL and testbench). The design is not signed off as a whole:
`kva_top` is not, every miss of the sign-off command and of the project's own checks stands in
`signoff/pending`, and no `make signoff` from an empty build tree has run on the present flow.

`kva_part` is signed off. Built from synthesis by the present flow (runs part-place-8 to
part-eco-11, [runs/kva_top_route9.rst](runs/kva_top_route9.rst)), its full `signoff run` ends in
SIGNOFF PASS with 29 checks passed, gate-level simulation included, with setup +0.9 ps at SS and
hold +1.3 ps in both modes at every corner (figures in [runs/signoff.csv](runs/signoff.csv)). A
flow-only fan-out limit of 24 keeps wide nets such as the lane select local
([runs/kva_part_fanout.rst](runs/kva_part_fanout.rst)). The partition's timing ECO repairs hold
against the lower of the two modes' earliest arrivals, because a path from a broadcast input must
take at least 32.8 ps at FF and at most 86.4 ps at SS, a window that the resizer's one step (a
buffer) misses ([runs/kva_part_shift_hold.rst](runs/kva_part_shift_hold.rst)).

`kva_top` was last built by the present flow as runs top-place-32 and top-cts-17 (placement and
tree, [runs/kva_top_route10.rst](runs/kva_top_route10.rst)) and top-grt-23 to top-final-12 (global
route to final database, [runs/kva_top_route12.rst](runs/kva_top_route12.rst)), with the broadcast
unit's configuration snapshot placed in the strip beside the register file. The global route's
repair estimates the layers at the platform's values, M6 and M7 a little higher, and repairs
slew, setup and hold on them; then it repairs the bus and snapshot nets alone on the extracted
capacitance of the dense buses, in rounds that repeat while the estimate after each round's
incremental route still holds a pin over the margin, repairs setup and hold again and repairs
every net to the slew limit on those values. The global route leaves an overflow of 82 in single
cells, which the detailed router clears in 8 passes (64 minutes on 12 threads). The whole
`signoff run` on that final database, which has no top ECO, ends in SIGNOFF OPEN (figures in
[runs/signoff.csv](runs/signoff.csv)). Its 27 passing checks include DRC, LVS, routing, clocks, IR
drop (1.03% on VDD with the partitions' power), power, gate-level simulation and every function
check, and only `slack` and `electrical` are open. Hold meets at every corner. Setup misses by
33.9 ps at SS on 14 endpoints inside the merge, and slew exceeds 320 ps on 17 pins at SS, 11 at TT
and 19 at FF (worst 399.8 ps at FF), most of them loads of one net of the merge's select tree that
a long-wire repeater drives over 100 um, three quarters of it on M2 and M3. No pin of the
snapshot's wires is over the limit. The top's timing ECO, which repairs such misses on the routed
database, did not finish on run top-route-10, because its router's first pass reroutes about as
much as a full route (15,621 markers at 80%, run top-eco-5), so no routed top carries it.

Flat timing across both levels on run top-final-12 puts core skew at 62.4 ps and the latest
register at 574.1 ps at SS, within their limits, and every crossing between the top and a
partition meets. Hold meets everywhere; the merge's setup paths miss, and of the top's own ports
only `q_valid` misses its budget (by 10.4 ps at SS, counted from the mean clock arrival of both
levels' registers). The project's other checks pass on that run, the scan shift through all 41
chains and the reset simulation included.

RTL freeze was declared at commit 92da116. Since then an RTL change needs a reason from a report,
a review or a failing test, named in its commit. The top's RTL has changed twice since: each
broadcast station keeps its own configuration flags and `step_start` comes from a register (a
setup miss of run top-final-7), and the register port serves an access made in or just after a
core reset instead of dropping it, while the broadcast unit keeps a configuration snapshot so
that no register write waits for a query (commit b9e21a7, from testbench runs that fail on the
RTL before it). The partition's RTL has not changed. The partition's die is 190.512 by 99.36 um
and its core 187.92 by 97.2 um (18,266 um2), which the floorplan's 6,213.9 um2 of cells (scan
flops included) and 3,473.4 um2 of SRAMs fill to 53.03% (run part-route-11).

| target | limit | measured | run |
|---|---|---|---|
| throughput, lane-cycles a token-head | at most 256 | 8.0000 x 32 = 256 | bench `test=workload` |
| step time against its formula | within 16 cycles | 40,181 against 40,181 | bench `test=step_time` |
| line and branch coverage | at least 90% | top 100% and 99.35%, partition 100% and 99.52% | sign-off `coverage`, commit b9e21a7 |
| partition cells at synthesis | about 26,000 (planned), at most 78,000 | 49,064 | sign-off `size`, part-eco-8 |
| top cells at synthesis, partitions aside | about 17,000 (planned), at most 51,000 | 46,452 | sign-off `size`, top-final-12 |
| partition utilization | 53% | 53.03% with scan flops | `scripts/check_utilization.tcl`, part-eco-2 |
| plain channels between partitions | at most 12 um | 10.8 um on the final database | `scripts/check_channels.tcl`, top-final-12 |
| SLVT share at each level | at most 32% | partition 0.36% (part-eco-9), top 3.13% | `scripts/check_vt_share.tcl`, part-eco-9, top-final-12 |
| hold-buffer area at each level | under 8% of cell area | partition 4.48%, top 5.52% (5,534 cells) on the final databases | `scripts/check_hold_buffers.tcl`, part-eco-9, top-final-12 |
| read latency, pin to farthest partition's first register | at most 5 cycles | 3 cycles on every channel, final netlists | `scripts/check_read_latency.tcl`, top-final-12 |
| H-tree tap skew at SS and FF | at most 15 ps | 3.9 ps at SS, 3.6 ps at FF on the flow's extraction of the final database | `flow/scripts/report_tap_skew.tcl`, top-final-12 |
| core skew, insertion delay | 100 ps, 595 ps | core skew 62.4 ps at SS and 64.3 ps at FF in func, 52.2 ps and 56.0 ps in shift; latest register 574.1 ps at SS in func and 568.5 ps in shift, 382.9 ps at FF | `scripts/flat_timing.sh` on the sign-off parasitics, top-final-12 |
| partition setup and hold, extracted, every mode and corner | no negative slack | setup +0.9 ps at SS, hold +1.3 ps, in func and shift at SS, TT and FF | sign-off `slack`, part-eco-8 |
| partition detailed route | no marker | none after 12 passes, none after the ECO's route; sign-off routing, DRC and LVS pass | part-route-14, part-eco-8 |
| `kva_top` global route | no overflow | overflow 82 left to the detailed router after five extra iterations (miss), which clears it; setup +5.8 ps at SS and hold +1.9 ps at FF on the platform's layer values after its repairs | top-grt-23 |
| `kva_top` detailed route | no marker | none after 8 passes (64 min on 12 threads); sign-off `routing`, `drc` and `lvs` pass on the final database, which has no top ECO | top-route-12, top-final-12 |
| static IR drop | 1.0% partition, 2.0% top | partition passes (sign-off `ir`, part-eco-8); top 1.03% on VDD and 0.82% on VSS with 343.9 mW, the partitions included | sign-off `ir`, part-eco-8, top-final-12 |
| setup and hold in `func` and `shift` at SS, TT and FF, extracted | no negative slack | partition setup +0.9 ps, hold +1.3 ps; top setup -33.9 ps (SS, inside the merge, 14 endpoints; miss), hold +1.2 ps (FF, channel 4's read beat), with no top ECO | sign-off `slack`, part-eco-8, top-final-12 |
| flat timing across both levels, both corners and modes | every crossing meets | every top-to-partition crossing meets (setup 251.3 ps at SS, hold 36.8 ps at FF at the least); hold meets everywhere (+3.9 ps at FF at the least), and the top's own paths miss setup (-33.9 ps at SS inside the merge, and `q_valid` 10.4 ps short of its input budget) | `scripts/flat_timing.sh`, top-final-12 |
| scan shift through every chain | every bit | partition 4 chains, top 41 chains, on the final netlists (67 min for the top) | `scripts/scan_shift_sim.py`, part-eco-10, top-final-12 |
| no control output unknown after reset | none | passes on the final netlists of both levels | `scripts/reset_x_sim.py`, part-eco-10, top-final-12 |

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command that judges every level (`signoff help`). Only its verdict
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys with
  `read_slang`.
- Verilator 5 for the testbench and the unit benches, Icarus Verilog 13 for the scan and reset
  simulations of the netlists, and Python 3 with NumPy for the reference model.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs: tool check, model self-test, case files, unit benches, the bench, its mutants and its coverage under `signoff` at both levels, `kva_part` through global placement with its checks, and `signoff run --early` at both levels |
| `make bench` | the twelve runs of the top-level testbench, outside `signoff` |
| `make unit` | the unit benches of the alignment tree, the accumulator, the pass walker, the merge, the register port and the stations, and the partition smoke bench |
| `make model-test` | the reference model against exact arithmetic |
| `make cases` | regenerates the case files in `tests/cases/` from the model |
| `make part-place` | synthesis, floorplan and placement of `kva_part` |
| `make top-gpl` | `kva_top` through global placement with the partitions as blocks |
| `make part-eco` | the partition through clock tree and routing, then its timing ECO on the routed database, with the hold repair of the broadcast inputs' narrow window (`KVA_PART_ECO=0` leaves the ECO out) |
| `make part-views` | the partition through clock tree, routing, ECO, GDS and its views for the top |
| `make part-views-cts` | the partition's views after its clock tree, on estimated parasitics, which the top's tree, global route and detailed route read (`KVA_TREE_VIEWS`), so that they run while the partition routes |
| `make top-place` | `kva_top` through detailed placement with the partitions as blocks |
| `make top-route` | `kva_top` through its clock tree, global route with repair, and detailed route |
| `make top-eco` | the top's timing ECO on its routed database, on the routed partition's views (`KVA_TOP_ECO=0` leaves it out) |
| `make top-final` | the top's final database and the assembled GDS, timed with the routed partition's views |
| `make handoff` | the views that the base die takes from the final databases of both levels, in `build/handoff/` (`KVA_HANDOFF`) |
| `make signoff` | both levels to GDS with their hand-off views, `signoff run` at each level, then the project's own checks (below) |

The project's own checks cover what the sign-off command does not measure. Each prints its
figure and fails on a miss or when it cannot measure:

| script | target |
|---|---|
| `scripts/check_utilization.tcl` | partition utilization |
| `scripts/check_channels.tcl` | plain channels between partitions |
| `scripts/check_vt_share.tcl` | SLVT share at each level |
| `scripts/check_hold_buffers.tcl` | hold-buffer area at each level |
| `scripts/check_read_latency.tcl` | read latency in cycles |
| `flow/scripts/report_tap_skew.tcl` | H-tree tap skew at SS and FF |
| `scripts/flat_timing.sh` | flat timing of both levels with extracted parasitics, core skew, insertion delay and the partition port budgets |
| `scripts/scan_shift_sim.py` | a scan shift through every chain of the final netlists |
| `scripts/reset_x_sim.py` | a four-state Icarus simulation of the final netlists after reset |

The build folder is `build/`. Every stage reruns when the content of its inputs changes. A run
uses `KVA_CPUS` (cores, default 0-7) and `KVA_THREADS` (default 8); `KVA_PART_CPUS`,
`KVA_PART_THREADS`, `KVA_TOP_CPUS` and `KVA_TOP_THREADS` set them for one level. `make signoff`
builds the partition on cores 8-14 with 7 threads beside the top on cores 0-7 with 8, and starts
each of the project's own checks as soon as what it reads exists: the partition's after its
sign-off, the top's simulations on the partition's cores while the top's sign-off runs, and flat
timing after both sign-offs. `KVA_ROUTE_ITERATIONS` sets the partition's detailed-route passes
(default 20) and `KVA_TOP_ROUTE_ITERATIONS` the top's (default the same). On 7 threads the
partition's route took 1 h 37 min and its ECO 67 min (runs part-route-14 and part-eco-8), and on
8 threads the top's route took 3 h 39 min (run top-route-5), on 12 threads 2 h 26 min (run
top-route-7) and on 14 threads 2 h 21 min (run top-route-8). On the present build machine the
partition's route took 44 min and its ECO 25 min (runs part-route-15 and part-eco-11), and the
top took 2 h 13 min from floorplan to final database, of which the global route took 57 min on 8
threads and the detailed route 55 min on 12 threads (runs top-grt-21 and top-route-10), without
the top's ECO. With the present repair the global route takes 2 h 35 min on 8 threads and the
detailed route 64 min on 12 (runs top-grt-23 and top-route-12). No `make signoff` has yet run from an empty build tree on this flow. Note that
`make -n` on a flow target is not a dry run: its recipes call make again, so the stage runner runs
and records the stage as done without building it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL: `common/` wrappers, `part/` the partition, `top/` the top level, `macros/` behavioural SRAM models |
| `tb/` | the top-level testbench |
| `tests/` | unit benches, the partition smoke bench, and the case files with their list |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow: configuration, stage scripts and Tcl hooks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `doc/` | specification, interface, review table, verification plan, budgets, floorplan and integration |
| `runs/` | the run table and a record of each run that decided something |
