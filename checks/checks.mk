# ============================================================================
# checks.mk  Project checks beside the sign-off command
# ============================================================================

CHECKS_OUT       ?= build/checks
CHANNEL_DATABASE ?= build/trb_channel/place.odb
CHANNEL_CHAINS   ?= build/trb_channel/scan_chains.txt
TOP_DATABASE     ?= build/trb/place.odb
TOP_CHAINS       ?= build/trb/scan_chains.txt
CHECKS_OPENROAD  := openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks scan-shift four-state fifo-power-on slvt-share geometry gated-flops

checks: scan-shift four-state fifo-power-on slvt-share geometry gated-flops

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The top's chains 0 to 7 run through the partition netlist, which stands
# in for each partition instance.
scan-shift:
	python3 checks/scan_shift.py --design designs/trb_channel.json \
	    --database $(CHANNEL_DATABASE) --chains $(CHANNEL_CHAINS) \
	    --out $(CHECKS_OUT)/scan_shift/trb_channel
	python3 checks/scan_shift.py --design design.json \
	    --database $(TOP_DATABASE) --chains $(TOP_CHAINS) \
	    --partition-database $(CHANNEL_DATABASE) --partition-chains $(CHANNEL_CHAINS) \
	    --out $(CHECKS_OUT)/scan_shift/trb

four-state:
	python3 checks/reset_four_state.py --out $(CHECKS_OUT)/four_state

# Both handshake phases of each FIFO from all four values, with every other
# flop and RAM word random, through the power-on sequence. The host-out FIFO
# runs with its drain's taken count.
fifo-power-on:
	python3 checks/fifo_power_on.py --out $(CHECKS_OUT)/fifo_power_on

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

slvt-share:
	mkdir -p $(CHECKS_OUT)
	SLVT_DATABASES="$(CHANNEL_DATABASE)" \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/slvt_share_trb_channel.log checks/slvt_share.tcl
	SLVT_DATABASES="$(TOP_DATABASE) $(CHANNEL_DATABASE)" \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/slvt_share_trb.log checks/slvt_share.tcl

# Core flops behind the regional gates, counted in the synthesized netlists
gated-flops:
	$(MAKE) --no-print-directory -f flow/top/Makefile gated_flops

geometry:
	mkdir -p $(CHECKS_OUT)
	GEOMETRY_PARTITION_DB=$(CHANNEL_DATABASE) GEOMETRY_TOP_DB=$(TOP_DATABASE) \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/geometry.log checks/partition_geometry.tcl

# ----------------------------------------------------------------------------
# Timing across the hierarchy
# ----------------------------------------------------------------------------

# Both levels are read flat in sta, one session for each mode and corner.
CHANNEL_FINAL ?= build/trb_channel
TOP_FINAL     ?= build/trb
FLOW_HOME     ?= /opt/orfs/flow
TIMING_OUT    := $(CHECKS_OUT)/timing
CHECKS_STA    := sta -no_init -no_splash -threads 1 -exit
FLAT_INPUTS   := FLOW_HOME=$(FLOW_HOME) TIMING_OUT=$(TIMING_OUT) \
                 TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef \
                 CHANNEL_NETLIST=$(CHANNEL_FINAL)/final.v CHANNEL_SPEF=$(CHANNEL_FINAL)/final.spef

.PHONY: flat-timing clock-report gate-enable ir-partitions

checks: flat-timing clock-report gate-enable ir-partitions trunk-report risk-paths

flat-timing: flat-timing-func-slow flat-timing-func-fast flat-timing-shift-slow flat-timing-shift-fast
clock-report: clock-report-slow clock-report-fast
gate-enable: gate-enable-slow gate-enable-fast

# The log keeps the whole session. Only the verdict is shown, and the
# session's exit status is kept.
define timing_session
	mkdir -p $(TIMING_OUT)
	$(FLAT_INPUTS) $(2) $(CHECKS_STA) checks/$(1).tcl > $(TIMING_OUT)/$(3).log 2>&1; \
	    status=$$?; grep -E "PASS|FAIL|Error" $(TIMING_OUT)/$(3).log; exit $$status
