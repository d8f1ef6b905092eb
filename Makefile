# houstonia-svr build: synthesis with OpenROAD-flow-scripts, then our own stages
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.ONESHELL:
PROJECT := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(PROJECT)/build
NUM_CORES ?= 4
REPAIR_TIMING ?= 1
PLACE_TIMING_DRIVEN ?= 1
export PROJECT FLOW_HOME

# A stage runs again only when the content of its inputs has changed. An input
# that is merely newer (a fresh checkout, or an earlier stage that ran again
# and wrote the same file) only renews the stage's date. The record of the
# inputs is written only when the stage wrote its database: a stage that was
# stopped once left its record beside the older database, which then passed
# for done.
define stage_guard
if [ -f $@ ] && [ -f $@.inputs ] && sha1sum $^ | cmp -s - $@.inputs; then touch $@; exit 0; fi
rm -f $@.inputs
mkdir -p $(@D)
touch $@.started
trap 'status=$$?; if [ $$status -eq 0 ] && [ -f $@ ] && [ $@ -nt $@.started ]; then sha1sum $^ > $@.inputs; fi; rm -f $@.started; exit $$status' EXIT
endef

# DFFHQx4 has no scan twin, so it never enters the netlist
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# RTL lists from the design descriptions, else every file in rtl/
PART_RTL ?= $(shell python3 flow/scripts/rtl_files.py designs/svr_partition.json design.json)
TOP_RTL ?= $(shell python3 flow/scripts/rtl_files.py design.json)

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(DONT_USE)" REPAIR_TIMING=$(REPAIR_TIMING) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
# Thread counts of the levels' stages, since placement and repair depend on
# them: eight for the partition, four for the top level's synthesis through
# placement (beside the partition's route), eight for its later stages.
# Detailed routing and ECO routing have their own (mk/backend.mk).
PART_CORES ?= 8
TOP_PLACE_CORES ?= 4
TOP_CORES ?= 8
ORFS_RESULTS = orfs/results/asap7

# Partition
PART := $(BUILD)/svr_partition
TOP := $(BUILD)/houstonia_svr
PART_CHAINS := clk_core {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}
PART_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/svr_partition/config.mk \
  WORK_HOME=$(PART)/orfs RTL_FILES="$(PART_RTL)" LEVEL_DIR=$(PART) SCAN_CHAINS="$(PART_CHAINS)" \
  NUM_CORES=$(PART_CORES)
PART_STAGE = flow/scripts/common.tcl flow/svr_partition/svr_partition.sdc

# ORFS judges its synthesis results by their dates, not by the synthesis
# script, so a synthesis that the inputs' content calls for starts from none
$(PART)/synth.odb: $(PART_RTL) flow/svr_partition/config.mk flow/svr_partition/svr_partition.sdc flow/scripts/synth.tcl
	$(stage_guard)
	rm -f $(PART)/$(ORFS_RESULTS)/svr_partition/base/1_*
	$(PART_ORFS) synth
	cp $(PART)/$(ORFS_RESULTS)/svr_partition/base/1_2_yosys.v $(PART)/synth.v
	cp $(PART)/$(ORFS_RESULTS)/svr_partition/base/1_synth.odb $@

$(PART)/floorplan.odb: $(PART)/synth.odb flow/svr_partition/floorplan.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/svr_partition/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(PART)/pdn.odb: $(PART)/floorplan.odb flow/svr_partition/pdn.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/svr_partition/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(PART)/scan.odb: $(PART)/pdn.odb flow/scripts/scan.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/scan.tcl RUN_LOG_NAME_STEM=4_scan

$(PART)/global_place.odb: $(PART)/scan.odb flow/scripts/global_place.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/global_place.tcl RUN_LOG_NAME_STEM=5_global_place

$(PART)/stitched.odb: $(PART)/global_place.odb flow/scripts/stitch.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/stitch.tcl RUN_LOG_NAME_STEM=6_stitch

$(PART)/placed.odb: $(PART)/stitched.odb flow/scripts/detail_place.tcl flow/scripts/flow_checks.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/detail_place.tcl RUN_LOG_NAME_STEM=7_detail_place

# Early views of the placed partition, abstract and slow timing model, on
# which the top level is placed while the partition is routed
$(PART)/svr_partition_placed.lef: $(PART)/placed.odb flow/svr_partition/abstract.tcl flow/scripts/abstract_pins.py $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/svr_partition/abstract.tcl RUN_LOG_NAME_STEM=8_abstract

$(PART)/svr_partition_placed.lib: $(PART)/svr_partition_placed.lef ;

# Top level
TOP_CHAINS := clk_core {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18] scan_in[19] scan_out[19]} clk_reg {scan_in[20] scan_out[20]}
# Every scan port has a flop of its own beside it
CORE_SCAN_BITS := 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19
TOP_SCAN_STAGES := clk_core {$(foreach bit,$(CORE_SCAN_BITS),scan_in[$(bit)] scan_out[$(bit)])} clk_reg {scan_in[20] scan_out[20]}
# The top level's stages from the link stage on read the partition's final
# abstract (and, from TOP_VIEW_LIBS, its final timing views); synthesis
# through placement read the early views of the placed partition
TOP_ORFS_LEVEL = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/houstonia_svr/config.mk \
  WORK_HOME=$(TOP)/orfs RTL_FILES="$(TOP_RTL)" LEVEL_DIR=$(TOP) SCAN_CHAINS="$(TOP_CHAINS)" \
  SCAN_PORT_STAGES="$(TOP_SCAN_STAGES)"
