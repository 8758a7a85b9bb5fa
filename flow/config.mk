PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
design_json = $(shell $(or $(PYTHON_EXE),python3) -c 'import json, sys; d = json.load(open(sys.argv[1])); print($(1))' $(PROJECT_DIR)/design.json)

export DESIGN_NAME = glasseye_chn
export PLATFORM    = asap7

# SYNTHESIS
export VERILOG_FILES          = $(addprefix $(PROJECT_DIR)/,$(call design_json," ".join(d["files"])))
export VERILOG_INCLUDE_DIRS   = $(addprefix $(PROJECT_DIR)/,$(call design_json," ".join(d["inc"])))
export SDC_FILE               = $(PROJECT_DIR)/flow/constraints/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = $(call design_json,round(d["clocks"][0]["period_ns"] * 1000))

ifneq ($(HB3_TAPS),)
export VERILOG_TOP_PARAMS = HB3_TAPS $(HB3_TAPS)
endif

# The parallel halfband's digit tables take Yosys's own reader minutes to
# elaborate; read_slang takes seconds.
export SYNTH_HDL_FRONTEND = slang

export CORNER        = WC
export ASAP7_USE_VT  = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS    = -noabc

# Module boundaries stay, so that placement and path reports can name the units.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
