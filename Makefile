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
# command at each level, then the checks that it does not make. The levels
# build side by side, the partition on 7 cores and the top on the other 8:
# the top's tree and routes read the partition's tree-stage views, and the
# partition's sign-off runs while the top routes. Every step runs, and the
# target fails if any of them failed.
KVA_OWN_OPENROAD := $(KVA_PIN) openroad -no_init -no_splash -exit
KVA_OWN_STA := $(KVA_PIN) sta -no_init -no_splash -exit
KVA_SIGNOFF_LEVELS ?= KVA_PART_CPUS=8-14 KVA_PART_THREADS=7 KVA_TOP_CPUS=0-7 KVA_TOP_THREADS=8

.PHONY: signoff signoff-levels signoff-part signoff-top own-checks
signoff:
	failed=0; \
	$(MAKE) -j2 -k signoff-levels $(KVA_SIGNOFF_LEVELS) || failed=1; \
	$(MAKE) -k own-checks || failed=1; \
	exit $$failed

signoff-levels: signoff-part signoff-top handoff

signoff-part: part-views
	taskset -c $(KVA_PART_CPUS) $(SIGNOFF) run signoff/kva_part.toml

signoff-top: top-final
	taskset -c $(KVA_TOP_CPUS) $(SIGNOFF) run signoff/kva_top.toml

own-checks:
	$(KVA_OWN_OPENROAD) scripts/check_utilization.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb $(KVA_OWN_OPENROAD) scripts/check_channels.tcl
	$(KVA_OWN_OPENROAD) scripts/check_vt_share.tcl
	$(KVA_OWN_OPENROAD) scripts/check_hold_buffers.tcl
	$(KVA_OWN_STA) scripts/check_read_latency.tcl
	mkdir -p build/own_checks
	for corner in slow fast; do \
	    KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_VIEWS) KVA_CORNER=$$corner \
	    KVA_REPORT=build/own_checks/tap_skew_$$corner.log \
	    $(KVA_OWN_OPENROAD) flow/scripts/report_tap_skew.tcl || exit 1; \
	done
	KVA_CPUS=$(KVA_CPUS) scripts/flat_timing.sh
	$(PYTHON) scripts/scan_shift_sim.py kva_part --part build/signoff/kva_part/layout/final.v
	$(PYTHON) scripts/scan_shift_sim.py kva_top --part build/signoff/kva_part/layout/final.v \
	    --top build/signoff/kva_top/layout/final.v
	$(PYTHON) scripts/reset_x_sim.py kva_part --part build/signoff/kva_part/layout/final.v
	$(PYTHON) scripts/reset_x_sim.py kva_top --part build/signoff/kva_part/layout/final.v \
	    --top build/signoff/kva_top/layout/final.v
