# Physical design flow

KVA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KVA_FLOW := $(KVA_ROOT)/flow
KVA_BUILD ?= $(KVA_ROOT)/build/flow

# threads and cores of one run
KVA_THREADS ?= 8
KVA_CPUS ?= 0-7

# sources
KVA_PART_RTL ?= $(sort $(wildcard $(KVA_ROOT)/rtl/common/*.sv) $(wildcard $(KVA_ROOT)/rtl/part/*.sv))
KVA_TOP_RTL ?= $(sort $(wildcard $(KVA_ROOT)/rtl/common/*.sv) $(wildcard $(KVA_ROOT)/rtl/top/*.sv))

# Partition die and core in um. The core holds the cells, scan flops
# included, and macros at 53% (360 rows of 3,480 sites). Its height takes
# the two 64x256 buffers in one column with rows between their halos, whose
# rails join the straps over the buffers to the rest of the grid. The die is a whole number
# of 2.16 um in height and 0.432 um in width, so that every copy at the top
# keeps its pins and its SRAMs' pins on the routing tracks.
KVA_PART_DIE ?= 0 0 190.512 99.36
KVA_PART_CORE ?= 1.296 1.08 189.216 98.28

# Top die and core: two columns of four partitions with a 31 um spine and
# 10.8 um channels between the rows, over a 48.6 um south strip. The die's
# width puts its middle on an M5 track, where clk goes.
KVA_TOP_DIE ?= 0 0 414.072 480.6
KVA_TOP_CORE ?= 1.08 1.08 412.992 479.52

# The platform sets DONT_USE_CELLS itself, so it is given on the command line.
# DFFHQx4 has no scan twin. SLVT is kept out of synthesis and left to repair.
KVA_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
KVA_DONT_USE_SYNTH := $(KVA_DONT_USE) *_ASAP7_75t_SL

KVA_PART_WORK := $(KVA_BUILD)/kva_part
KVA_PART_RESULTS := $(KVA_PART_WORK)/results/asap7/kva_part/base
KVA_PART_STAMPS := $(KVA_PART_WORK)/stamps
KVA_TOP_WORK := $(KVA_BUILD)/kva_top
KVA_TOP_RESULTS := $(KVA_TOP_WORK)/results/asap7/kva_top/base
KVA_TOP_STAMPS := $(KVA_TOP_WORK)/stamps
KVA_VIEWS ?= $(KVA_PART_WORK)/views

# The top is synthesized and placed against views of the placed partition,
# so that it can start before the partition is routed, and from the clock
# tree on it reads the views of the routed partition. Views given on the
# command line serve every stage.
ifeq ($(origin KVA_VIEWS),command line)
KVA_PLACE_VIEWS ?= $(KVA_VIEWS)
endif
KVA_PLACE_VIEWS ?= $(KVA_PART_WORK)/views_placed

# The top's tree, global route and detailed route read views of the
# partition after its tree, so that they run while the partition routes; the
# top's final stage reads the routed partition's views. Views given on the
# command line serve every stage.
ifeq ($(origin KVA_VIEWS),command line)
KVA_TREE_VIEWS ?= $(KVA_VIEWS)
endif
KVA_TREE_VIEWS ?= $(KVA_PART_WORK)/views_cts

# The top waits for the partition's views unless given views of its own.
KVA_TOP_DEPS ?= part-views-placed

# Target density of the strip logic's spread after global placement
# (top_spread.tcl)
KVA_TOP_SPREAD_DENSITY ?= 0.45

# Detailed-route passes. The top's count is set apart from the partition's,
# so that a shorter top route leaves the partition's stages as they are.
KVA_ROUTE_ITERATIONS ?= 20
KVA_TOP_ROUTE_ITERATIONS ?= $(KVA_ROUTE_ITERATIONS)

# The partition's timing ECO on the routed database, on unless 0 (see part-eco)
KVA_PART_ECO ?= 1

# Stages that run a recipe of several steps call this file again, so the
# settings travel in the environment.
export KVA_BUILD KVA_THREADS KVA_CPUS KVA_PART_ECO KVA_ROUTE_ITERATIONS KVA_TOP_ROUTE_ITERATIONS KVA_PART_RTL KVA_TOP_RTL KVA_VIEWS KVA_PLACE_VIEWS KVA_TREE_VIEWS KVA_TOP_DEPS
export KVA_PART_DIE KVA_PART_CORE KVA_TOP_DIE KVA_TOP_CORE KVA_TOP_SPREAD_DENSITY

KVA_RUN_STAGE := $(KVA_FLOW)/stage.sh
KVA_PIN := taskset -c $(KVA_CPUS)

# Each level's stages take their own cores and threads, so that the levels
# can run side by side (make -j2); both default to KVA_CPUS and KVA_THREADS.
KVA_PART_CPUS ?= $(KVA_CPUS)
KVA_PART_THREADS ?= $(KVA_THREADS)
KVA_TOP_CPUS ?= $(KVA_CPUS)
KVA_TOP_THREADS ?= $(KVA_THREADS)
export KVA_PART_CPUS KVA_PART_THREADS KVA_TOP_CPUS KVA_TOP_THREADS

# Each ORFS call starts from a clean make environment, so that no variable of
# the including Makefile leaks into the flow.
KVA_ORFS_PART = env MAKEFLAGS= MAKELEVEL= taskset -c $(KVA_PART_CPUS) $(MAKE) --no-print-directory \
    -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(KVA_FLOW)/kva_part/config.mk WORK_HOME=$(KVA_PART_WORK) \
    NUM_CORES=$(KVA_PART_THREADS) KVA_ROOT=$(KVA_ROOT) \
    KVA_PART_RTL="$(KVA_PART_RTL)" KVA_PART_DIE="$(KVA_PART_DIE)" KVA_PART_CORE="$(KVA_PART_CORE)"

KVA_ORFS_TOP = env MAKEFLAGS= MAKELEVEL= taskset -c $(KVA_TOP_CPUS) $(MAKE) --no-print-directory \
    -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(KVA_FLOW)/kva_top/config.mk WORK_HOME=$(KVA_TOP_WORK) \
    NUM_CORES=$(KVA_TOP_THREADS) KVA_ROOT=$(KVA_ROOT) KVA_VIEWS=$(KVA_PLACE_VIEWS) \
    KVA_TOP_RTL="$(KVA_TOP_RTL)" KVA_TOP_DIE="$(KVA_TOP_DIE)" KVA_TOP_CORE="$(KVA_TOP_CORE)"

KVA_OPENROAD = $(KVA_PIN) openroad -no_init -no_splash -threads $(KVA_THREADS) -exit
KVA_OPENROAD_PART = taskset -c $(KVA_PART_CPUS) openroad -no_init -no_splash -threads $(KVA_PART_THREADS) -exit
KVA_OPENROAD_TOP = taskset -c $(KVA_TOP_CPUS) openroad -no_init -no_splash -threads $(KVA_TOP_THREADS) -exit

.PHONY: part-synth part-floorplan part-gpl part-place part-views-placed top-synth top-floorplan top-gpl

# kva_part synthesis
part-synth:
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/synth.key $(KVA_PART_RTL) \
	    $(KVA_FLOW)/kva_part/config.mk $(KVA_FLOW)/kva_part/synth.mk \
	    $(KVA_ROOT)/constraints/kva_part_func.sdc \
	    "=dont_use=$(KVA_DONT_USE_SYNTH)" -- \
	    $(KVA_ORFS_PART) DONT_USE_CELLS="$(KVA_DONT_USE_SYNTH)" clean_synth synth

# kva_part floorplan: pins, macros, scan flops, taps, grid
part-floorplan: part-synth
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/floorplan.key $(KVA_PART_RESULTS)/1_2_yosys.v \
	    $(KVA_FLOW)/kva_part/config.mk $(KVA_FLOW)/kva_part/floorplan.mk \
	    $(KVA_ROOT)/constraints/kva_part_func.sdc \
	    $(KVA_FLOW)/scripts/part_pins.tcl $(KVA_FLOW)/scripts/part_macros.tcl \
	    $(KVA_FLOW)/scripts/part_pdn.tcl $(KVA_FLOW)/scripts/scan_swap.tcl $(KVA_FLOW)/scripts/read_constraints.tcl \
	    "=die=$(KVA_PART_DIE)" "=core=$(KVA_PART_CORE)" "=dont_use=$(KVA_DONT_USE)" -- \
	    $(KVA_ORFS_PART) DONT_USE_CELLS="$(KVA_DONT_USE)" do-floorplan

# kva_part global placement with stitched chains, then the CI checks
part-gpl: part-floorplan
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/gpl.key $(KVA_PART_STAMPS)/floorplan.key \
	    $(KVA_FLOW)/kva_part/place.mk $(KVA_FLOW)/scripts/connect_supplies.tcl \
	    $(KVA_FLOW)/scripts/kva_libs.tcl $(KVA_FLOW)/scripts/scan_stitch.tcl $(KVA_FLOW)/scripts/ci_checks.tcl \
	    $(KVA_ROOT)/scripts/check_floorplan.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-gpl-run

.PHONY: kva-part-gpl-run
kva-part-gpl-run:
	$(KVA_ORFS_PART) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	KVA_ODB=$(KVA_PART_RESULTS)/3_3_place_gp.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc \
	    KVA_LEVEL=kva_part KVA_STAGE=gpl KVA_REPORT=$(KVA_PART_WORK)/reports/ci_gpl.log \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/ci_checks.tcl
	KVA_ODB=$(KVA_PART_RESULTS)/3_3_place_gp.odb KVA_CONFIG="$(wildcard $(KVA_FLOW)/kva_part/*.mk)" \
	    KVA_LEVEL=kva_part KVA_STAGE=gpl \
	    $(KVA_OPENROAD_PART) $(KVA_ROOT)/scripts/check_floorplan.tcl

# kva_part repair and detailed placement, then timing at both corners
part-place: part-gpl
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/place.key $(KVA_PART_STAMPS)/gpl.key \
	    $(KVA_FLOW)/scripts/report_timing.tcl $(KVA_FLOW)/scripts/connect_supplies.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-place-run

.PHONY: kva-part-place-run
kva-part-place-run:
	$(KVA_ORFS_PART) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	KVA_ODB=$(KVA_PART_RESULTS)/3_place.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc \
	    KVA_LEVEL=kva_part KVA_STAGE=place KVA_REPORT=$(KVA_PART_WORK)/reports/ci_place.log \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/ci_checks.tcl
	KVA_ODB=$(KVA_PART_RESULTS)/3_place.odb KVA_CONFIG="$(wildcard $(KVA_FLOW)/kva_part/*.mk)" \
	    KVA_LEVEL=kva_part KVA_STAGE=place \
	    $(KVA_OPENROAD_PART) $(KVA_ROOT)/scripts/check_floorplan.tcl
	KVA_ODB=$(KVA_PART_RESULTS)/3_place.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc \
	    KVA_REPORT=$(KVA_PART_WORK)/reports/timing_place.log \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/report_timing.tcl

# kva_part setup and hold repair on the placed database, then timing again
.PHONY: part-repair
part-repair: part-place
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/repair.key $(KVA_PART_STAMPS)/place.key \
	    $(KVA_FLOW)/scripts/report_timing.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-repair-run

.PHONY: kva-part-repair-run
kva-part-repair-run:
	$(KVA_ORFS_PART) DONT_USE_CELLS="$(KVA_DONT_USE)" do-3_6_place_repair_timing
	KVA_ODB=$(KVA_PART_RESULTS)/3_6_place_repair_timing.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc \
	    KVA_REPORT=$(KVA_PART_WORK)/reports/timing_repair.log \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/report_timing.tcl

# kva_part abstract of the placed partition: LEF once, Liberty in one
# session a corner, on estimated parasitics
KVA_VIEW_CORNERS := slow fast typical

part-views-placed: part-place
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/views_placed.key $(KVA_PART_STAMPS)/place.key \
	    $(KVA_FLOW)/scripts/write_views.tcl $(KVA_FLOW)/scripts/kva_libs.tcl "=corners=$(KVA_VIEW_CORNERS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-views-run \
	    KVA_VIEW_ODB=$(KVA_PART_RESULTS)/3_place.odb KVA_VIEW_SPEF= KVA_VIEW_DIR=$(KVA_PLACE_VIEWS)

.PHONY: kva-part-views-run
kva-part-views-run:
	mkdir -p $(KVA_VIEW_DIR)
	for corner in $(KVA_VIEW_CORNERS); do \
	    KVA_ODB=$(KVA_VIEW_ODB) KVA_SPEF=$(KVA_VIEW_SPEF) KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc \
	    KVA_CORNER=$$corner KVA_VIEWS=$(KVA_VIEW_DIR) \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/write_views.tcl || exit 1; \
	done

# kva_top synthesis, with the partition as a block
top-synth: $(KVA_TOP_DEPS)
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/synth.key $(KVA_TOP_RTL) $(KVA_PLACE_VIEWS)/kva_part.lef \
	    $(KVA_PLACE_VIEWS)/kva_part_slow.lib $(KVA_PLACE_VIEWS)/kva_part_fast.lib \
	    $(KVA_FLOW)/kva_top/config.mk $(KVA_FLOW)/kva_top/synth.mk \
	    $(KVA_ROOT)/constraints/kva_top_func.sdc \
	    "=dont_use=$(KVA_DONT_USE_SYNTH)" -- \
	    $(KVA_ORFS_TOP) DONT_USE_CELLS="$(KVA_DONT_USE_SYNTH)" clean_synth synth

# kva_top floorplan: partitions, pins, scan flops, taps, grid
top-floorplan: top-synth
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/floorplan.key $(KVA_TOP_RESULTS)/1_2_yosys.v \
	    $(KVA_FLOW)/kva_top/config.mk $(KVA_FLOW)/kva_top/floorplan.mk \
	    $(KVA_ROOT)/constraints/kva_top_func.sdc \
	    $(KVA_FLOW)/scripts/top_pins.tcl $(KVA_FLOW)/scripts/top_macros.tcl \
	    $(KVA_FLOW)/scripts/top_pdn.tcl $(KVA_FLOW)/scripts/scan_swap.tcl $(KVA_FLOW)/scripts/read_constraints.tcl \
	    "=die=$(KVA_TOP_DIE)" "=core=$(KVA_TOP_CORE)" "=dont_use=$(KVA_DONT_USE)" -- \
	    $(KVA_ORFS_TOP) DONT_USE_CELLS="$(KVA_DONT_USE)" do-floorplan

# kva_top global placement, then the CI checks
top-gpl: top-floorplan
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/gpl.key $(KVA_TOP_STAMPS)/floorplan.key \
	    $(KVA_FLOW)/kva_top/place.mk $(KVA_FLOW)/scripts/connect_supplies.tcl $(KVA_FLOW)/scripts/top_stitch.tcl \
	    $(KVA_FLOW)/scripts/top_spread.tcl "=spread=$(KVA_TOP_SPREAD_DENSITY)" $(KVA_FLOW)/scripts/top_ports.tcl \
	    $(KVA_FLOW)/scripts/kva_libs.tcl $(KVA_FLOW)/scripts/scan_stitch.tcl $(KVA_FLOW)/scripts/ci_checks.tcl \
	    $(KVA_ROOT)/scripts/check_floorplan.tcl $(KVA_FLOW)/scripts/report_timing.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-gpl-run

.PHONY: kva-top-gpl-run
kva-top-gpl-run:
	$(KVA_ORFS_TOP) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	KVA_ODB=$(KVA_TOP_RESULTS)/3_3_place_gp.odb KVA_SPREAD_DENSITY=$(KVA_TOP_SPREAD_DENSITY) \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/top_spread.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_3_place_gp.odb $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/top_ports.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_3_place_gp.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_STAGE=gpl KVA_VIEWS=$(KVA_PLACE_VIEWS) KVA_REPORT=$(KVA_TOP_WORK)/reports/ci_gpl.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/ci_checks.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_3_place_gp.odb KVA_CONFIG="$(wildcard $(KVA_FLOW)/kva_top/*.mk)" \
	    KVA_LEVEL=kva_top KVA_STAGE=gpl \
	    $(KVA_OPENROAD_TOP) $(KVA_ROOT)/scripts/check_floorplan.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_3_place_gp.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_PLACE_VIEWS) KVA_REPORT=$(KVA_TOP_WORK)/reports/timing_gpl.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/report_timing.tcl

# kva_part stages from the clock tree on read the backend configuration, which
# adds the tree and routing settings to the partition's own.
KVA_ORFS_PART_BACKEND = $(subst kva_part/config.mk,kva_part/backend.mk,$(KVA_ORFS_PART))
KVA_PART_REPORT_STAGE = KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/report_stage.tcl

.PHONY: part-cts part-grt part-route part-eco part-final

# kva_part pocket cleared, clock tree, SRAM clocks on the register tree, repair
part-cts: part-place
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/cts.key $(KVA_PART_STAMPS)/place.key \
	    $(KVA_FLOW)/kva_part/backend.mk $(KVA_FLOW)/kva_part/cts.mk \
	    $(KVA_FLOW)/scripts/cts_prepare.tcl $(KVA_FLOW)/scripts/cts_repair.tcl \
	    $(KVA_FLOW)/scripts/read_constraints_built.tcl $(KVA_FLOW)/scripts/report_stage.tcl \
	    "=dont_use=$(KVA_DONT_USE)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-cts-run

.PHONY: kva-part-cts-run
kva-part-cts-run:
	$(KVA_ORFS_PART_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" clean_cts do-4_1_cts do-4_cts
	KVA_ODB=$(KVA_PART_RESULTS)/4_cts.odb KVA_PARASITICS=placement \
	    KVA_REPORT=$(KVA_PART_WORK)/reports/timing_cts.log $(KVA_PART_REPORT_STAGE)

# kva_part abstract after the clock tree, on estimated parasitics. With
# these as KVA_VIEWS the top's tree can be built while the partition routes.
.PHONY: part-views-cts
part-views-cts: part-cts
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/views_cts.key $(KVA_PART_STAMPS)/cts.key \
	    $(KVA_FLOW)/scripts/write_views.tcl $(KVA_FLOW)/scripts/kva_libs.tcl "=corners=$(KVA_VIEW_CORNERS)" -- \
	    env KVA_TREE=1 $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-views-run \
	    KVA_VIEW_ODB=$(KVA_PART_RESULTS)/4_cts.odb KVA_VIEW_SPEF= KVA_VIEW_DIR=$(KVA_TREE_VIEWS)

# kva_part global routing with incremental repair
part-grt: part-cts
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/grt.key $(KVA_PART_STAMPS)/cts.key \
	    $(KVA_FLOW)/kva_part/route.mk $(KVA_FLOW)/scripts/grt_prepare.tcl \
	    $(KVA_FLOW)/scripts/grt_repair.tcl $(KVA_FLOW)/scripts/connect_supplies.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-grt-run

.PHONY: kva-part-grt-run
kva-part-grt-run:
	$(KVA_ORFS_PART_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" clean_route do-5_1_grt
	KVA_ODB=$(KVA_PART_RESULTS)/5_1_grt.odb KVA_PARASITICS=global_routing \
	    KVA_REPORT=$(KVA_PART_WORK)/reports/timing_grt.log $(KVA_PART_REPORT_STAGE)

# kva_part detailed routing and filler cells
part-route: part-grt
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/route.key $(KVA_PART_STAMPS)/grt.key "=iterations=$(KVA_ROUTE_ITERATIONS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-route-run

# The router's database is kept apart, since the ECO writes the one that the
# final stage reads.
.PHONY: kva-part-route-run
kva-part-route-run:
	$(KVA_ORFS_PART_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" DETAILED_ROUTE_END_ITERATION=$(KVA_ROUTE_ITERATIONS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(KVA_PART_RESULTS)/5_route.odb $(KVA_PART_RESULTS)/5_route_drt.odb

# kva_part timing ECO on the routed database: repair after reading the
# extracted parasitics, and a new route of the nets at the router's markers.
# The resizer's first change puts every net back on estimated parasitics, so
# the repairs themselves work on estimates (run part-route-13). With
# KVA_PART_ECO=0 the final stage reads the router's database.
.PHONY: part-eco kva-part-eco-run
part-eco: part-route
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/eco.key $(KVA_PART_STAMPS)/route.key \
	    $(KVA_FLOW)/scripts/eco.tcl $(KVA_FLOW)/scripts/eco_extract.tcl $(KVA_FLOW)/scripts/grt_prepare.tcl \
	    $(KVA_FLOW)/scripts/hold_window.tcl "=shift_min=$(KVA_PART_SHIFT_MIN_PORTS)" \
	    $(KVA_FLOW)/scripts/read_constraints_built.tcl "=iterations=$(KVA_ROUTE_ITERATIONS)" "=eco=$(KVA_PART_ECO)" \
	    "=dont_use=$(KVA_DONT_USE)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-eco-run

KVA_ECO_ENV = KVA_ECO_IN=$(KVA_PART_RESULTS)/5_route_drt.odb KVA_ECO_OUT=$(KVA_PART_RESULTS)/5_route.odb \
    KVA_ECO_DIR=$(KVA_PART_WORK)/reports KVA_ECO_SPEF=$(KVA_PART_WORK)/reports/eco_input.spef \
    KVA_ECO_DRC=$(KVA_PART_WORK)/reports/asap7/kva_part/base/5_route_drc.rpt \
    KVA_ROUTE_ITERATIONS=$(KVA_ROUTE_ITERATIONS) KVA_THREADS=$(KVA_PART_THREADS) \
    KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc KVA_DONT_USE="$(KVA_DONT_USE)" \
    KVA_ECO_PREPARE=$(KVA_FLOW)/scripts/grt_prepare.tcl KVA_ECO_SHIFT_MIN_PORTS="$(KVA_PART_SHIFT_MIN_PORTS)"

# Inputs whose earliest arrival is 0 in mode shift and 10 ps in func; the
# ECO repairs hold against the lower one
KVA_PART_SHIFT_MIN_PORTS := bc_data[*] bc_addr[*] bc_valid bc_sel

kva-part-eco-run:
ifeq ($(KVA_PART_ECO),1)
	env $(KVA_ECO_ENV) $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/eco_extract.tcl
	env $(KVA_ECO_ENV) $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/eco.tcl
else
	cp $(KVA_PART_RESULTS)/5_route_drt.odb $(KVA_PART_RESULTS)/5_route.odb
endif

# kva_part final database and GDS, then timing on extracted parasitics
part-final: part-eco
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/final.key $(KVA_PART_STAMPS)/eco.key -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-final-run

.PHONY: kva-part-final-run
kva-part-final-run:
	$(KVA_ORFS_PART_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	KVA_ODB=$(KVA_PART_RESULTS)/6_final.odb KVA_PARASITICS=extraction \
	    KVA_REPORT=$(KVA_PART_WORK)/reports/timing_final.log $(KVA_PART_REPORT_STAGE)

# kva_part abstract of the routed partition, on extracted parasitics
.PHONY: part-views
part-views: part-final
	$(KVA_RUN_STAGE) $(KVA_PART_STAMPS)/views.key $(KVA_PART_STAMPS)/final.key \
	    $(KVA_FLOW)/scripts/write_views.tcl $(KVA_FLOW)/scripts/kva_libs.tcl "=corners=$(KVA_VIEW_CORNERS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-part-views-run \
	    KVA_VIEW_ODB=$(KVA_PART_RESULTS)/6_final.odb KVA_VIEW_SPEF=$(KVA_PART_RESULTS)/6_final.spef KVA_VIEW_DIR=$(KVA_VIEWS)

# kva_top repair and detailed placement, then the checks and timing at both
# corners
.PHONY: top-place kva-top-place-run
top-place: top-gpl
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/place.key $(KVA_TOP_STAMPS)/gpl.key \
	    $(KVA_FLOW)/scripts/report_timing.tcl $(KVA_FLOW)/scripts/connect_supplies.tcl $(KVA_FLOW)/scripts/top_snap.tcl \
	    $(KVA_FLOW)/scripts/top_buses.tcl $(KVA_FLOW)/scripts/read_constraints.tcl \
	    $(KVA_FLOW)/kva_top/place.mk -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-place-run

kva-top-place-run:
	$(KVA_ORFS_TOP) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	KVA_ODB=$(KVA_TOP_RESULTS)/3_place.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_STAGE=place KVA_VIEWS=$(KVA_PLACE_VIEWS) KVA_REPORT=$(KVA_TOP_WORK)/reports/ci_place.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/ci_checks.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_place.odb KVA_CONFIG="$(wildcard $(KVA_FLOW)/kva_top/*.mk)" \
	    KVA_LEVEL=kva_top KVA_STAGE=place \
	    $(KVA_OPENROAD_TOP) $(KVA_ROOT)/scripts/check_floorplan.tcl
	KVA_ODB=$(KVA_TOP_RESULTS)/3_place.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_PLACE_VIEWS) KVA_REPORT=$(KVA_TOP_WORK)/reports/timing_place.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/report_timing.tcl

# kva_top stages from the clock tree on read the tree's configuration; the
# tree and both routes read the partition's views after its tree, the final
# stage those of the routed partition.
KVA_ORFS_TOP_CTS = $(subst kva_top/config.mk,kva_top/cts.mk,$(subst KVA_VIEWS=$(KVA_PLACE_VIEWS),KVA_VIEWS=$(KVA_TREE_VIEWS),$(KVA_ORFS_TOP)))
KVA_TOP_REPORT_STAGE = KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_TREE_VIEWS) \
    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/report_stage.tcl
KVA_TOP_REPORT_FINAL = $(subst KVA_VIEWS=$(KVA_TREE_VIEWS),KVA_VIEWS=$(KVA_VIEWS),$(KVA_TOP_REPORT_STAGE))

# kva_top H-tree to the partition taps, leaf trees balanced to the
# partitions' insertion delay, and repair; then tap skew at each corner.
# The tree waits for the partition's views after its tree unless given views
# of its own.
KVA_TOP_CTS_DEPS ?= $(if $(KVA_TOP_DEPS),part-views-cts)

.PHONY: top-cts kva-top-cts-run
top-cts: top-place $(KVA_TOP_CTS_DEPS)
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/cts.key $(KVA_TOP_STAMPS)/place.key \
	    $(KVA_FLOW)/kva_top/cts.mk $(KVA_FLOW)/scripts/top_htree.tcl $(KVA_FLOW)/scripts/top_leaves.tcl \
	    $(KVA_FLOW)/scripts/report_tap_skew.tcl \
	    $(KVA_FLOW)/scripts/read_constraints.tcl $(KVA_FLOW)/scripts/read_constraints_built.tcl \
	    $(KVA_FLOW)/scripts/report_stage.tcl $(KVA_TREE_VIEWS)/kva_part_slow.lib $(KVA_TREE_VIEWS)/kva_part_fast.lib \
	    "=dont_use=$(KVA_DONT_USE)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-cts-run

kva-top-cts-run:
	$(KVA_ORFS_TOP_CTS) DONT_USE_CELLS="$(KVA_DONT_USE)" clean_cts do-4_1_cts do-4_cts
	for corner in slow fast; do \
	    KVA_ODB=$(KVA_TOP_RESULTS)/4_cts.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_TREE_VIEWS) KVA_CORNER=$$corner \
	    KVA_REPORT=$(KVA_TOP_WORK)/reports/tap_skew_$$corner.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/report_tap_skew.tcl || exit 1; \
	done
	KVA_ODB=$(KVA_TOP_RESULTS)/4_cts.odb KVA_PARASITICS=placement \
	    KVA_REPORT=$(KVA_TOP_WORK)/reports/timing_cts.log $(KVA_TOP_REPORT_STAGE)

# kva_top stages after the tree add the routing settings to the tree's, and
# the GDS merge takes the routed partition's layout.
KVA_ORFS_TOP_BACKEND = $(subst kva_top/cts.mk,kva_top/backend.mk,$(KVA_ORFS_TOP_CTS)) \
    ADDITIONAL_GDS=$(KVA_PART_RESULTS)/6_final.gds

.PHONY: top-grt top-route top-final kva-top-grt-run kva-top-final-run

# kva_top global routing with incremental repair
top-grt: top-cts
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/grt.key $(KVA_TOP_STAMPS)/cts.key \
	    $(KVA_FLOW)/kva_top/backend.mk $(KVA_FLOW)/kva_top/route.mk $(KVA_FLOW)/scripts/top_grt_prepare.tcl \
	    $(KVA_FLOW)/scripts/top_grt_repair.tcl $(KVA_FLOW)/scripts/top_slew_class.tcl $(KVA_FLOW)/scripts/top_snap.tcl \
	    $(KVA_FLOW)/scripts/connect_supplies.tcl -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-grt-run

kva-top-grt-run:
	$(KVA_ORFS_TOP_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" clean_route do-5_1_grt
	KVA_ODB=$(KVA_TOP_RESULTS)/5_1_grt.odb KVA_PARASITICS=global_routing \
	    KVA_REPORT=$(KVA_TOP_WORK)/reports/timing_grt.log $(KVA_TOP_REPORT_STAGE)

# kva_top detailed routing and filler cells
top-route: top-grt
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/route.key $(KVA_TOP_STAMPS)/grt.key "=iterations=$(KVA_TOP_ROUTE_ITERATIONS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-route-run

.PHONY: kva-top-route-run
kva-top-route-run:
	$(KVA_ORFS_TOP_BACKEND) DONT_USE_CELLS="$(KVA_DONT_USE)" DETAILED_ROUTE_END_ITERATION=$(KVA_TOP_ROUTE_ITERATIONS) \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(KVA_TOP_RESULTS)/5_route.odb $(KVA_TOP_RESULTS)/5_route_drt.odb

# kva_top timing ECO on the routed database, as the partition's, on the
# routed partition's views: repair with the kit's hold cells, new cells moved
# off the partitions before legalization, and a new route of the nets at the
# router's markers. With KVA_TOP_ECO=0 the final stage reads the router's
# database.
KVA_TOP_ECO ?= 1
KVA_TOP_ECO_DEPS ?= $(if $(KVA_TOP_DEPS),part-views)
KVA_TOP_ECO_ENV = KVA_ECO_IN=$(KVA_TOP_RESULTS)/5_route_drt.odb KVA_ECO_OUT=$(KVA_TOP_RESULTS)/5_route.odb \
    KVA_ECO_DIR=$(KVA_TOP_WORK)/reports KVA_ECO_SPEF=$(KVA_TOP_WORK)/reports/eco_input.spef \
    KVA_ECO_DRC=$(KVA_TOP_WORK)/reports/asap7/kva_top/base/5_route_drc.rpt \
    KVA_ROUTE_ITERATIONS=$(KVA_TOP_ROUTE_ITERATIONS) KVA_THREADS=$(KVA_TOP_THREADS) \
    KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc KVA_DONT_USE="$(KVA_DONT_USE)" \
    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_VIEWS) \
    KVA_ECO_PREPARE=$(KVA_FLOW)/scripts/top_grt_prepare.tcl KVA_ECO_SNAP=$(KVA_FLOW)/scripts/top_snap.tcl \
    KVA_ECO_DISPLACEMENT="300 100" KVA_ECO_HOLD_CELLS="$(KVA_HOLD_CELLS)" \
    KVA_ECO_CONGESTION_ITERATIONS=$(KVA_TOP_CONGESTION_ITERATIONS)
# the top's overflow iterations in global routing, as in kva_top/route.mk
KVA_TOP_CONGESTION_ITERATIONS := 5
KVA_HOLD_CELLS := */HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*

.PHONY: top-eco kva-top-eco-run
top-eco: top-route $(KVA_TOP_ECO_DEPS)
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/eco.key $(KVA_TOP_STAMPS)/route.key \
	    $(KVA_FLOW)/scripts/eco.tcl $(KVA_FLOW)/scripts/eco_extract.tcl $(KVA_FLOW)/scripts/top_grt_prepare.tcl \
	    $(KVA_FLOW)/scripts/top_snap.tcl $(KVA_FLOW)/scripts/read_constraints_built.tcl \
	    $(KVA_VIEWS)/kva_part_slow.lib $(KVA_VIEWS)/kva_part_fast.lib \
	    "=eco=$(KVA_TOP_ECO)" "=dont_use=$(KVA_DONT_USE)" "=hold=$(KVA_HOLD_CELLS)" \
    "=congestion=$(KVA_TOP_CONGESTION_ITERATIONS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-eco-run

kva-top-eco-run:
ifeq ($(KVA_TOP_ECO),1)
	env $(KVA_TOP_ECO_ENV) $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/eco_extract.tcl
	env $(KVA_TOP_ECO_ENV) $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/eco.tcl
else
	cp $(KVA_TOP_RESULTS)/5_route_drt.odb $(KVA_TOP_RESULTS)/5_route.odb
endif

# kva_top final database and assembled GDS, then timing on extracted
# parasitics
KVA_TOP_FINAL_DEPS ?= $(if $(KVA_TOP_DEPS),part-views)
KVA_ORFS_TOP_FINAL = $(subst KVA_VIEWS=$(KVA_TREE_VIEWS),KVA_VIEWS=$(KVA_VIEWS),$(KVA_ORFS_TOP_BACKEND))

top-final: top-eco $(KVA_TOP_FINAL_DEPS)
	$(KVA_RUN_STAGE) $(KVA_TOP_STAMPS)/final.key $(KVA_TOP_STAMPS)/eco.key \
	    $(KVA_FLOW)/scripts/top_final_prepare.tcl $(KVA_PART_RESULTS)/6_final.gds \
	    $(KVA_VIEWS)/kva_part_slow.lib $(KVA_VIEWS)/kva_part_fast.lib -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-top-final-run

kva-top-final-run:
	$(KVA_ORFS_TOP_FINAL) DONT_USE_CELLS="$(KVA_DONT_USE)" \
	    do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb KVA_PARASITICS=extraction \
	    KVA_REPORT=$(KVA_TOP_WORK)/reports/timing_final.log $(KVA_TOP_REPORT_FINAL)

# Hand-off views for the base die, from the final databases of both levels.
# They are written to a folder of their own and never into the flow's
# results, so that KVA_BUILD can point at a build that is only read.
KVA_HANDOFF ?= $(KVA_ROOT)/build/handoff
KVA_HANDOFF_PART_DEPS ?= part-views
KVA_HANDOFF_TOP_DEPS ?= top-final
KVA_HANDOFF_CORNERS := slow typical fast
KVA_HANDOFF_PART := $(KVA_HANDOFF)/kva_part
KVA_HANDOFF_TOP := $(KVA_HANDOFF)/kva_top
KVA_HANDOFF_WORK := $(KVA_HANDOFF)/work

.PHONY: handoff handoff-part handoff-top kva-handoff-part-run kva-handoff-top-run
handoff: handoff-part handoff-top

# kva_part: layout, abstract, Liberty and parasitics at each corner, netlist
# and the SDC of each mode
handoff-part: $(KVA_HANDOFF_PART_DEPS)
	$(KVA_RUN_STAGE) $(KVA_HANDOFF_WORK)/stamps/part.key \
	    $(KVA_PART_RESULTS)/6_final.odb $(KVA_PART_RESULTS)/6_final.gds $(KVA_PART_RESULTS)/6_final.v \
	    $(KVA_ROOT)/constraints/kva_part_func.sdc $(KVA_ROOT)/constraints/kva_part_shift.sdc \
	    $(KVA_FLOW)/scripts/write_spef.tcl $(KVA_FLOW)/scripts/write_views.tcl $(KVA_FLOW)/scripts/kva_libs.tcl \
	    "=corners=$(KVA_HANDOFF_CORNERS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-handoff-part-run

kva-handoff-part-run:
	rm -rf $(KVA_HANDOFF_PART) $(KVA_HANDOFF_WORK)/kva_part
	mkdir -p $(KVA_HANDOFF_PART) $(KVA_HANDOFF_WORK)/kva_part
	cp $(KVA_PART_RESULTS)/6_final.gds $(KVA_HANDOFF_PART)/kva_part.gds
	cp $(KVA_PART_RESULTS)/6_final.v $(KVA_HANDOFF_PART)/kva_part.v
	cp $(KVA_ROOT)/constraints/kva_part_func.sdc $(KVA_ROOT)/constraints/kva_part_shift.sdc $(KVA_HANDOFF_PART)
	for corner in $(KVA_HANDOFF_CORNERS); do \
	    KVA_ODB=$(KVA_PART_RESULTS)/6_final.odb KVA_CORNER=$$corner \
	    KVA_SPEF=$(KVA_HANDOFF_PART)/kva_part_$$corner.spef \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/write_spef.tcl || exit 1; \
	done
	for corner in $(KVA_HANDOFF_CORNERS); do \
	    KVA_ODB=$(KVA_PART_RESULTS)/6_final.odb KVA_SPEF=$(KVA_HANDOFF_PART)/kva_part_$$corner.spef \
	    KVA_SDC=$(KVA_ROOT)/constraints/kva_part_func.sdc KVA_CORNER=$$corner \
	    KVA_VIEWS=$(KVA_HANDOFF_WORK)/kva_part \
	    $(KVA_OPENROAD_PART) $(KVA_FLOW)/scripts/write_views.tcl || exit 1; \
	    cp $(KVA_HANDOFF_WORK)/kva_part/kva_part_$$corner.lib $(KVA_HANDOFF_PART); \
	done
	cp $(KVA_HANDOFF_WORK)/kva_part/kva_part.lef $(KVA_HANDOFF_PART)

# kva_top: assembled layout with the eight partitions, netlist, parasitics
# at each corner, the SDC of each mode and the H-tree's tap skew at SS and
# FF, timed with the partition's hand-off Liberty
handoff-top: handoff-part $(KVA_HANDOFF_TOP_DEPS)
	$(KVA_RUN_STAGE) $(KVA_HANDOFF_WORK)/stamps/top.key \
	    $(KVA_TOP_RESULTS)/6_final.odb $(KVA_TOP_RESULTS)/6_final.gds $(KVA_TOP_RESULTS)/6_final.v \
	    $(KVA_ROOT)/constraints/kva_top_func.sdc $(KVA_ROOT)/constraints/kva_top_shift.sdc \
	    $(foreach corner,$(KVA_HANDOFF_CORNERS),$(KVA_HANDOFF_PART)/kva_part_$(corner).lib) \
	    $(KVA_FLOW)/scripts/write_spef.tcl $(KVA_FLOW)/scripts/kva_libs.tcl $(KVA_FLOW)/scripts/report_tap_skew.tcl \
	    "=corners=$(KVA_HANDOFF_CORNERS)" -- \
	    $(MAKE) -f $(KVA_FLOW)/flow.mk kva-handoff-top-run

kva-handoff-top-run:
	rm -rf $(KVA_HANDOFF_TOP)
	mkdir -p $(KVA_HANDOFF_TOP)
	cp $(KVA_TOP_RESULTS)/6_final.gds $(KVA_HANDOFF_TOP)/kva_top.gds
	cp $(KVA_TOP_RESULTS)/6_final.v $(KVA_HANDOFF_TOP)/kva_top.v
	cp $(KVA_ROOT)/constraints/kva_top_func.sdc $(KVA_ROOT)/constraints/kva_top_shift.sdc $(KVA_HANDOFF_TOP)
	for corner in $(KVA_HANDOFF_CORNERS); do \
	    KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb KVA_CORNER=$$corner KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_HANDOFF_PART) \
	    KVA_SPEF=$(KVA_HANDOFF_TOP)/kva_top_$$corner.spef \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/write_spef.tcl || exit 1; \
	done
	for corner in slow fast; do \
	    KVA_ODB=$(KVA_TOP_RESULTS)/6_final.odb KVA_SDC=$(KVA_ROOT)/constraints/kva_top_func.sdc \
	    KVA_LEVEL=kva_top KVA_VIEWS=$(KVA_HANDOFF_PART) KVA_CORNER=$$corner \
	    KVA_TAP_SPEF=$(KVA_HANDOFF_TOP)/kva_top_$$corner.spef KVA_REPORT=$(KVA_HANDOFF_TOP)/tap_skew_$$corner.log \
	    $(KVA_OPENROAD_TOP) $(KVA_FLOW)/scripts/report_tap_skew.tcl || exit 1; \
	done
