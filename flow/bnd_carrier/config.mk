# ORFS settings for the carrier partition

CARRIER_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(CARRIER_FLOW)/../..)
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM

export DESIGN_NAME = bnd_carrier
export DESIGN_NICKNAME = bnd_carrier
export PLATFORM = asap7

# Sources and constraints
CARRIER_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/bnd_carrier.json"))["files"]))')
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT_ROOT)/,$(CARRIER_FILES)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/bnd_carrier_flow.sdc
export CARRIER_FUNC_SDC = $(PROJECT_ROOT)/constraints/bnd_carrier_func.sdc

# Macros
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib

# Libraries and corners
# LVT comes first, so flops, taps and clock buffers are LVT. SLVT stays
# allowed and is counted after placement.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Shared by every stage
export PROJECT_FLOW = $(PROJECT_ROOT)/flow
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export HOLD_SLACK_MARGIN = 10

# Settings by stage, each file an input of its own stage only
include $(CARRIER_FLOW)/synth.mk
include $(CARRIER_FLOW)/floorplan.mk
include $(CARRIER_FLOW)/place.mk
include $(CARRIER_FLOW)/cts.mk
include $(CARRIER_FLOW)/route.mk
