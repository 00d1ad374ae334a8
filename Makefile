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
	bash tests/unit/run_merge.sh
	bash tests/unit/run_reg_port.sh
	bash tests/unit/run_station.sh
	bash tests/part/run.sh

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