TOP_SYNTH_ORFS = $(TOP_ORFS_LEVEL) NUM_CORES=$(TOP_PLACE_CORES)
TOP_EARLY_VIEWS = $(PART)/svr_partition_placed.lef $(PART)/svr_partition_placed.lib
TOP_PLACE_ORFS = $(TOP_ORFS_LEVEL) PARTITION_LEF=$(PART)/svr_partition_placed.lef EXTRA_LIBS=$(PART)/svr_partition_placed.lib \
  NUM_CORES=$(TOP_PLACE_CORES)
TOP_ORFS = $(TOP_ORFS_LEVEL) PARTITION_LEF=$(PART)/svr_partition.lef NUM_CORES=$(TOP_CORES)
TOP_RESULTS = $(TOP)/$(ORFS_RESULTS)/houstonia_svr/base
TOP_STAGE = flow/scripts/common.tcl flow/houstonia_svr/houstonia_svr.sdc
TOP_PLACE_STAGE = $(TOP_STAGE) $(TOP_EARLY_VIEWS)

# The netlist alone needs no partition views (the partition is a black box);
# the database links the placed partition's abstract
$(TOP)/synth.v: $(TOP_RTL) flow/houstonia_svr/config.mk flow/houstonia_svr/houstonia_svr.sdc flow/scripts/synth.tcl
	$(stage_guard)
	rm -f $(TOP_RESULTS)/1_*
	$(TOP_SYNTH_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	sed -n "s/.*Chip area for top module.*: //p" $(TOP)/orfs/reports/asap7/houstonia_svr/base/synth_stat.txt > $(TOP)/synth_area.txt
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP)/synth.odb: $(TOP)/synth.v $(TOP_EARLY_VIEWS)
	$(stage_guard)
	$(TOP_PLACE_ORFS) do-1_synth
	cp $(TOP_RESULTS)/1_synth.odb $@

$(TOP)/floorplan.odb: $(TOP)/synth.odb flow/houstonia_svr/floorplan.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/houstonia_svr/pdn.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(TOP)/scan.odb: $(TOP)/pdn.odb flow/scripts/scan.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/scan.tcl RUN_LOG_NAME_STEM=4_scan

$(TOP)/global_place.odb: $(TOP)/scan.odb flow/scripts/global_place.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/global_place.tcl RUN_LOG_NAME_STEM=5_global_place

$(TOP)/stitched.odb: $(TOP)/global_place.odb flow/scripts/stitch.tcl flow/houstonia_svr/scan_stages.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/stitch.tcl RUN_LOG_NAME_STEM=6_stitch
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/scan_stages.tcl RUN_LOG_NAME_STEM=6_scan_stages

$(TOP)/placed.odb: $(TOP)/stitched.odb flow/scripts/detail_place.tcl flow/scripts/flow_checks.tcl $(TOP_PLACE_STAGE)
	$(stage_guard)
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/detail_place.tcl RUN_LOG_NAME_STEM=7_detail_place

.PHONY: synth-part floorplan-part global-place-part place-part abstract-part
.PHONY: synth-top floorplan-top place-top place
synth-part: $(PART)/synth.odb
floorplan-part: $(PART)/pdn.odb
global-place-part: $(PART)/global_place.odb
place-part: $(PART)/placed.odb
abstract-part: $(PART)/svr_partition_placed.lef
synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/pdn.odb
place-top: $(TOP)/placed.odb
place: place-part place-top

# Floorplan and scan targets
CHECK_PART ?= $(PART)/placed.odb
CHECK_TOP ?= $(TOP)/placed.odb
.PHONY: check-floorplan-part check-floorplan-top
check-floorplan-part:
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(CHECK_PART)
check-floorplan-top:
	$(TOP_PLACE_ORFS) run RUN_SCRIPT=$(PROJECT)/tests/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan CHECK_DATABASE=$(CHECK_TOP)

# Continuous integration: the model's self-check, the four-state check,
# sign-off's design, bench, coverage and mutant checks on both levels, the
# partition through placement with the flow's own checks, early sign-off on
# the placed partition and the top's netlist, and the floorplan check. CI
# places without timing-driven passes and timing repair, on the thread count
# it is given (NUM_CORES); the checks it runs do not depend on them.
SIGNOFF_OUT = $(BUILD)/signoff
.PHONY: ci ci-checks ci-xcheck ci-bench-top ci-bench-part ci-mutants ci-mutants-top ci-mutants-part ci-place
ci:
	python3 -m pytest -q model/test_model.py
	$(MAKE) ci-flow-scripts
	$(MAKE) -j8 ci-xcheck ci-bench-top ci-bench-part ci-coverage ci-mutants-top ci-mutants-part ci-place ci-formal
	$(MAKE) ci-checks

