# Back end: clock tree, routing, final database and GDS, hand-off views, sign-off
# Every stage opens the database of the stage before and saves its own, so a
# change restarts the flow at the stage whose script or input changed.
KLAYOUT_STAGES = do-klayout_tech do-klayout do-gds-merged

# Detailed routing and the ECO's routing run on a thread count of their own,
# since the router's result depends on it: eleven for the partition, which
# routes before any top-level stage that reads its views, beside at most the
# top level's placement on four threads (fifteen cores in all), and eight
# for the top level's ECO routing, whose first iteration peaked at 45 GB
# (run T8). The top level's detailed route runs alone on twelve: its
# iterations keep eight threads busy (run T14: 7.8 CPU-hours an hour), and
# its memory grows with the regions of a batch, not with the threads
# (run T7: 40.3 GB at 80% of the first iteration on eight, 45.2 GB at 90%
# on twelve, under glibc).
ROUTE_CORES ?= 11
TOP_ROUTE_CORES ?= 8
TOP_DRT_CORES ?= 12
# The router's workers of one batch keep their data until the batch ends, and
# glibc's malloc keeps what they then free: the partition's resident size
# stayed at 30 GB after its first iteration (run B3), and the top level's
# passed 45 GB within it (run T7). Under jemalloc the memory goes back between
# batches: the partition held 8 GB after its first quarter, against 24 GB.
JEMALLOC ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV = LD_PRELOAD=$(JEMALLOC)
TOP_ROUTE_ENV = $(ROUTE_ENV)
define need_jemalloc
test -f $(JEMALLOC) || { echo "detailed routing needs jemalloc at $(JEMALLOC) (Debian package libjemalloc2)"; exit 1; }
endef

# The ECO's routing runs in steps, one session each, from the repair's
# database (eco_placed.odb): ECO_ROUTE_STEPS gives the router's end
# iteration of each step (inclusive), and each step starts from the database
# that the step before wrote. Each step first takes off the wires of nets
# that end on a gcell line inside a pin of their own (eco_split_nets.py),
# the cause of every stop on a pin without access point (DRT-1231) so far.
# A step that stops so all the same runs again from the same database, with
# the wires of that instance's nets taken off (eco_access_insts.txt in the
# level's build folder, begun from flow/LEVEL/eco_access_insts.txt where a
# level's layout has such a list; none has one now). Run T9 routed
# in one step; "2 24" would keep a database after iteration 2, at the cost
# of the router's pin access and first iteration again (about 40 minutes at
# the top level).
ECO_ROUTE_STEPS ?= 24
# $(call eco_routing,level folder,log folder,flow command,folder of the level's flow files,stage)
define eco_routing
cp $(1)/$(5)_placed.odb $(1)/eco_route_in.odb
cat /dev/null $(wildcard $(4)/eco_access_insts.txt) > $(1)/eco_access_insts.txt
steps="$(ECO_ROUTE_STEPS)"; count=$$(echo $$steps | wc -w); n=0
for step in $$steps; do
  n=$$((n + 1)); last=0; [ $$n -eq $$count ] && last=1; routed=0
  for try in 1 2 3 4 5 6; do
    status=0
    openroad -python -no_splash $(PROJECT)/flow/scripts/eco_split_nets.py $(1)/eco_route_in.odb $(1)/eco_split_nets.txt
    $(3) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_route.tcl RUN_LOG_NAME_STEM=11_$(5)_route_$${n}_$$try ECO_END_ITER=$$step ECO_LAST_STEP=$$last ECO_STAGE=$(5) || status=$$?
    if [ $$status -eq 0 ]; then routed=1; break; fi
    inst=$$(sed -n 's|.*\[ERROR DRT-1231\] Pin \(.*\)/[^/ ]* does not have access point.*|\1|p' $(2)/11_$(5)_route_$${n}_$$try.log | sort -u)
    [ -n "$$inst" ] || exit $$status
    echo "ECO: no access point on pins of" $$inst "; step $$n runs again"
    echo "$$inst" >> $(1)/eco_access_insts.txt
  done
  [ $$routed -eq 1 ] || { echo "ECO: pins without access point after six tries of step $$n"; exit 1; }
  mv $(1)/eco_route_out.odb $(1)/eco_route_in.odb
