# IMPOST-KVA build and test

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: all test ci cases model-test unit bench signoff-rtl early clean

all: test

# Regenerate the case files from the reference model
cases:
	$(PYTHON) model/make_cases.py

# Check the reference model against exact arithmetic
model-test:
	$(PYTHON) model/test_model.py

# Run the unit benches
unit:
	bash tests/unit/run_align_tree.sh
	bash tests/unit/run_acc.sh
	bash tests/unit/run_pass_walker.sh
	bash tests/unit/run_merge.sh
	bash tests/unit/run_reg_port.sh
	bash tests/unit/run_station.sh
	bash tests/part/run.sh
	bash tests/part/run_guard.sh

# Run the top-level bench outside signoff
bench:
	bash tb/run.sh

# Run the bench under signoff at both levels
signoff-rtl:
	$(SIGNOFF) run signoff/kva_part.toml --only lock,design,bench
	$(SIGNOFF) run signoff/kva_top.toml --only lock,design,bench

include flow/flow.mk

# Run what CI runs
test ci:
	bash scripts/ci_test.sh

# Check the constraints of each level before routing
KVA_PART_GPL_ODB := build/flow/kva_part/results/asap7/kva_part/base/3_3_place_gp.odb
KVA_TOP_SYNTH := build/flow/kva_top/results/asap7/kva_top/base/1_2_yosys.v

.PHONY: part-early top-early
part-early: part-gpl
	$(SIGNOFF) run signoff/kva_part.toml --early $(KVA_PART_GPL_ODB) --out build/signoff/kva_part.early

top-early: top-synth
	$(SIGNOFF) run signoff/kva_top.toml --early $(KVA_TOP_SYNTH) -D views=build/flow/kva_part/views_placed \
	    --out build/signoff/kva_top.early

# Sign-off: both levels built to GDS with their hand-off views, the sign-off
# command at each level, and the checks that it does not make. The levels
# build side by side, the partition on 7 cores and the top on the other 8:
# the top's tree and routes read the partition's tree-stage views, and the
# partition's sign-off runs while the top routes. The project's own checks
# start as soon as what they read exists, on cores that the sign-off runs
# leave free: the partition's after its sign-off, the top's simulations on
# the partition's cores while the top's sign-off runs, flat timing after both
# sign-offs. Each own check reads the flow's final netlist, which is the
# netlist that the sign-off command writes from the same database. Every step
# runs, and the target fails if any of them failed.
KVA_OWN_PART = taskset -c $(KVA_PART_CPUS)
KVA_OWN_TOP = taskset -c $(KVA_TOP_CPUS)
KVA_SIGNOFF_LEVELS ?= KVA_PART_CPUS=8-14 KVA_PART_THREADS=7 KVA_TOP_CPUS=0-7 KVA_TOP_THREADS=8 \
    KVA_HANDOFF_PART_DEPS="part-views signoff-part" KVA_HANDOFF_TOP_DEPS="top-final signoff-top" \
    KVA_OWN_PART_DEPS=signoff-part KVA_OWN_TOP_SIMS_DEPS="top-final signoff-part" \
    KVA_OWN_TOP_DEPS="signoff-top handoff-top" KVA_OWN_FLAT_DEPS="signoff-part signoff-top"
KVA_PART_FINAL_V = $(KVA_PART_RESULTS)/6_final.v
KVA_TOP_FINAL_V = $(KVA_TOP_RESULTS)/6_final.v
# Alone, each group of own checks reads what the build tree holds; inside
# make signoff it waits for the steps named here.
KVA_OWN_PART_DEPS ?=
KVA_OWN_TOP_SIMS_DEPS ?=
KVA_OWN_TOP_DEPS ?=
KVA_OWN_FLAT_DEPS ?=

.PHONY: signoff signoff-all signoff-part signoff-top own-checks own-part own-top own-top-sims own-flat
signoff:
	$(MAKE) -j4 -k signoff-all $(KVA_SIGNOFF_LEVELS)

signoff-all: signoff-part signoff-top handoff own-checks

signoff-part: part-views
	taskset -c $(KVA_PART_CPUS) $(SIGNOFF) run signoff/kva_part.toml

signoff-top: top-final
	taskset -c $(KVA_TOP_CPUS) $(SIGNOFF) run signoff/kva_top.toml

own-checks: own-part own-top own-top-sims own-flat

# the partition's own checks, after its sign-off
own-part: $(KVA_OWN_PART_DEPS)
	$(KVA_OWN_PART) openroad -no_init -no_splash -exit scripts/check_utilization.tcl
	$(KVA_OWN_PART) $(PYTHON) scripts/scan_shift_sim.py kva_part --part $(KVA_PART_FINAL_V)
	$(KVA_OWN_PART) $(PYTHON) scripts/reset_x_sim.py kva_part --part $(KVA_PART_FINAL_V)

# the top's gate-level simulations, on the partition's cores once its
# sign-off is done
own-top-sims: $(KVA_OWN_TOP_SIMS_DEPS)
	$(KVA_OWN_PART) $(PYTHON) scripts/scan_shift_sim.py kva_top --part $(KVA_PART_FINAL_V) --top $(KVA_TOP_FINAL_V)
	$(KVA_OWN_PART) $(PYTHON) scripts/reset_x_sim.py kva_top --part $(KVA_PART_FINAL_V) --top $(KVA_TOP_FINAL_V)

# the checks of both final databases, on the top's cores after its sign-off
# and hand-off views
own-top: $(KVA_OWN_TOP_DEPS)
	KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb $(KVA_OWN_TOP) openroad -no_init -no_splash -exit scripts/check_channels.tcl
	$(KVA_OWN_TOP) openroad -no_init -no_splash -exit scripts/check_vt_share.tcl
	$(KVA_OWN_TOP) openroad -no_init -no_splash -exit scripts/check_hold_buffers.tcl
	KVA_TOP_NETLIST=$(KVA_TOP_FINAL_V) KVA_PART_NETLIST=$(KVA_PART_FINAL_V) \
	    $(KVA_OWN_TOP) sta -no_init -no_splash -exit scripts/check_read_latency.tcl
	mkdir -p build/own_checks
	for corner in slow fast; do \
	    KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_VIEWS) KVA_CORNER=$$corner KVA_TAP_SPEF=$(KVA_TOP_RESULTS)/6_final.spef \
	    KVA_REPORT=build/own_checks/tap_skew_$$corner.log \
	    $(KVA_OWN_TOP) openroad -no_init -no_splash -exit flow/scripts/report_tap_skew.tcl || exit 1; \
	done

# flat timing on the parasitics of both sign-off runs, two sessions at a time
# on the partition's cores
own-flat: $(KVA_OWN_FLAT_DEPS)
	KVA_CPUS=$(KVA_PART_CPUS) scripts/flat_timing.sh; status=$$?; \
	    $(PYTHON) scripts/budget_table.py build/flat_timing > build/flat_timing/budgets.rst || status=1; \
	    exit $$status