# Icarus takes about six minutes to compile the whole top level
ci-xcheck:
	XCHECK_TIMEOUT=1200 BUILD=$(BUILD) bash tests/xcheck/run.sh

# The bench and mutant runs are independent of the flow, so they run beside
# it. The top level's mutants take 20 to 45 minutes, which with synthesis sets
# CI's length; the partition's about 6 minutes on 15 cores.
ci-mutants: ci-mutants-top ci-mutants-part

ci-mutants-top:
	signoff run signoff/houstonia_svr.toml --only mutants --out $(SIGNOFF_OUT)/houstonia_svr.mutants

ci-mutants-part:
	signoff run signoff/svr_partition.toml --only mutants --out $(SIGNOFF_OUT)/svr_partition.mutants

ci-bench-top:
	signoff run signoff/houstonia_svr.toml --only lock,design,bench --out $(SIGNOFF_OUT)/houstonia_svr.bench

ci-bench-part:
	signoff run signoff/svr_partition.toml --only lock,design,bench --out $(SIGNOFF_OUT)/svr_partition.bench

# The order of the training streams at u_train, checked in every bench run,
# and the proofs that rest on it (tests/formal)
.PHONY: ci-formal
ci-formal:
	bash tests/formal/run_proofs.sh $(BUILD)/formal/proofs
	bash tests/formal/run_streams.sh $(BUILD)/formal/streams

ci-place:
	$(MAKE) -j2 REPAIR_TIMING=0 PLACE_TIMING_DRIVEN=0 PART_CORES=$(NUM_CORES) TOP_PLACE_CORES=$(NUM_CORES) $(PART)/placed.odb $(TOP)/synth.v

# The flow's own generators on small inputs (tests/cases/flow): the early
# view of a one-pin model takes the listed earliest arrival at the listed
# load, and the SPEF copy leaves out the named nets (one with a hierarchy
# dot, which the SPEF escapes and the database does not); each fails on a
# bad input. The plan of 'make signoff' from an empty build and after the
# partition reads only views that are on disk or made before the command
# that reads them (tests/flow_order.sh; order_bad.mk is its bad input).
FLOW_CASES = tests/cases/flow
.PHONY: ci-flow-scripts
ci-flow-scripts:
	out=$(BUILD)/flow_scripts; mkdir -p $$out
	python3 flow/scripts/early_view.py $(FLOW_CASES)/view.lib $(FLOW_CASES)/good.early $$out/early.lib
	grep -q 'library (block_fast_early)' $$out/early.lib
	grep -q 'values("250.00000,260.00000,270.00000")' $$out/early.lib
	grep -q 'values("245.00000,255.00000,265.00000")' $$out/early.lib
	for bad in unknown_port short_line; do \
	  if python3 flow/scripts/early_view.py $(FLOW_CASES)/view.lib $(FLOW_CASES)/$$bad.early $$out/bad.lib; then \
	    echo "early_view.py passed the bad input $$bad.early"; exit 1; fi; done
	python3 flow/scripts/spef_drop_nets.py $(FLOW_CASES)/small.spef $(FLOW_CASES)/drop_good.txt $$out/small.spef
	grep -q 'D_NET \*1 ' $$out/small.spef
	! grep -q 'D_NET \*2 ' $$out/small.spef
	! grep -q 'D_NET \*3 ' $$out/small.spef
	if python3 flow/scripts/spef_drop_nets.py $(FLOW_CASES)/small.spef $(FLOW_CASES)/drop_unknown.txt $$out/bad.spef; then \
	  echo "spef_drop_nets.py passed the bad input drop_unknown.txt"; exit 1; fi
	bash tests/flow_order.sh $$out/flow_order
	echo "ci-flow-scripts PASS"

ci-checks:
	signoff run signoff/svr_partition.toml --early $(PART)/placed.odb --out $(SIGNOFF_OUT)/svr_partition.early
	signoff run signoff/houstonia_svr.toml --early $(TOP)/synth.v --out $(SIGNOFF_OUT)/houstonia_svr.early
	$(MAKE) check-floorplan-part

# Back-end stages, hand-off views and the project's own checks
include $(sort $(wildcard mk/*.mk))

# The project's own checks, both kinds; each kind runs all of its checks
.PHONY: own-checks
own-checks:
	status=0
	$(MAKE) own-checks-timing || status=1
	$(MAKE) own-checks-simulation || status=1
	$(MAKE) check-twiddle-sign || status=1
	exit $$status

# Pictures of the placed levels
runs/svr_partition_placed.png: $(PART)/placed.odb flow/scripts/picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=620 openroad -python -exit flow/scripts/picture.py

runs/houstonia_svr_placed.png: $(TOP)/placed.odb flow/scripts/picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=760 openroad -python -exit flow/scripts/picture.py

.PHONY: pictures
pictures: runs/svr_partition_placed.png runs/houstonia_svr_placed.png runs/houstonia_svr_routed.png
