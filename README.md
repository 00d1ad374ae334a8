# IMPOST-KVA

IMPOST-KVA is the decode-attention engine of an HBM base die, in ASAP7 at 1.0 GHz. One engine
serves eight pseudo-channels. The top level (`kva_top`) holds eight identical hardened partitions
(`kva_part`), each of which streams FP8 keys and values from its own pseudo-channel through 32
multiply lanes, turns scores into base-2 softmax weights and accumulates 32-bit fixed-point partial
outputs. The top broadcasts the query, merges the eight partial results of each head by shift and
add and returns BF16 results. As placed it is about 447,000 cells (eight partitions of 49,591 in
run part-place-3 and 49,433 at the top in run top-gpl-6) and 24 SRAMs, about twice the planned
225,000 cells.

![kva_part after placement (run part-place-3)](runs/kva_part_place.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in
[doc/design_review.rst](doc/design_review.rst) and the verification plan is in
[doc/verification.rst](doc/verification.rst).

## Status

At the commit that carries this file, the RTL of both levels is complete and passes every run of
the top-level testbench. `kva_part` has been placed at 1.0 GHz and `kva_top` has been taken through
global placement with the partitions as blocks. A trial of the partition's clock tree meets setup
at SS, and its global routing has no overflow but misses setup by 197.5 ps on wires into the SRAM
pin edges, so the partition floorplan is to be redrawn before detailed routing. No level has been
routed, and nothing is signed off. The RTL is not frozen.

| target | limit | measured | run |
|---|---|---|---|
| throughput, lane-cycles a token-head | at most 256 | 8.0000 x 32 = 256 | bench `test=workload` |
| step time against its formula | within 16 cycles | 40,177 against 40,177 | bench `test=step_time` |
| partition cells at synthesis | about 26,000 (planned), at most 78,000 | 49,209 | part-place-3 |
| top cells at synthesis, partitions aside | about 17,000 (planned), at most 51,000 | 41,836 | top-gpl-3 |
| `kva_part` setup at SS, placed | slack of at least -50 ps before the tree | WNS +20.9 ps, TNS 0 | part-place-3 |
| `kva_top` setup at SS, global placement | none set for this stage | WNS -233.5 ps, TNS -16,533 ps (request outputs, before repair) | top-gpl-6 |
| partition utilization | 53% | 53.9% at synthesis, 56.4% placed | part-place-3 |
| plain channels between partitions | at most 12 um | 0 um (rows abut), not measured by a check | top-gpl-3 |
| SLVT share at each level | at most 32% | partition 1.4% at global route, top 0% at global placement | part-grt-6, top-gpl-6 |
| read latency, pin to farthest partition's first register | at most 5 cycles | 3 cycles by construction, not measured | |
| H-tree tap skew at SS and FF | at most 15 ps | not built | |
| core skew, insertion delay | 100 ps, 595 ps | partition alone: 63 ps, 215 to 279 ps from its clock pin; through the hierarchy not built | part-cts-3 |
| hold-buffer area at each level | under 8% of cell area | partition 6.7%, top not run | part-grt-6 |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| setup and hold in `func` and `shift` at SS and FF | no negative slack | not run after routing | |

## Tools

The project needs these tools, all installed on the build machine:

- `signoff`, the sign-off command that judges every level (`signoff help`). Only its verdict
  SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD, OpenSTA and Yosys with
  `read_slang`.
- Verilator 5 for the testbench and the unit benches, and Python 3 with NumPy for the reference
  model.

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
| `make part-cts`, `make part-grt` | the partition's clock tree and global routing (trial stages) |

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