done
endef

# Partition
$(PART)/cts.odb: $(PART)/placed.odb flow/svr_partition/cts.tcl flow/svr_partition/cts_gates.tcl flow/scripts/clock_balance.tcl flow/scripts/cts.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/svr_partition/cts.tcl RUN_LOG_NAME_STEM=8_cts

$(PART)/global_route.odb: $(PART)/cts.odb flow/scripts/global_route.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/global_route.tcl RUN_LOG_NAME_STEM=9_global_route

$(PART)/route.odb: $(PART)/global_route.odb flow/scripts/detail_route.tcl $(PART_STAGE)
	$(stage_guard)
	$(need_jemalloc)
	$(ROUTE_ENV) $(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/detail_route.tcl RUN_LOG_NAME_STEM=10_detail_route NUM_CORES=$(ROUTE_CORES)

# Timing ECO on the routed database
$(PART)/eco.odb: $(PART)/route.odb flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_split_nets.py $(wildcard flow/svr_partition/eco_access_insts.txt) $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=11_eco_extract
	$(need_jemalloc)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=11_eco_repair NUM_CORES=$(ROUTE_CORES)
	$(call eco_routing,$(PART),$(PART)/orfs/logs/asap7/svr_partition/base,$(ROUTE_ENV) $(PART_ORFS) NUM_CORES=$(ROUTE_CORES),flow/svr_partition,eco)

$(PART)/eco.spef: $(PART)/eco.odb ;

# A second ECO round on the first round's routing and its own extraction.
# Run B4's whole sign-off run read setup -1.5 ps on one input port's path
# (din_data[2], 8 hold buffers on it and 84 ps of hold slack at FF) where
# the flow's timer read +13.9 ps, since sign-off launches input ports from
# their reference pin's late arrival; and a port buffer's slew 3.4 ps over
# the limit. The round repairs setup to 20 ps (29 endpoints at SS) and
# slews with 10% margin. Registers on port paths clocked more than 30 ps
# after their mean move up their trees first (B4: 11 of 501 up to 48.8 ps
# late, against 44.4 ps).
PART_ECO2_FLAGS ?= ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=10 ECO_PORT_SKEW=30
$(PART)/eco2.odb: $(PART)/eco.odb $(PART)/eco.spef flow/scripts/eco_skew.tcl flow/scripts/spef_drop_nets.py flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_split_nets.py $(wildcard flow/svr_partition/eco_access_insts.txt) $(PART_STAGE)
	$(stage_guard)
	$(need_jemalloc)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_skew.tcl RUN_LOG_NAME_STEM=11_eco2_skew ECO_SOURCE=eco ECO_STAGE=eco2 $(PART_ECO2_FLAGS)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=11_eco2_repair NUM_CORES=$(ROUTE_CORES) ECO_SOURCE=eco ECO_STAGE=eco2 $(PART_ECO2_FLAGS)
	$(call eco_routing,$(PART),$(PART)/orfs/logs/asap7/svr_partition/base,$(ROUTE_ENV) $(PART_ORFS) NUM_CORES=$(ROUTE_CORES),flow/svr_partition,eco2)

$(PART)/eco2.spef: $(PART)/eco2.odb ;

# A third round on the second round's routing and its own extraction, with
# no clock moves: the second round times the clock nets whose pins it moves
# without their parasitics, which exist only once they are routed again,
# and repairs hold against those estimates. In run B8 it gave 12 port
# registers a buffer of their own on the trunk clknet_1_0_0_clk_core_regs,
# whose wire it then could not see; the trunk, routed again, put the
# registers below it later than the repair had assumed, and the final
# stage read hold -1.20 ps at FF on a scan path into one of them
# (u_fft/flight_address[103] to u_ctl/unload_in_flight[2] SI). The round
# sizes up the clock buffers of port registers still late by more than 30
# ps (ECO_PORT_SIZE, eco_skew.tcl), which moves no pin, and repairs hold
# to 10 ps, since the nets of a sized buffer are routed again after it.
PART_ECO3_FLAGS ?= ECO_SETUP_MARGIN=20 ECO_SLEW_MARGIN=10 ECO_PORT_SIZE=30 ECO_HOLD_MARGIN=10
$(PART)/eco3.odb: $(PART)/eco2.odb $(PART)/eco2.spef flow/scripts/eco_skew.tcl flow/scripts/spef_drop_nets.py flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_split_nets.py $(wildcard flow/svr_partition/eco_access_insts.txt) $(PART_STAGE)
	$(stage_guard)
	$(need_jemalloc)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_skew.tcl RUN_LOG_NAME_STEM=11_eco3_skew ECO_SOURCE=eco2 ECO_STAGE=eco3 $(PART_ECO3_FLAGS)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=11_eco3_repair NUM_CORES=$(ROUTE_CORES) ECO_SOURCE=eco2 ECO_STAGE=eco3 $(PART_ECO3_FLAGS)
	$(call eco_routing,$(PART),$(PART)/orfs/logs/asap7/svr_partition/base,$(ROUTE_ENV) $(PART_ORFS) NUM_CORES=$(ROUTE_CORES),flow/svr_partition,eco3)

# The final database, DEF, netlist and parasitics come from one session, on
# the third ECO round's database, or on another with PART_FINAL_FROM
PART_FINAL_FROM ?= eco3
$(PART)/final.odb: $(PART)/$(PART_FINAL_FROM).odb flow/scripts/finish.tcl $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/finish.tcl RUN_LOG_NAME_STEM=11_finish FINAL_FROM=$(PART_FINAL_FROM)

$(PART)/final.def $(PART)/final.v $(PART)/final.spef: $(PART)/final.odb ;

# KLayout finds the LEFs from the DEF's folder, so the technology file is
# made for the folder that holds the DEF it streams.
$(PART)/final.gds: $(PART)/final.def
	$(stage_guard)
	mkdir -p $(PART)/stream $(PART)/orfs/logs/asap7/svr_partition/base
	cp $(PART)/final.def $(PART)/stream/6_final.def
	$(PART_ORFS) $(KLAYOUT_STAGES) RESULTS_DIR=$(PART)/stream OBJECTS_DIR=$(PART)/stream
	cp $(PART)/stream/6_1_merged.gds $@

# Hand-off views, one session a corner; the slow session also writes the LEF
PART_VIEWS = $(foreach corner,slow fast typical,$(PART)/svr_partition_$(corner).lib)
# and each corner's early view for the top level's hold repair (early_view.py)
$(PART)/svr_partition_%.lib: $(PART)/final.odb $(PART)/final.spef flow/svr_partition/views.tcl flow/scripts/early_view.py $(PART_STAGE)
	$(stage_guard)
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/svr_partition/views.tcl RUN_LOG_NAME_STEM=12_views_$* VIEW_CORNER=$*
	python3 flow/scripts/early_view.py $@ $(PART)/svr_partition_$*.early $(PART)/svr_partition_$*_early.lib

$(PART)/svr_partition_%_early.lib: $(PART)/svr_partition_%.lib ;

# The final abstract comes from the slow corner's session
$(PART)/svr_partition.lef: $(PART)/svr_partition_slow.lib ;

# Top level
# The placed database, placed on the placed partition's abstract, is linked
# to the final abstract (flow/houstonia_svr/relink.tcl); the tree stage
# starts from the linked database.
$(TOP)/linked.odb: $(TOP)/placed.odb $(PART)/svr_partition.lef flow/houstonia_svr/relink.tcl
	$(stage_guard)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/relink.tcl RUN_LOG_NAME_STEM=8_link_write RELINK_PHASE=write
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/relink.tcl RUN_LOG_NAME_STEM=8_link_read RELINK_PHASE=read

$(TOP)/cts.odb: $(TOP)/linked.odb flow/houstonia_svr/cts.tcl flow/scripts/clock_balance.tcl flow/scripts/cts.tcl $(TOP_STAGE) $(PART_VIEWS)
	$(stage_guard)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/cts.tcl RUN_LOG_NAME_STEM=8_cts CTS_INPUT=linked $(TOP_VIEW_LIBS)

$(TOP)/global_route.odb: $(TOP)/cts.odb flow/houstonia_svr/global_route.tcl flow/scripts/global_route.tcl $(TOP_STAGE)
	$(stage_guard)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/houstonia_svr/global_route.tcl RUN_LOG_NAME_STEM=9_global_route $(TOP_VIEW_LIBS)

$(TOP)/route.odb: $(TOP)/global_route.odb flow/scripts/detail_route.tcl $(TOP_STAGE)
	$(stage_guard)
	$(need_jemalloc)
	$(TOP_ROUTE_ENV) $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/detail_route.tcl RUN_LOG_NAME_STEM=10_detail_route NUM_CORES=$(TOP_DRT_CORES) $(TOP_VIEW_LIBS)

$(TOP)/eco.odb: $(TOP)/route.odb flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_split_nets.py $(wildcard flow/houstonia_svr/eco_access_insts.txt) $(TOP_STAGE)
	$(stage_guard)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=11_eco_extract $(TOP_VIEW_LIBS)
	$(need_jemalloc)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=11_eco_repair NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_VIEW_LIBS)
	$(call eco_routing,$(TOP),$(TOP)/orfs/logs/asap7/houstonia_svr/base,$(TOP_ROUTE_ENV) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_VIEW_LIBS),flow/houstonia_svr,eco)

