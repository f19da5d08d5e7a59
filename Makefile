# ============================================================================
# Makefile  Build, test and sign-off entry points
# ============================================================================

NUM_CORES   ?= 4
SIGNOFF_J   ?= 6
SIGNOFF_OUT := build/signoff

export NUM_CORES

.PHONY: ci model bench mutants channel top-synth top-place early early-channel early-top pictures clean

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Runs side by side under make -j3: the testbench checks, the channel flow
# through placement with its checks, and the top's synthesis.
ci: model bench mutants early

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

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

early: early-channel early-top

early-channel: channel
	signoff run signoff/trb_channel.toml --early build/trb_channel/place.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early_trb_channel

early-top: top-synth
	signoff run signoff/trb.toml --early build/trb/synth.v -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early_trb

clean:
	rm -rf build/trb_channel build/trb $(SIGNOFF_OUT)

# ----------------------------------------------------------------------------
# Own checks: scan shift, four-state reset, SLVT share, geometry
# ----------------------------------------------------------------------------

include checks/checks.mk

# ----------------------------------------------------------------------------
# Pictures for the documents
# ----------------------------------------------------------------------------

# Scaled copies of the placed layouts that flow/scripts/save_image.tcl draws
pictures:
	mkdir -p doc/images
	convert build/trb_channel/reports/place.png -resize 400x -colors 32 doc/images/trb_channel_place.png
	test ! -f build/trb/reports/place.png || convert build/trb/reports/place.png -resize 800x -colors 32 doc/images/trb_place.png
