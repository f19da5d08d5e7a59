# ============================================================================
# config.mk  ORFS synthesis settings of the channel partition
# ============================================================================

CHANNEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHANNEL_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = trb_channel
export DESIGN_NICKNAME    = trb_channel

COMMON_RTL         = trb_sync trb_fifo_ram trb_ring_ram trb_fifo_handshake \
                     trb_fifo_write trb_fifo_read trb_frame_fifo
export VERILOG_FILES     ?= $(PROJECT_DIR)/rtl/trb_pkg.sv \
                            $(foreach name,$(COMMON_RTL),$(PROJECT_DIR)/rtl/common/$(name).sv) \
                            $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv))
export SDC_FILE           = $(PROJECT_DIR)/constraints/trb_channel.sdc
export SYNTH_HDL_FRONTEND = slang

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY    = fake.*

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# Synthesis maps to LVT alone at the slow corner. SLVT is loaded only in the
# placement stages, where repair swaps the critical cells and the SLVT share
# stays small.
export CORNER             = WC
export ASAP7_USE_VT       = LVT
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) is slow at this clock: leave adders to ABC.
# DONT_USE_CELLS is given on make's command line, since the platform
# overwrites it here.
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export SYNTH_ARGS         = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
