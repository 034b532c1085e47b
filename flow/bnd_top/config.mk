# ORFS settings for the top level, with the four carrier partitions as hardened macros

TOP_FLOW := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
KIT_LEF = $(PLATFORM_DIR)/lef
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
CARRIER_VIEWS ?= $(PROJECT_ROOT)/build/flow/carrier_views

export DESIGN_NAME = bnd_top
export DESIGN_NICKNAME = bnd_top
export PLATFORM = asap7

# Sources and constraints
# The partition's RTL stays in the list, and synthesis takes bnd_carrier as a
# black box because its Liberty view is among the macros.
TOP_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(PROJECT_ROOT)/designs/bnd_top.json"))["files"]))')
export VERILOG_FILES = $(abspath $(addprefix $(PROJECT_ROOT)/,$(TOP_FILES)))
export SDC_FILE = $(TOP_FLOW)/flow.sdc

# Macros
export ADDITIONAL_LEFS = $(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeregfile_128x64.lef \
	$(CARRIER_VIEWS)/bnd_carrier.lef
SRAM_LIBS = $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(CARRIER_VIEWS)/bnd_carrier_slow.lib

# Libraries, corners and parasitics
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CARRIER_VIEWS)/bnd_carrier_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(CARRIER_VIEWS)/bnd_carrier_fast.lib
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/layer_rc.tcl

# Shared by every stage
export PROJECT_FLOW = $(PROJECT_ROOT)/flow
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export HOLD_SLACK_MARGIN = 10

# Settings by stage, each file an input of its own stage only
include $(TOP_FLOW)/synth.mk
include $(TOP_FLOW)/floorplan.mk
include $(TOP_FLOW)/place.mk
include $(TOP_FLOW)/cts.mk
include $(TOP_FLOW)/route.mk