endef

flat-timing-%:
	$(call timing_session,flat_timing,FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)),flat_timing_$(subst -,_,$*))

clock-report-%:
	$(call timing_session,clock_report,FLAT_CORNER=$*,clock_report_$*)

gate-enable-%:
	$(call timing_session,gate_enable,FLAT_CORNER=$*,gate_enable_$*)

# Static drop of the top grid with each partition's power drawn at the vias
# to its M5 straps (the partition's power from its own sign-off record),
# at the typical corner, from the bumps that the floorplan sets
IR_LIBS := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
           $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)

IR_BUMPS ?= signoff/trb_bumps.toml

# Optional per-instance power of the top (the sign-off run's
# power/instances.tsv), which replaces the default activity and the SRAM
# estimates below
IR_INSTANCE_POWER ?=

# Sources are 2 um squares, the width of the M9 straps at each bump, as the
# sign-off command's drop run places them (1.6 um before)
IR_BUMP_UM := 2.0
IR_THREADS := 4

ir-partitions:
	mkdir -p $(CHECKS_OUT)/ir_partitions
	IR_DATABASE=$(TOP_FINAL)/final.odb IR_LIBS="$(IR_LIBS)" IR_SDC=constraints/trb.sdc \
	    IR_BUMPS=$(IR_BUMPS) IR_BUMP_UM=$(IR_BUMP_UM) IR_PARTITION=trb_channel \
	    IR_PARTITION_MW=$$(awk -F, '$$1 == "trb_channel" && $$2 == "power_mw" {print $$3}' runs/signoff.csv) \
	    IR_MACRO_MW="fakeram_256x64=4 fakeregfile_64x64=3" IR_INSTANCE_POWER=$(IR_INSTANCE_POWER) \
	    IR_LIMIT_PCT=2.5 IR_VOLTS=0.7 IR_OUT=$(CHECKS_OUT)/ir_partitions FLOW_HOME=$(FLOW_HOME) \
	    IR_THREADS=$(IR_THREADS) openroad -no_init -no_splash -threads $(IR_THREADS) -exit checks/ir_partitions.tcl \
	    > $(CHECKS_OUT)/ir_partitions/run.log 2>&1; \
	    status=$$?; grep -E "PASS|FAIL|Error|worst drop" $(CHECKS_OUT)/ir_partitions/run.log; exit $$status

# ----------------------------------------------------------------------------
# Trunk report for the hand-off
# ----------------------------------------------------------------------------

# One sta session for each corner and mode (about 2 GB each), then a short
# step that joins their figures into one report
TRUNK_OUT      := $(CHECKS_OUT)/trunk_report
TRUNK_SESSIONS := slow-func slow-shift typ-func typ-shift fast-func fast-shift
TRUNK_INPUTS   := FLOW_HOME=$(FLOW_HOME) TIMING_OUT=$(TRUNK_OUT) \
                  TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef \
                  CHANNEL_NETLIST=$(CHANNEL_FINAL)/final.v CHANNEL_SPEF=$(CHANNEL_FINAL)/final.spef

.PHONY: trunk-report

trunk-report: $(addprefix trunk-report-,$(TRUNK_SESSIONS))
	TIMING_OUT=$(TRUNK_OUT) TRUNK_STEP=join $(CHECKS_STA) checks/trunk_report.tcl > $(TRUNK_OUT)/join.log 2>&1; \
	    status=$$?; cat $(TRUNK_OUT)/join.log; exit $$status

