# ============================================================================
# Makefile  Trace unit top flow from synthesis to placement
# ============================================================================

TOP_FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR      := $(abspath $(TOP_FLOW_DIR)/../..)
SCRIPTS_DIR      := $(PROJECT_DIR)/flow/scripts
BUILD_DIR        ?= $(PROJECT_DIR)/build/trb
CHANNEL_BUILD    ?= $(PROJECT_DIR)/build/trb_channel
CHANNEL_VIEWS    ?= $(CHANNEL_BUILD)/views
NUM_CORES        ?= 4
FLOW_HOME        ?= /opt/orfs/flow
OPENROAD         ?= openroad
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7

export PROJECT_DIR BUILD_DIR CHANNEL_BUILD CHANNEL_VIEWS NUM_CORES FLOW_HOME TOP_FLOW_DIR
export FLOW_SETTINGS := $(TOP_FLOW_DIR)/settings.tcl
export QT_QPA_PLATFORM ?= offscreen

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

.PHONY: synth gated_flops views floorplan scan place bumps cts route eco_clock final top_views backend check clean
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Synthesis (ORFS), partition as a black box
# ----------------------------------------------------------------------------

ORFS_WORK := $(BUILD_DIR)/orfs
ORFS_OUT  := $(ORFS_WORK)/results/asap7/trb/base
RTL       := $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/common/*.sv \
                        $(PROJECT_DIR)/rtl/channel/*.sv $(PROJECT_DIR)/rtl/top/*.sv)
SDC       := $(PROJECT_DIR)/constraints/trb.sdc $(PROJECT_DIR)/constraints/trb_shift.sdc

include $(TOP_FLOW_DIR)/config.mk

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(RTL) $(TOP_FLOW_DIR)/config.mk
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(ORFS_OUT)/1_2_yosys.v
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(TOP_FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(TOP_DONT_USE)" \
	    OPENROAD_EXE=$$(command -v openroad) YOSYS_EXE=$$(command -v yosys) \
	    $(ORFS_OUT)/1_2_yosys.v
	cp $(ORFS_WORK)/reports/asap7/trb/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/trb/base/1_2_yosys.log $(BUILD_DIR)/logs/synth.log
	cp $(ORFS_OUT)/1_2_yosys.v $@

# Flops behind the regional gates, over the top and the four partitions
gated_flops: $(BUILD_DIR)/synth.v $(CHANNEL_BUILD)/synth.v
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	TOP_NETLIST=$(BUILD_DIR)/synth.v CHANNEL_NETLIST=$(CHANNEL_BUILD)/synth.v \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit \
	    -log $(BUILD_DIR)/logs/gated_flops.log $(SCRIPTS_DIR)/gated_flops.tcl \
	    | grep -v '^\[INFO' | tee $(BUILD_DIR)/reports/gated_flops.txt

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The routed partition's abstract and timing views, one per corner, come
# from the partition's own flow.
views: $(CHANNEL_VIEWS)/trb_channel.lef

$(CHANNEL_VIEWS)/trb_channel.lef:
	$(MAKE) --no-print-directory -f $(PROJECT_DIR)/flow/channel/Makefile views BUILD_DIR=$(CHANNEL_BUILD)

# ----------------------------------------------------------------------------
# Floorplan, scan and placement (own Tcl stages)
# ----------------------------------------------------------------------------

VIEWS         := $(CHANNEL_VIEWS)/trb_channel.lef

# What the top reads of the partition: its views, netlist, parasitics and
# database (the GDS is written from the database). The top's stages depend
# on a stamp of their content, which changes only when one of them does, so
# that a partition stage run again with the same result (a flow script of
# both levels changed) leaves the top as it is. A new stamp takes the date
# of the newest of the files, as a dependency on the files would.
PARTITION_FILES := $(VIEWS) $(foreach corner,slow typ fast,$(CHANNEL_VIEWS)/trb_channel_$(corner).lib) \
                   $(CHANNEL_BUILD)/final.odb $(CHANNEL_BUILD)/final.v $(CHANNEL_BUILD)/final.spef
PARTITION_STAMP := $(BUILD_DIR)/partition.md5

.PHONY: partition_stamp FORCE
partition_stamp: $(PARTITION_STAMP)

# The partition's flow writes the rest with the abstract
$(filter-out $(VIEWS),$(PARTITION_FILES)): $(VIEWS)
	test -f $@

$(PARTITION_STAMP): $(PARTITION_FILES) FORCE
	mkdir -p $(BUILD_DIR)
	{ md5sum $(filter-out %.spef,$(PARTITION_FILES)); \
	  grep -v '^\*DATE' $(CHANNEL_BUILD)/final.spef | md5sum | sed 's|-$$|final.spef without its date|'; } > $@.new
	if cmp -s $@.new $@; then rm $@.new; \
	elif [ -f $@ ]; then mv $@.new $@; \
	else mv $@.new $@; touch -r "$$(ls -t $(PARTITION_FILES) | head -1)" $@; fi

STAGE_SCRIPTS := $(FLOW_SETTINGS) $(SCRIPTS_DIR)/flow_util.tcl $(SDC)

define run_stage
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cd $(PROJECT_DIR) && $(3) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) \
	    -exit -log $(BUILD_DIR)/logs/$(1).log $(2)
endef

# An ECO session, run again while its detailed routing stops on DRT-1231
define run_eco
	cd $(PROJECT_DIR) && $(3) OPENROAD=$(OPENROAD) $(SCRIPTS_DIR)/run_eco.sh $(1) $(2)
endef

define save_image
	cd $(PROJECT_DIR) && IMAGE_STAGE=$(1) $(OPENROAD) -no_init -no_splash \
	    -exit -log $(BUILD_DIR)/logs/$(1)_image.log $(SCRIPTS_DIR)/save_image.tcl
endef

floorplan: $(BUILD_DIR)/floorplan.odb
scan:      $(BUILD_DIR)/scan.odb
place:     $(BUILD_DIR)/place.odb

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(PARTITION_STAMP) $(TOP_FLOW_DIR)/floorplan.tcl \
                            $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/grid_eco.tcl $(STAGE_SCRIPTS)
	$(call run_stage,floorplan,$(TOP_FLOW_DIR)/floorplan.tcl)
	$(call save_image,floorplan)

# The bumps over the floorplan's grid go into the sign-off configuration
bumps: $(BUILD_DIR)/floorplan.odb $(TOP_FLOW_DIR)/bumps.tcl
	$(call run_stage,bumps,$(TOP_FLOW_DIR)/bumps.tcl)
	cp $(BUILD_DIR)/reports/bumps.toml $(PROJECT_DIR)/signoff/trb_bumps.toml

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(SCRIPTS_DIR)/scan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,scan,$(SCRIPTS_DIR)/scan.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/scan.odb $(TOP_FLOW_DIR)/place.tcl $(STAGE_SCRIPTS) \
                        $(SCRIPTS_DIR)/route_util.tcl
	$(call run_stage,place,$(TOP_FLOW_DIR)/place.tcl)
	$(call save_image,place)

# ----------------------------------------------------------------------------
# Clock trunk, leaf trees, routing, fill, GDS and views (own Tcl stages)
# ----------------------------------------------------------------------------

ROUTE_SCRIPTS := $(STAGE_SCRIPTS) $(SCRIPTS_DIR)/route_util.tcl
ECO_SCRIPTS   := $(ROUTE_SCRIPTS) $(SCRIPTS_DIR)/eco_route.tcl
ECO_RUN       := $(ECO_SCRIPTS) $(SCRIPTS_DIR)/run_eco.sh
TOP_VIEWS_DIR := $(BUILD_DIR)/views
TOP_VIEWS     := $(TOP_VIEWS_DIR)/trb.lef \
                 $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/trb_$(corner).lib)

cts:       place $(BUILD_DIR)/cts.odb
route:     cts $(BUILD_DIR)/route.odb $(BUILD_DIR)/reports/route.png
final:     route $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/final.png $(BUILD_DIR)/reports/final_clock.png
top_views: final $(TOP_VIEWS)
backend:   top_views

# The trunk and the leaf trees are built and repaired in functional mode,
# then hold is repaired again in shift mode, in a session of its own.
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/trunk.tcl \
                      $(SCRIPTS_DIR)/cts_shift.tcl $(SCRIPTS_DIR)/partition_latency.tcl \
                      $(ROUTE_SCRIPTS) $(PARTITION_STAMP)
	$(call run_stage,cts,$(TOP_FLOW_DIR)/cts.tcl)
	$(call run_stage,cts_shift,$(SCRIPTS_DIR)/cts_shift.tcl)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(SCRIPTS_DIR)/route.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,route,$(SCRIPTS_DIR)/route.tcl)

# Shift-mode hold is repaired in a session of its own with the shift
# constraints. Slew, capacitance, setup and hold left after extraction are
# repaired next in functional mode, and every touched net routed again.
#
# The ECO's clock stage (eco_clock.tcl: the core clock balanced again on the
# extracted route) is not in the chain: on run T6e its balance, 27.7 ps
# among the top's flops on the estimate, spread to 175.7 ps once the ECO
# had routed its nets. A level that sets eco_clock_first runs it by hand
# (make -f flow/top/Makefile eco_clock) before eco_shift.
eco_clock: $(BUILD_DIR)/route.odb $(TOP_FLOW_DIR)/eco_clock.tcl $(TOP_FLOW_DIR)/trunk.tcl \
           $(ROUTE_SCRIPTS) $(PARTITION_STAMP)
	$(call run_stage,eco_clock,$(TOP_FLOW_DIR)/eco_clock.tcl)

$(BUILD_DIR)/eco_shift.odb: $(BUILD_DIR)/route.odb $(SCRIPTS_DIR)/eco_shift.tcl $(ECO_SCRIPTS)
	$(call run_stage,eco_shift,$(SCRIPTS_DIR)/eco_shift.tcl)

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco_shift.odb $(SCRIPTS_DIR)/eco.tcl $(ECO_RUN)
	$(call run_eco,eco,$(SCRIPTS_DIR)/eco.tcl)

# A second round repairs what the first round's extraction shows (run T6d:
# the trunk routed afresh left 100 hold misses at FF), and routes only what
# it touches.
# Like the first, it starts with a shift-mode session (run T6f: without it
# the second round left shift-mode hold misses at the host FIFOs).
$(BUILD_DIR)/eco2.odb: $(BUILD_DIR)/eco.odb $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_shift.tcl $(ECO_RUN)
	$(call run_stage,eco2_shift,$(SCRIPTS_DIR)/eco_shift.tcl,ECO_FROM=eco ECO_STAGE=eco2)
	$(call run_eco,eco2,$(SCRIPTS_DIR)/eco.tcl,ECO_FROM=eco ECO_STAGE=eco2)

# A third round splits the leaves that routing left over the clock slew
# limit (run ST6g), then repairs and routes like the second. REROUTE_NETS
# may name nets whose wires go as well.
REROUTE_NETS ?=
$(BUILD_DIR)/eco3.odb: $(BUILD_DIR)/eco2.odb $(TOP_FLOW_DIR)/eco_leaves.tcl $(TOP_FLOW_DIR)/trunk.tcl \
                       $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_shift.tcl $(ECO_RUN)
	$(call run_stage,eco3_leaves,$(TOP_FLOW_DIR)/eco_leaves.tcl,ECO_FROM=eco2 ECO_STAGE=eco3 REROUTE_NETS="$(REROUTE_NETS)")
	$(call run_stage,eco3_shift,$(SCRIPTS_DIR)/eco_shift.tcl,ECO_FROM=eco2 ECO_STAGE=eco3 ECO_LEAVES=1)
	$(call run_eco,eco3,$(SCRIPTS_DIR)/eco.tcl,ECO_FROM=eco2 ECO_STAGE=eco3)

# A fourth round repairs the hold misses that the third round's routing of
# the parent clock nets left (run T6i: 51 endpoints at FF, worst -32.2 ps)
$(BUILD_DIR)/eco4.odb: $(BUILD_DIR)/eco3.odb $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_shift.tcl $(ECO_RUN)
	$(call run_stage,eco4_shift,$(SCRIPTS_DIR)/eco_shift.tcl,ECO_FROM=eco3 ECO_STAGE=eco4)
	$(call run_eco,eco4,$(SCRIPTS_DIR)/eco.tcl,ECO_FROM=eco3 ECO_STAGE=eco4)

# A fifth round routes the trunk's nets afresh with the signal nets beside
# their wide wires: the ECO's router left neighbours nearer than the LEF's
# wide-wire spacing after later rounds (runs ST6g, ST6i, ST6j), and did not
# when it routed the trunk with them (runs T6d and ST6d, T6l). The straps
# of grid_eco.tcl are in the floorplan; run T6m, on a route made without
# them, got them as a stage between the fourth and fifth rounds.
$(BUILD_DIR)/eco5.odb: $(BUILD_DIR)/eco4.odb $(TOP_FLOW_DIR)/eco_leaves.tcl $(TOP_FLOW_DIR)/trunk.tcl \
                       $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_shift.tcl $(ECO_RUN)
	$(call run_stage,eco5_leaves,$(TOP_FLOW_DIR)/eco_leaves.tcl,ECO_FROM=eco4 ECO_STAGE=eco5 ECO_TRUNK=1)
	$(call run_stage,eco5_shift,$(SCRIPTS_DIR)/eco_shift.tcl,ECO_FROM=eco4 ECO_STAGE=eco5 ECO_LEAVES=1)
	$(call run_eco,eco5,$(SCRIPTS_DIR)/eco.tcl,ECO_FROM=eco4 ECO_STAGE=eco5)

# A last stage repairs what the fifth round's routing left without a full
# round (run T7: setup -4.4 ps at the slow corner on three endpoints, one
# pin over the slew limit): one buffer on each net over the slew limit,
# any logic that placement left in a plain channel moved out (run R10: ten
# cells of the host port), the grid's missing via stacks over the staging
# banks added (run R10: 3.678% of VSS drop in the own check), routed with
# the trunk afresh, then threshold swaps for setup, which change
# no wire, chosen on the extraction of the stage's own routing
# (eco_trim.tcl) and applied in a session of their own (eco_swap.tcl).
$(BUILD_DIR)/eco6.odb: $(BUILD_DIR)/eco5.odb $(TOP_FLOW_DIR)/eco_trim.tcl $(TOP_FLOW_DIR)/eco_swap.tcl \
                       $(TOP_FLOW_DIR)/trunk.tcl $(ECO_RUN)
	$(call run_eco,eco6,$(TOP_FLOW_DIR)/eco_trim.tcl,ECO_FROM=eco5 ECO_STAGE=eco6)
	$(call run_stage,eco6_swap,$(TOP_FLOW_DIR)/eco_swap.tcl,ECO_STAGE=eco6)

# The partition's GDS is merged into the top's
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco6.odb $(SCRIPTS_DIR)/final.tcl $(SCRIPTS_DIR)/def_stubs.py $(ROUTE_SCRIPTS) \
                          $(PARTITION_STAMP)
	$(call run_stage,final,$(SCRIPTS_DIR)/final.tcl,FINAL_FROM=eco6)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.gds
	test -f $@

$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/%.odb $(SCRIPTS_DIR)/save_image.tcl
	$(call save_image,$*)

# The routed clock nets alone
$(BUILD_DIR)/reports/%_clock.png: $(BUILD_DIR)/%.odb $(SCRIPTS_DIR)/clock_image.tcl
	cd $(PROJECT_DIR) && IMAGE_STAGE=$* $(OPENROAD) -no_init -no_splash \
	    -exit -log $(BUILD_DIR)/logs/$*_clock_image.log $(SCRIPTS_DIR)/clock_image.tcl

# One session for each corner. The slow one writes the abstract as well.
$(TOP_VIEWS_DIR)/trb_%.lib: $(BUILD_DIR)/final.gds $(SCRIPTS_DIR)/views.tcl $(STAGE_SCRIPTS)
	$(call run_stage,views_$*,$(SCRIPTS_DIR)/views.tcl,VIEW_CORNER=$*)

$(TOP_VIEWS_DIR)/trb.lef: $(TOP_VIEWS_DIR)/trb_slow.lib
	test -f $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Stops on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or placement, or an unconnected supply. Functional mode only:
# with scan_en held at 1, OpenSTA passes no clock edge through the regional
# gates, so in shift mode every register behind them reads as unconstrained
# here. The sign-off tool's early run judges the shift constraints.
check: $(BUILD_DIR)/place.odb $(SCRIPTS_DIR)/check_flow.tcl
	$(call run_stage,check_func,$(SCRIPTS_DIR)/check_flow.tcl,CHECK_STAGE=place CHECK_MODE=func)

clean:
	rm -rf $(BUILD_DIR)
