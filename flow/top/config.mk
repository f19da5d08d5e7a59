# ============================================================================
# config.mk  ORFS synthesis settings of the trace unit top
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)
RTL_DIR      ?= $(PROJECT_DIR)/rtl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = trb
export DESIGN_NICKNAME    = trb

# The channel partition is hardened, so its RTL gives only its ports here
export VERILOG_FILES      = $(RTL_DIR)/trb_pkg.sv \
                            $(sort $(wildcard $(RTL_DIR)/top/*_pkg.sv)) \
                            $(sort $(wildcard $(RTL_DIR)/common/*.sv)) \
                            $(sort $(wildcard $(RTL_DIR)/channel/*.sv)) \
                            $(sort $(filter-out %_pkg.sv,$(wildcard $(RTL_DIR)/top/*.sv))) \
                            $(RTL_DIR)/trb.sv
export SDC_FILE           = $(PROJECT_DIR)/constraints/trb.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = trb_channel

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The ring RAM view only lets the partition's RTL elaborate around the
# black box.
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# LVT alone at the slow corner. SLVT is left to repair in the placement
# stages. The stock adder map (FAx1, HAxp5) is slow at this clock.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT
export ABC_CLOCK_PERIOD_IN_PS  = 943
export ADDER_MAP_FILE          =
export ABC_AREA                = 0
export SYNTH_ARGS              = -noabc
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The platform assigns DONT_USE_CELLS itself, so the Makefile passes this list
# on make's command line. DFFHQx4 has no scan twin, and the clock gates are
# instantiated in the RTL.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
