DESIGN    := glasseye_chn
BUILD     ?= build/$(DESIGN)
NUM_CORES ?= 6
CONFIG    := flow/config.mk
SDC       ?= flow/constraints/flow.sdc
PYTHON    := $(or $(PYTHON_EXE),python3)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-place clean FORCE

design_json = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print($(1))')
RTL         = $(call design_json," ".join(d["files"]))
INCLUDES    = $(wildcard $(addsuffix /*.vh,$(call design_json," ".join(d["inc"]))))
CONSTRAINTS = $(SDC) $(filter-out $(SDC),$(wildcard flow/constraints/*.sdc flow/constraints/*.tcl))

ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base

# The platform sets DONT_USE_CELLS outright, so the addition goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = $(shell $(ORFS_MAKE) -s print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p') DFFHQx4_ASAP7_75t_*

ORFS = $(ORFS_MAKE) WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC)) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(HB3_TAPS),HB3_TAPS=$(HB3_TAPS))

ORFS_VARIABLES = LIB_FILES TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLATFORM_DIR
TIME = env time -f 'Elapsed %e s, peak memory %M kB'
RUN  = source $(BUILD)/orfs.env && QT_QPA_PLATFORM=offscreen \
       BUILD_DIR=$(BUILD) NUM_CORES=$(NUM_CORES) SDC_FILE=$(SDC) TAP_CELL=$$TAP_CELL_NAME \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' $(TIME) openroad -exit -no_init -no_splash -threads $(NUM_CORES)

# A stage runs again when the content of its inputs changes. Each stamp holds
# their hashes and is rewritten only when they differ.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) && echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb

ci-place: place
	$(RUN) flow/check.tcl 2>&1 | tee $(BUILD)/logs/check.log
	test -s $(BUILD)/place.png

clean:
	rm -rf $(BUILD)

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(CONFIG) design.json $(RTL) $(INCLUDES),DONT_USE_CELLS=$(DONT_USE_CELLS) HB3_TAPS=$(HB3_TAPS))

# OpenSTA does not read the signed port declarations that hierarchical
# synthesis writes, so the keyword is taken out before the netlist is loaded.
$(BUILD)/synth.odb: $(BUILD)/synth.stamp
	rm -rf $(BUILD)/orfs
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(BUILD)/logs/synth.log
	sed -i -E 's/^(\s*(input|output|inout|wire|reg))\s+signed\b/\1/' $(ORFS_RESULTS)/1_2_yosys.v
	$(ORFS) synth 2>&1 | tee -a $(BUILD)/logs/synth.log
	cp $(BUILD)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(BUILD)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

$(BUILD)/synth.v: $(BUILD)/synth.odb

$(BUILD)/orfs.env: $(BUILD)/synth.stamp
	mkdir -p $(@D)
	$(ORFS_MAKE) -s $(addprefix print-,$(ORFS_VARIABLES)) \
	  | sed -n "s/^\([A-Z_]*\): *\(.*\)/export \1='\2'/p" > $@

# FLOORPLAN
$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp FORCE
	$(call stamp,$(BUILD)/synth.stamp flow/floorplan.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.stamp | $(BUILD)/synth.odb $(BUILD)/orfs.env
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/floorplan.log

# PLACEMENT
$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp FORCE
	$(call stamp,$(BUILD)/floorplan.stamp flow/place.tcl flow/read_constraints.tcl flow/checks.tcl $(CONSTRAINTS))

$(BUILD)/place.odb: $(BUILD)/place.stamp | $(BUILD)/floorplan.odb $(BUILD)/orfs.env
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log