$(TOP)/eco.spef: $(TOP)/eco.odb ;

# A second ECO round on the first round's routing and its own extraction:
# the first round's repair saw no parasitics on the nets that it made (wire
# load models, EST-0027), so its setup gain at sign-off (run T9: -62.5 to
# -52.6 ps) fell short of its own estimate (-32 ps)
# Its settings: the partitions' early views for hold (the models carry
# only their latest paths), launch clocks moved up their trees where the
# capture's clock comes earlier (15 ps beyond the worst path), Vt swaps
# among the setup moves, and 10 ps of hold margin for what the early views
# still miss against flat timing.
TOP_ECO2_FLAGS ?= ECO_EARLY_VIEWS=1 ECO_SKEW_MARGIN=15 ECO_SETUP_SEQUENCE=vt_swap,sizeup,swap,buffer \
  ECO_HOLD_MARGIN=10 ECO_HOLD_BUFFERS=3
$(TOP)/eco2.odb: $(TOP)/eco.odb $(TOP)/eco.spef $(PART_VIEWS) flow/scripts/eco_skew.tcl flow/scripts/spef_drop_nets.py flow/scripts/eco.tcl flow/scripts/eco_route.tcl flow/scripts/eco_split_nets.py $(wildcard flow/houstonia_svr/eco_access_insts.txt) $(TOP_STAGE)
	$(stage_guard)
	$(need_jemalloc)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco_skew.tcl RUN_LOG_NAME_STEM=11_eco2_skew ECO_SOURCE=eco ECO_STAGE=eco2 $(TOP_ECO2_FLAGS) $(TOP_VIEW_LIBS)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=11_eco2_repair NUM_CORES=$(TOP_ROUTE_CORES) ECO_SOURCE=eco ECO_STAGE=eco2 $(TOP_ECO2_FLAGS) $(TOP_VIEW_LIBS)
	$(call eco_routing,$(TOP),$(TOP)/orfs/logs/asap7/houstonia_svr/base,$(TOP_ROUTE_ENV) $(TOP_ORFS) NUM_CORES=$(TOP_ROUTE_CORES) $(TOP_VIEW_LIBS),flow/houstonia_svr,eco2)

