# IMPOST-KVA

IMPOST-KVA is the decode-attention engine of an HBM base die, in ASAP7 at 1.0 GHz. One engine
serves eight pseudo-channels. The top level (`kva_top`) holds eight identical hardened partitions
(`kva_part`), each of which streams FP8 keys and values from its own pseudo-channel through 32
multiply lanes, turns scores into base-2 softmax weights and accumulates 32-bit fixed-point partial
outputs. The top broadcasts the query, merges the eight partial results of each head by shift and
add and returns BF16 results. It is about 502,000 cells as routed and placed (eight partitions of
56,357 in run part-route-4 and about 51,000 at the top in run top-place-3) and 24 SRAMs, about
twice the planned 225,000 cells.

![kva_part routed, with routing markers left (run part-route-4)](runs/kva_part_route4.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the verification plan is in
[doc/verification.rst](doc/verification.rst).

## Status

At the commit that carries this file, the RTL of both levels is complete and passes every run of
the top-level testbench, with 100% of lines and over 99% of branches covered at both levels.
`kva_part` has been routed once to a GDS with the router stopped after five passes, so its layout
still has routing markers (run part-route-4). `kva_top` has been taken through global placement
with the partitions as blocks; its legalization still fails (runs top-place-3 and top-place-4), and
it has no clock tree or routing yet. Nothing is signed off: every miss of the sign-off
command and of the project's own checks stands in `signoff/pending`. The full sign-off run of
`kva_part` on run part-route-4 passes 23 checks (equivalence, crossings, clocks, electrical, grid,
IR drop, gate-level simulation, coverage, mutants and the rest) and fails routing, DRC, LVS and
slack, all from the unfinished route at the SRAM write-data pins and a missing ECO stage. Its
figures are recorded in `runs/signoff.csv`, written by `signoff run --record`. The
sign-off run of `kva_top` passes bench, coverage, mutants, size and design, fails gate-level
simulation (below), and cannot run its layout checks.

The RTL is not frozen. Two changes are still due, each named by a failing check: the partition's
`po_last` output has no reset and stays unknown after reset (`scripts/reset_x_sim.py`), and the
read-request sequencer's conversion-credit assertion fails from a random start before the reset
reaches it (sign-off `gatesim`). The partition's die and core (183.168 by 99.36 um and 180.576 by
97.2 um) give 53.0% for the synthesized netlist but 55.3% once scan flops are in, so the core will
grow by about 4% with the freeze.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lane-cycles a token-head | at most 256 | 8.0000 x 32 = 256 | bench `test=workload` |
| step time against its formula | within 16 cycles | 40,181 against 40,181 | bench `test=step_time` |
| line and branch coverage | at least 90% | top 100% and 99.3%, partition 100% and 99.5% | sign-off `coverage` |
| partition cells at synthesis | about 26,000 (planned), at most 78,000 | 49,206 | sign-off `size`, part-route-4 |
| top cells at synthesis, partitions aside | about 17,000 (planned), at most 51,000 | 42,559 | sign-off `size` |
| partition utilization | 53% | 55.3% with scan flops, 53.0% before (miss) | part-route-4 |
| plain channels between partitions | at most 12 um | 0 um (rows abut) on the previous floorplan; top not yet re-measured | `scripts/check_channels.tcl` |
| SLVT share at each level | at most 32% | partition 0.37% routed, top 0% at global placement | part-route-4, top-place-3 |
| hold-buffer area at each level | under 8% of cell area | partition 6.97% routed; top not repaired yet | part-route-4 |
| read latency, pin to farthest partition's first register | at most 5 cycles | 3 cycles on every channel, on the previous floorplan's netlists | `scripts/check_read_latency.tcl` |
| H-tree tap skew at SS and FF | at most 15 ps | not built | |
| core skew, insertion delay | 100 ps, 595 ps | partition alone 82.6 ps, 219 to 302 ps at SS from its clock pin; through the hierarchy not built | part-route-4 |
| partition setup and hold, extracted, `func` | no negative slack | setup -18.7 ps (SS), hold -0.3 ps (FF), -5.2 ps (SS) | part-route-4 |
| partition detailed route | no marker | 4,744 markers after five passes, all at the SRAM write-data pins | part-route-4 |
| `kva_top` setup at SS, global placement | none set for this stage | WNS -56.5 ps, TNS -524.5 ps | top-place-3 |
| static IR drop | 1.0% partition, 2.0% top | partition 0.26% (1.8 mV); top not run | sign-off `ir`, part-route-4 |
| setup and hold in `func` and `shift` at SS, TT and FF, extracted | no negative slack | partition setup -18.7 ps (8 endpoints, SS), hold -7.2 ps (one port input, SS); top not run | sign-off `slack`, part-route-4 |
| scan shift through every chain | every bit | partition 4 chains and top 41 chains pass on the previous floorplan's netlists | `scripts/scan_shift_sim.py` |
| no control output unknown after reset | none | top passes; partition fails (`po_last`) on the previous floorplan's netlists | `scripts/reset_x_sim.py` |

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
| `make test` | what CI runs: tool check, model self-test, case files, unit benches, the bench under `signoff` at both levels, `kva_part` through global placement with its checks, and `signoff run --early` at both levels |
| `make bench` | the twelve runs of the top-level testbench, outside `signoff` |
| `make unit` | the unit benches of the alignment tree, the merge, the register port and the stations |
| `make model-test` | the reference model against exact arithmetic |
| `make cases` | regenerates the case files in `tests/cases/` from the model |
| `make part-place` | synthesis, floorplan and placement of `kva_part` |
| `make top-gpl` | `kva_top` through global placement with the partitions as blocks |
| `make part-views` | the partition through clock tree, routing, GDS and its views for the top |
| `make top-place` | `kva_top` through detailed placement with the partitions as blocks |
| `make signoff` | both levels to GDS, `signoff run` at each level, then the project's own checks (below) |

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

The build folder is `build/`. Every stage reruns when the content of its inputs changes. Note that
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
| `doc/` | specification, interface, review table, verification plan and budgets |
| `runs/` | the run table and a record of each run that decided something |
