# ============================================================================
# Makefile  Channel partition flow from synthesis to placement
# ============================================================================

CHANNEL_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR      := $(abspath $(CHANNEL_FLOW_DIR)/../..)
SCRIPTS_DIR      := $(PROJECT_DIR)/flow/scripts
BUILD_DIR        ?= $(PROJECT_DIR)/build/trb_channel
NUM_CORES        ?= 4
FLOW_HOME        ?= /opt/orfs/flow
OPENROAD         ?= openroad

export PROJECT_DIR BUILD_DIR NUM_CORES FLOW_HOME
export FLOW_SETTINGS := $(CHANNEL_FLOW_DIR)/settings.tcl

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

.PHONY: synth floorplan scan place check ci clean
.DEFAULT_GOAL := place

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------

ORFS_WORK := $(BUILD_DIR)/orfs
NETLIST   := $(ORFS_WORK)/results/asap7/trb_channel/base/1_2_yosys.v
RTL       := $(wildcard $(PROJECT_DIR)/rtl/trb_pkg.sv $(PROJECT_DIR)/rtl/common/*.sv $(PROJECT_DIR)/rtl/channel/*.sv)
SDC       := $(PROJECT_DIR)/constraints/trb_channel.sdc $(PROJECT_DIR)/constraints/trb_channel_shift.sdc

# The platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is
# added here on the command line.
DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

synth: $(BUILD_DIR)/synth.v

$(BUILD_DIR)/synth.v: $(RTL) $(SDC) $(CHANNEL_FLOW_DIR)/config.mk
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	rm -f $(NETLIST)
	$(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CHANNEL_FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	    NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)" $(NETLIST)
	cp $(ORFS_WORK)/reports/asap7/trb_channel/base/synth_stat.txt $(BUILD_DIR)/reports/synth_stat.txt
	cp $(ORFS_WORK)/logs/asap7/trb_channel/base/1_2_yosys.log $(BUILD_DIR)/logs/synth.log
	cp $(NETLIST) $@

# ----------------------------------------------------------------------------
# Floorplan, scan and placement (own Tcl stages)
# ----------------------------------------------------------------------------

STAGE_SCRIPTS := $(FLOW_SETTINGS) $(SCRIPTS_DIR)/flow_util.tcl $(SDC)

define run_stage
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	cd $(PROJECT_DIR) && $(3) $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) \
	    -exit -log $(BUILD_DIR)/logs/$(1).log $(2)
endef

floorplan: $(BUILD_DIR)/floorplan.odb $(BUILD_DIR)/reports/floorplan.png
scan:      $(BUILD_DIR)/scan.odb
place:     floorplan $(BUILD_DIR)/place.odb $(BUILD_DIR)/reports/place.png

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/synth.v $(CHANNEL_FLOW_DIR)/floorplan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,floorplan,$(CHANNEL_FLOW_DIR)/floorplan.tcl)

$(BUILD_DIR)/scan.odb: $(BUILD_DIR)/floorplan.odb $(SCRIPTS_DIR)/scan.tcl $(STAGE_SCRIPTS)
	$(call run_stage,scan,$(SCRIPTS_DIR)/scan.tcl)

$(BUILD_DIR)/place.odb: $(BUILD_DIR)/scan.odb $(SCRIPTS_DIR)/place.tcl $(STAGE_SCRIPTS)
	$(call run_stage,place,$(SCRIPTS_DIR)/place.tcl)

$(BUILD_DIR)/reports/%.png: $(BUILD_DIR)/%.odb $(SCRIPTS_DIR)/save_image.tcl
	cd $(PROJECT_DIR) && IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash \
	    -exit -log $(BUILD_DIR)/logs/$*_image.log $(SCRIPTS_DIR)/save_image.tcl

# ----------------------------------------------------------------------------
# Clock tree, routing, fill, GDS and views (own Tcl stages)
# ----------------------------------------------------------------------------

.PHONY: cts route final views backend

ROUTE_SCRIPTS := $(STAGE_SCRIPTS) $(SCRIPTS_DIR)/route_util.tcl
VIEWS_DIR     := $(BUILD_DIR)/views
VIEWS         := $(VIEWS_DIR)/trb_channel.lef \
                 $(foreach corner,slow typ fast,$(VIEWS_DIR)/trb_channel_$(corner).lib)

cts:     place $(BUILD_DIR)/cts.odb
route:   cts $(BUILD_DIR)/route.odb $(BUILD_DIR)/reports/route.png
final:   route $(BUILD_DIR)/final.gds $(BUILD_DIR)/reports/final.png
views:   final $(VIEWS)
backend: views

# The trees are built and repaired in functional mode, then hold is repaired
# again in shift mode, in a session of its own.
$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/place.odb $(SCRIPTS_DIR)/cts.tcl $(SCRIPTS_DIR)/cts_shift.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,cts,$(SCRIPTS_DIR)/cts.tcl)
	$(call run_stage,cts_shift,$(SCRIPTS_DIR)/cts_shift.tcl)

$(BUILD_DIR)/route.odb: $(BUILD_DIR)/cts.odb $(SCRIPTS_DIR)/route.tcl $(ROUTE_SCRIPTS)
	$(call run_stage,route,$(SCRIPTS_DIR)/route.tcl)

# The GDS is written last, after final.odb, final.def, final.v and final.spef
# Slew and capacitance left after extraction are repaired on the routed
# database, and the touched nets routed again
$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/route.odb $(SCRIPTS_DIR)/eco.tcl $(SCRIPTS_DIR)/eco_route.tcl \
                      $(SCRIPTS_DIR)/run_eco.sh $(ROUTE_SCRIPTS)
	cd $(PROJECT_DIR) && OPENROAD=$(OPENROAD) $(SCRIPTS_DIR)/run_eco.sh eco $(SCRIPTS_DIR)/eco.tcl

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/eco.odb $(SCRIPTS_DIR)/final.tcl $(SCRIPTS_DIR)/def_stubs.py $(ROUTE_SCRIPTS)
	$(call run_stage,final,$(SCRIPTS_DIR)/final.tcl)

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.gds
	test -f $@

# One session for each corner. The slow one writes the abstract as well.
$(VIEWS_DIR)/trb_channel_%.lib: $(BUILD_DIR)/final.gds $(SCRIPTS_DIR)/views.tcl $(STAGE_SCRIPTS)
	$(call run_stage,views_$*,$(SCRIPTS_DIR)/views.tcl,VIEW_CORNER=$*)

$(VIEWS_DIR)/trb_channel.lef: $(VIEWS_DIR)/trb_channel_slow.lib
	test -f $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The flow stops on an unconstrained endpoint, a constraint that matches
# nothing, an illegal macro or placement, an unconnected supply, or a miss of
# the floorplan and scan targets.
check: place $(SCRIPTS_DIR)/check_flow.tcl $(SCRIPTS_DIR)/check_floorplan.tcl
	$(call run_stage,check_func,$(SCRIPTS_DIR)/check_flow.tcl,CHECK_STAGE=place CHECK_MODE=func)
	$(call run_stage,check_shift,$(SCRIPTS_DIR)/check_flow.tcl,CHECK_STAGE=place CHECK_MODE=shift)
	$(call run_stage,check_floorplan,$(SCRIPTS_DIR)/check_floorplan.tcl,CHECK_STAGE=floorplan)
	$(call run_stage,check_place,$(SCRIPTS_DIR)/check_floorplan.tcl,CHECK_STAGE=place)

ci: check

clean:
	rm -rf $(BUILD_DIR)
