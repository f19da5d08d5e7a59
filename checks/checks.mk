# ============================================================================
# checks.mk  Project checks beside the sign-off command
# ============================================================================

CHECKS_OUT       ?= build/checks
CHANNEL_DATABASE ?= build/trb_channel/place.odb
CHANNEL_CHAINS   ?= build/trb_channel/scan_chains.txt
TOP_DATABASE     ?= build/trb/place.odb
TOP_CHAINS       ?= build/trb/scan_chains.txt
CHECKS_OPENROAD  := openroad -no_init -no_splash -threads 1 -exit

.PHONY: checks scan-shift four-state slvt-share geometry

checks: scan-shift four-state slvt-share geometry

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

# ----------------------------------------------------------------------------
# Layout targets
# ----------------------------------------------------------------------------

slvt-share:
	mkdir -p $(CHECKS_OUT)
	SLVT_DATABASES="$(CHANNEL_DATABASE)" \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/slvt_share_trb_channel.log checks/slvt_share.tcl
	SLVT_DATABASES="$(TOP_DATABASE) $(CHANNEL_DATABASE)" \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/slvt_share_trb.log checks/slvt_share.tcl

geometry:
	mkdir -p $(CHECKS_OUT)
	GEOMETRY_PARTITION_DB=$(CHANNEL_DATABASE) GEOMETRY_TOP_DB=$(TOP_DATABASE) \
	    $(CHECKS_OPENROAD) -log $(CHECKS_OUT)/geometry.log checks/partition_geometry.tcl
