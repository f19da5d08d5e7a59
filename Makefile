# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

NUM_CORES   ?= 4
SIGNOFF_J   ?= 6
SIGNOFF_OUT := build/signoff

export NUM_CORES

.PHONY: ci model bench mutants channel top-synth top-place early early-channel early-top \
        channel-backend top-backend handoff views-commit signoff pictures clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Runs side by side under make -j3: the testbench checks, the FIFO power-on
# check, the channel flow through placement with its checks, and the top's
# synthesis.
ci: model bench mutants fifo-power-on early

# ----------------------------------------------------------------------------
# Model and testbench
# ----------------------------------------------------------------------------

model:
	python3 -m unittest discover -s model

bench:
	signoff run signoff/trb.toml --only lock,design,bench -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/bench

mutants: bench
	signoff run signoff/trb.toml --only coverage,mutants -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/mutants

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

channel:
	$(MAKE) -f flow/channel/Makefile ci

top-synth:
	$(MAKE) -f flow/top/Makefile synth

top-place: channel
	$(MAKE) -f flow/top/Makefile place

# Both levels to GDS and views. The top takes the routed partition's views.
channel-backend:
	$(MAKE) -f flow/channel/Makefile backend

top-backend: channel-backend
	$(MAKE) -f flow/top/Makefile backend

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early: early-channel early-top

early-channel: channel
	signoff run signoff/trb_channel.toml --early build/trb_channel/place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early_trb_channel

early-top: top-synth
	signoff run signoff/trb.toml --early build/trb/synth.v -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early_trb

clean:
	rm -rf build/trb_channel build/trb $(SIGNOFF_OUT) $(CHECKS_OUT)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, and the
# clock latency reports, gathered in one folder
HANDOFF := build/handoff

handoff: top-backend clock-report trunk-report
	mkdir -p $(HANDOFF)
	for level in trb_channel trb; do \
	    cp build/$$level/final.gds $(HANDOFF)/$$level.gds; \
	    cp build/$$level/final.v $(HANDOFF)/$$level.v; \
	    cp build/$$level/final.spef $(HANDOFF)/$$level.spef; \
	    cp build/$$level/views/$$level.lef build/$$level/views/$${level}_*.lib $(HANDOFF)/; \
	done
	cp constraints/trb_channel.sdc constraints/trb_channel_shift.sdc constraints/trb.sdc constraints/trb_shift.sdc $(HANDOFF)/
	cp $(CHECKS_OUT)/timing/clock_report_*.rpt $(CHECKS_OUT)/trunk_report/trunk_report.rpt $(HANDOFF)/
	$(MAKE) --no-print-directory views-commit

# The top's abstract and timing views, as flow/scripts/views.tcl writes them,
# are committed in views/ so that the sign-off run compares them with the
# ones it finds built ([[rebuilt]] in signoff/trb.toml).
views-commit:
	mkdir -p views
	cp build/trb/views/trb.lef build/trb/views/trb_slow.lib build/trb/views/trb_typ.lib \
	    build/trb/views/trb_fast.lib views/

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds both levels to GDS, then runs the sign-off command on each level
# and the project's own checks. Every step runs, and the target fails at the
# end if any of them failed.
SIGNOFF_STEPS     := signoff-channel signoff-top checks
SIGNOFF_DATABASES := CHANNEL_DATABASE=build/trb_channel/final.odb TOP_DATABASE=build/trb/final.odb

signoff: top-backend
	failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    $(MAKE) --no-print-directory -k $$step $(SIGNOFF_DATABASES) || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-channel:
	signoff run signoff/trb_channel.toml --record -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/trb_channel

signoff-top:
	signoff run signoff/trb.toml --record -j $(SIGNOFF_J) --out $(SIGNOFF_OUT)/trb

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, SLVT share, geometry
# ----------------------------------------------------------------------------

include checks/checks.mk

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# Scaled copies of the layouts that flow/scripts/save_image.tcl draws
pictures:
	mkdir -p doc/images
	convert build/trb_channel/reports/place.png -resize 400x -colors 32 doc/images/trb_channel_place.png
	test ! -f build/trb/reports/place.png || convert build/trb/reports/place.png -resize 800x -colors 32 doc/images/trb_place.png
	test ! -f build/trb_channel/reports/final.png || convert build/trb_channel/reports/final.png -resize 400x -colors 64 doc/images/trb_channel_final.png
	test ! -f build/trb/reports/route.png || convert build/trb/reports/route.png -resize 800x -colors 64 doc/images/trb_route.png
	test ! -f build/trb/reports/final.png || convert build/trb/reports/final.png -resize 800x -colors 64 doc/images/trb_final.png
	test ! -f build/trb/reports/final_clock.png || convert build/trb/reports/final_clock.png -resize 800x -colors 64 doc/images/trb_clock_tree.png