trunk-report-%:
	mkdir -p $(TRUNK_OUT)
	$(TRUNK_INPUTS) TRUNK_STEP=measure FLAT_CORNER=$(word 1,$(subst -, ,$*)) TRUNK_MODE=$(word 2,$(subst -, ,$*)) \
	    $(CHECKS_STA) checks/trunk_report.tcl > $(TRUNK_OUT)/$*.log 2>&1; \
	    status=$$?; grep -E "written|Error" $(TRUNK_OUT)/$*.log; exit $$status

# ----------------------------------------------------------------------------
# Power with the regional gates
# ----------------------------------------------------------------------------

# Workload, armed idle, all gates closed and the same with the gates held
# open, from RTL register activity on the final netlists of both levels.
# Not part of checks: it takes about twenty minutes.
POWER_OUT     ?= build/power_modes
POWER_THREADS ?= 2

.PHONY: power-modes

power-modes:
	python3 checks/power_modes.py --top-final $(TOP_FINAL) --channel-final $(CHANNEL_FINAL) \
	    --out $(POWER_OUT) --flow-home $(FLOW_HOME) --threads $(POWER_THREADS)

# ----------------------------------------------------------------------------
# Known-risk paths
# ----------------------------------------------------------------------------

# One sta session for each level and corner, then a join into one table per
# level. The partition alone is timed under its own constraints, the top
# read flat with the parasitics of both levels.
RISK_OUT    ?= $(CHECKS_OUT)/risk_paths
RISK_INPUTS := FLOW_HOME=$(FLOW_HOME) \
               TOP_NETLIST=$(TOP_FINAL)/final.v TOP_SPEF=$(TOP_FINAL)/final.spef \
               CHANNEL_NETLIST=$(CHANNEL_FINAL)/final.v CHANNEL_SPEF=$(CHANNEL_FINAL)/final.spef

.PHONY: risk-paths

risk-paths: risk-paths-trb_channel risk-paths-trb

define risk_session
	mkdir -p $(RISK_OUT)/$(1)
	$(RISK_INPUTS) TIMING_OUT=$(RISK_OUT)/$(1) RISK_LEVEL=$(1) RISK_STEP=measure FLAT_CORNER=$(2) \
	    $(CHECKS_STA) checks/risk_paths.tcl > $(RISK_OUT)/$(1)/$(2).log 2>&1; \
	    status=$$?; grep -E "written|Error" $(RISK_OUT)/$(1)/$(2).log; exit $$status
endef

risk-paths-%-slow:
	$(call risk_session,$*,slow)

risk-paths-%-fast:
	$(call risk_session,$*,fast)

risk-paths-trb_channel risk-paths-trb: risk-paths-%: risk-paths-%-slow risk-paths-%-fast
	TIMING_OUT=$(RISK_OUT)/$* RISK_LEVEL=$* RISK_STEP=join \
	    $(CHECKS_STA) checks/risk_paths.tcl > $(RISK_OUT)/$*/join.log 2>&1; \
	    status=$$?; cat $(RISK_OUT)/$*/join.log; exit $$status

# ----------------------------------------------------------------------------
# Worst paths of the sign-off runs, for the run records
# ----------------------------------------------------------------------------

# The worst setup path at SS and the worst hold path at FF in each mode, at
# each level, from the whole sign-off runs under build/signoff
EXCERPT_OUT ?= runs/final_reports

.PHONY: path-excerpts

path-excerpts:
	mkdir -p $(EXCERPT_OUT)
	for level in trb_channel trb; do \
	    for mode in func shift; do \
	        python3 checks/path_excerpt.py $(SIGNOFF_OUT)/$$level/timing/$$mode/SS/setup.rpt \
	            "$$level, $$mode mode, setup at SS" > $(EXCERPT_OUT)/$${level}_setup_$${mode}_SS.rpt || exit 1; \
	        python3 checks/path_excerpt.py $(SIGNOFF_OUT)/$$level/timing/$$mode/FF/hold.rpt \
	            "$$level, $$mode mode, hold at FF" > $(EXCERPT_OUT)/$${level}_hold_$${mode}_FF.rpt || exit 1; \
	    done; \
	done