# The top level's final stage also completes its M8 and M9 supply mesh
# (flow/houstonia_svr/upper_grid.tcl)
TOP_FINAL_FROM ?= eco2
$(TOP)/final.odb: $(TOP)/$(TOP_FINAL_FROM).odb flow/scripts/finish.tcl flow/houstonia_svr/upper_grid.tcl $(TOP_STAGE)
	$(stage_guard)
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/scripts/finish.tcl RUN_LOG_NAME_STEM=11_finish FINAL_FROM=$(TOP_FINAL_FROM) \
	  UPPER_GRID_TCL=$(PROJECT)/flow/houstonia_svr/upper_grid.tcl $(TOP_VIEW_LIBS)

$(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef: $(TOP)/final.odb ;

$(TOP)/final.gds: $(TOP)/final.def $(PART)/final.gds
	$(stage_guard)
	mkdir -p $(TOP)/stream $(TOP)/orfs/logs/asap7/houstonia_svr/base
	cp $(TOP)/final.def $(TOP)/stream/6_final.def
	$(TOP_ORFS) $(KLAYOUT_STAGES) RESULTS_DIR=$(TOP)/stream OBJECTS_DIR=$(TOP)/stream ADDITIONAL_GDS=$(PART)/final.gds
	cp $(TOP)/stream/6_1_merged.gds $@

# The top's stages read the partition's final view of each corner
TOP_VIEW_LIBS = EXTRA_LIBS_SLOW=$(PART)/svr_partition_slow.lib EXTRA_LIBS_FAST=$(PART)/svr_partition_fast.lib \
  EXTRA_LIBS_TYPICAL=$(PART)/svr_partition_typical.lib

.PHONY: cts-part route-part eco-part eco2-part eco3-part final-part views-part gds-part link-top cts-top route-top eco-top eco2-top final-top gds-top
cts-part: $(PART)/cts.odb
route-part: $(PART)/route.odb
eco-part: $(PART)/eco.odb
eco2-part: $(PART)/eco2.odb
eco3-part: $(PART)/eco3.odb
final-part: $(PART)/final.odb
gds-part: $(PART)/final.gds
views-part: $(PART_VIEWS)
link-top: $(TOP)/linked.odb
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb
eco2-top: $(TOP)/eco2.odb
final-top: $(TOP)/final.odb
gds-top: $(TOP)/final.gds

# Sign-off runs, each into a folder of its own (make signoff-part SIGNOFF_RUN=2)
SIGNOFF_RUN ?= whole
SIGNOFF_FLAGS ?=
.PHONY: signoff-part signoff-top signoff
signoff-part: $(PART)/final.gds $(PART_VIEWS)
	signoff run signoff/svr_partition.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/svr_partition.$(SIGNOFF_RUN)

signoff-top: $(TOP)/final.gds
	signoff run signoff/houstonia_svr.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/houstonia_svr.$(SIGNOFF_RUN)

# Every level to GDS and its sign-off, then the project's own checks. Each
# runs even when one before it failed, so a top level that can't be built
# leaves the partition's sign-off standing; the target fails if any did.
signoff:
	status=0
	$(MAKE) signoff-part || status=1
	$(MAKE) signoff-top || status=1
	$(MAKE) own-checks || status=1
	exit $$status

# Picture of the routed partition, before fill so that density shows
runs/svr_partition_routed.png: $(PART)/route.odb flow/scripts/picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=620 openroad -python -exit flow/scripts/picture.py

# Picture of the top level after global route (cells shaded by density)
runs/houstonia_svr_global_route.png: $(TOP)/global_route.odb flow/scripts/picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=760 openroad -python -exit flow/scripts/picture.py

# Picture of the routed top level after its last ECO round, before fill
runs/houstonia_svr_routed.png: $(TOP)/$(TOP_FINAL_FROM).odb flow/scripts/picture.py
	PICTURE_DATABASE=$< PICTURE_OUTPUT=$@ PICTURE_WIDTH=760 openroad -python -exit flow/scripts/picture.py
