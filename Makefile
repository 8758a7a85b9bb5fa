DESIGN    := glasseye_chn
BUILD     ?= build/$(DESIGN)
NUM_CORES ?= 8
SDC       ?= flow/constraints/flow.sdc
PYTHON    := $(or $(PYTHON_EXE),python3)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute route eco final gds views checks signoff formal ci-place clean FORCE

# SOURCES
# The tree's RTL and bench are release 1.0's and stay frozen. Release 2.0 is
# revision 3: a copy of the tree under SOURCE with the patches of eco/
# applied, from which the flow synthesises. SOURCE=. takes the tree itself,
# which is release 1.0.
SOURCE      ?= build/source
PATCHES     := eco/eco1-rtl.patch eco/eco1-bench.patch eco/eco4-rtl.patch eco/eco4-bench.patch
SOURCE_COPY := design.json rtl tb models flow/config.mk flow/constraints
CONFIG      := $(SOURCE)/flow/config.mk

# RTL and INCLUDES are relative to SOURCE
design_json = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(SOURCE)/design.json")); print($(1))')
RTL         = $(call design_json," ".join(d["files"]))
INCLUDES    = $(patsubst $(SOURCE)/%,%,$(wildcard $(addsuffix /*.vh,$(addprefix $(SOURCE)/,$(call design_json," ".join(d["inc"]))))))
CONSTRAINTS = $(SDC) $(filter-out $(SDC),$(wildcard flow/constraints/*.sdc flow/constraints/*.tcl))

ORFS_MAKE    = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG)
ORFS_RESULTS = $(BUILD)/orfs/results/asap7/$(DESIGN)/base

# The platform sets DONT_USE_CELLS outright, so the addition goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE_CELLS = $(shell $(ORFS_MAKE) -s print-DONT_USE_CELLS | sed -n 's/^DONT_USE_CELLS: //p') DFFHQx4_ASAP7_75t_*

ORFS = $(ORFS_MAKE) WORK_HOME=$(BUILD)/orfs NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(SDC)) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(HB3_TAPS),HB3_TAPS=$(HB3_TAPS))

ORFS_VARIABLES = LIB_FILES TAP_CELL_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLATFORM_DIR \
                 WC_NLDM_LIB_FILES WC_NLDM_DFF_LIB_FILE BC_NLDM_LIB_FILES BC_NLDM_DFF_LIB_FILE \
                 ADDITIONAL_LIBS FILL_CELLS GDS_FILES KLAYOUT_TECH_FILE TECH_LEF SC_LEF \
                 ADDITIONAL_LEFS RCX_RULES UTILS_DIR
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

# The same with the files named relative to folder $(1), so that a build
# from the copy hashes them under the tree's names.
define stamp_in
@mkdir -p $(@D)
@{ cd $(1) && sha256sum $(2) && echo '$(3)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

synth: $(BUILD)/synth.odb
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# SIGN-OFF
# The project's own checks on the hand-off
checks: handoff
	RTL_DIR=$(SOURCE)/rtl UNTREED=$(BUILD)/place.odb SPARE_PLAN=$(SPARES)/spare_plan.txt scripts/checks.sh $(SPARES)

# `make signoff` builds the hand-off and judges it by its configuration and
# the project's checks (scripts/signoff_all.sh). The sign-off runs at
# SIGNOFF_CORES (4) threads beside the checks on one; SIGNOFF_ARGS (--record,
# say) go to the sign-off run, and either failing fails the target.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 4
VIEWS_CORES ?= 4
SIGNOFF_ALL = SIGNOFF_CORES=$(SIGNOFF_CORES) SOURCE=$(SOURCE) BUILD=$(BUILD) SPARES=$(SPARES) \
              SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_all.sh

.PHONY: signoff-begin signoff-handoff

# The sign-off reads the copy's design file, which make writes first.
SOURCE_JSON = $(if $(filter .,$(SOURCE)),,$(SOURCE).json)

signoff-begin: $(SOURCE_JSON)
	$(SIGNOFF_ALL) begin

signoff-handoff: handoff | signoff-begin
	$(SIGNOFF_ALL) one handoff

signoff: signoff-handoff
	$(SIGNOFF_ALL) end

# The mutant survivors of nco and sincos against the RTL, by proof
formal:
	formal/run.sh build/formal

ci-place: place
	$(RUN) flow/check.tcl 2>&1 | tee $(BUILD)/logs/check.log
	test -s $(BUILD)/place.png

clean:
	rm -rf $(BUILD)

# SOURCE COPY
# The copy is made again from the tree and the patches whenever their content
# changes. The sign-off runs from the project's root, so it reads the copy's
# design file with its source paths led into the copy ($(SOURCE).json).
.PHONY: source

source: $(SOURCE).json

ifneq ($(SOURCE),.)
$(SOURCE).stamp: FORCE
	$(call stamp,$(PATCHES) $(shell find $(SOURCE_COPY) -type f | sort))

$(SOURCE)/design.json: $(SOURCE).stamp
	rm -rf $(SOURCE)
	mkdir -p $(SOURCE)/flow
	cp -r design.json rtl tb models $(SOURCE)/
	cp -r flow/config.mk flow/constraints $(SOURCE)/flow/
	for p in $(PATCHES); do patch -d $(SOURCE) -p1 --no-backup-if-mismatch --forward < $$p || exit; done

$(SOURCE).json: $(SOURCE)/design.json
	$(PYTHON) -c 'import json, sys; src = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  lead = lambda p: src + "/" + p; \
	  d["files"] = [lead(p) for p in d["files"]]; d["inc"] = [lead(p) for p in d["inc"]]; \
	  d["bench"]["files"] = [lead(p) for p in d["bench"]["files"]]; d["bench"]["inc"] = [lead(p) for p in d["bench"]["inc"]]; \
	  d["model"] = lead(d["model"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(SOURCE) $@
endif

# SYNTHESIS
$(BUILD)/synth.stamp: FORCE | $(SOURCE)/design.json
	$(call stamp_in,$(SOURCE),flow/config.mk design.json $(RTL) $(INCLUDES),DONT_USE_CELLS=$(DONT_USE_CELLS) HB3_TAPS=$(HB3_TAPS))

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
	$(call stamp,$(BUILD)/floorplan.stamp flow/place.tcl flow/scan.tcl flow/read_constraints.tcl flow/checks.tcl $(CONSTRAINTS))

$(BUILD)/place.odb: $(BUILD)/place.stamp | $(BUILD)/floorplan.odb $(BUILD)/orfs.env
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	$(RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/place.log

# CLOCK TREE
# The tree's stage writes the scan chain list too.
$(BUILD)/scan_chains.txt: $(BUILD)/cts.odb ;

$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	$(call stamp,$(BUILD)/place.stamp flow/cts.tcl flow/cts_shift.tcl flow/port_hold.tcl flow/load.tcl flow/scan.tcl flow/clock_gates.tcl flow/clock_leaves.tcl)

# The tree and the functional repairs, then hold from the reset pins in shift mode.
$(BUILD)/cts.odb: $(BUILD)/cts.stamp | $(BUILD)/place.odb $(BUILD)/orfs.env
	$(RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/cts.log
	$(RUN_SHIFT) flow/cts_shift.tcl 2>&1 | tee $(BUILD)/logs/cts_shift.log

# ROUTING
$(BUILD)/groute.stamp: $(BUILD)/cts.stamp FORCE
	$(call stamp,$(BUILD)/cts.stamp flow/groute.tcl flow/port_hold.tcl)

$(BUILD)/groute.odb: $(BUILD)/groute.stamp | $(BUILD)/cts.odb $(BUILD)/orfs.env
	$(RUN) flow/groute.tcl 2>&1 | tee $(BUILD)/logs/groute.log

$(BUILD)/route.stamp: $(BUILD)/groute.stamp FORCE
	$(call stamp,$(BUILD)/groute.stamp flow/route.tcl)

$(BUILD)/route.odb: $(BUILD)/route.stamp | $(BUILD)/groute.odb $(BUILD)/orfs.env
	$(RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/route.log

# ECO ON THE ROUTED DATABASE
# Extraction, then the functional session and the shift session (flow/eco.tcl):
# threshold-voltage swaps, which need no new routing.
RUN_SHIFT = $(subst SDC_FILE=$(SDC),SDC_FILE=flow/constraints/shift.sdc,$(RUN))

$(BUILD)/eco.stamp: $(BUILD)/route.stamp FORCE
	$(call stamp,$(BUILD)/route.stamp flow/eco.tcl flow/eco_extract.tcl flow/vt_swap.tcl $(CONSTRAINTS))

$(BUILD)/eco.odb: $(BUILD)/eco.stamp | $(BUILD)/route.odb $(BUILD)/orfs.env
	$(RUN) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/logs/eco_extract.log
	export ECO_MODE=func && $(RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_func.log
	export ECO_MODE=shift && $(RUN_SHIFT) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/eco_shift.log

# FINAL DATABASE, NETLIST, PARASITICS
# ECO=0 takes the routed database as it is, to judge it without the ECO.
ECO        ?= 1
FINAL_FROM := $(if $(filter 0,$(ECO)),route,eco)

$(BUILD)/final.stamp: $(BUILD)/$(FINAL_FROM).stamp FORCE
	$(call stamp,$(BUILD)/$(FINAL_FROM).stamp flow/final.tcl,FINAL_FROM=$(FINAL_FROM))

$(BUILD)/final.odb: $(BUILD)/final.stamp | $(BUILD)/$(FINAL_FROM).odb $(BUILD)/orfs.env
	export FINAL_FROM=$(FINAL_FROM) && $(RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/final.log

# GDS
# The SRAMs are abstracts with no layout, so their cells stay empty in the GDS.
# KLayout finds the LEFs from the DEF's folder.
$(BUILD)/final.gds: $(BUILD)/final.odb
	source $(BUILD)/orfs.env && $(PYTHON) $$UTILS_DIR/generate_klayout_tech.py \
	  --template $$KLAYOUT_TECH_FILE --output $(BUILD)/klayout.lyt \
	  --lef-files $$TECH_LEF $$SC_LEF $$ADDITIONAL_LEFS --reference-dir $(BUILD)
	source $(BUILD)/orfs.env && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen $(TIME) \
	  klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$$GDS_FILES" -rd seal_file="" -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map="" \
	  -r $$UTILS_DIR/def2stream.py 2>&1 | tee $(BUILD)/logs/gds.log

# HAND-OFF VIEWS
# A max and a min Liberty model per corner, each corner from its own session,
# the abstract from the SS one, and the pin map. Each mode's constraints are
# written from the final database as one plain SDC, which OpenSTA reads back
# at every corner with the netlist and SPEF of the views folder, and the worst
# slacks go to readback.txt. The GDS is written first and copied in.
# Views of an earlier run are removed first, so that neither a model with one
# library per corner nor a copy of the flow's constraint files, which source
# the sign-off helper, can be handed off beside the new ones.
HANDOFF_CONSTRAINTS = flow/constraints/func.sdc flow/constraints/shift.sdc
# The views are written at VIEWS_CORES threads, so that they can run beside
# a build stage; their content does not depend on the thread count.
RUN_VIEWS = $(subst -threads $(NUM_CORES),-threads $(VIEWS_CORES),$(subst NUM_CORES=$(NUM_CORES),NUM_CORES=$(VIEWS_CORES),$(RUN)))
READBACK  = source $(BUILD)/orfs.env && BUILD_DIR=$(BUILD) $(TIME) sta -no_init -no_splash -threads $(VIEWS_CORES) -exit

views: $(BUILD)/final.odb | $(BUILD)/final.gds
	mkdir -p $(BUILD)/views $(BUILD)/logs
	rm -f $(BUILD)/views/*.lib $(BUILD)/views/*.sdc $(BUILD)/views/*.tcl $(BUILD)/views/readback.txt
	export CORNER=SS && $(RUN_VIEWS) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_ss.log
	export CORNER=TT && $(RUN_VIEWS) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_tt.log
	export CORNER=FF && $(RUN_VIEWS) flow/views.tcl 2>&1 | tee $(BUILD)/logs/views_ff.log
	$(RUN_VIEWS) flow/pin_map.tcl 2>&1 | tee $(BUILD)/logs/pin_map.log
	cp $(BUILD)/final.v $(BUILD)/final.spef $(BUILD)/views/
	for constraints in $(HANDOFF_CONSTRAINTS); do \
	  mode=$$(basename $$constraints .sdc); \
	  export HANDOFF_SDC=$$constraints && $(RUN_VIEWS) flow/views_sdc.tcl 2>&1 | tee $(BUILD)/logs/views_sdc_$$mode.log || exit; \
	  for corner in SS TT FF; do \
	    export MODE=$$mode CORNER=$$corner && $(READBACK) flow/readback.tcl 2>&1 | tee $(BUILD)/logs/readback_$${mode}_$$corner.log || exit; \
	  done; \
	done
	if [ -f $(BUILD)/final.gds ]; then cp $(BUILD)/final.gds $(BUILD)/views/; fi

# LEAKAGE RECOVERY ON THE ROUTED DATABASE
# flow/vt_recover.tcl makes cells with setup slack to spare one flavour
# slower, round by round, in functional mode, and checks the result in shift
# mode. Only masters change, so the database it writes stands for the routed
# one, and the stages above take it on through a sub-make in its own folder:
# extraction and the threshold-voltage swaps, and the final database. The
# sub-make spells the folder with a trailing /. so that its targets differ
# from the ones of this section, and -o keeps it off the routed database,
# its stamp and the settings, and so off everything before them.
RECOVER          ?= build/$(DESIGN)_recover
RECOVER_RUN       = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(RECOVER),$(RUN))
RECOVER_RUN_SHIFT = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(RECOVER),$(RUN_SHIFT))

.PHONY: recover-route recover recover-measure recover-picture

recover-route: $(RECOVER)/route.odb

$(RECOVER)/recover.stamp: $(BUILD)/final.stamp FORCE | $(BUILD)/final.odb
	$(call stamp,$(BUILD)/final.odb $(BUILD)/final.spef flow/vt_recover.tcl flow/vt_swap.tcl flow/load.tcl $(CONSTRAINTS))

$(RECOVER)/route.odb: $(RECOVER)/recover.stamp | $(RECOVER)/orfs.env
	mkdir -p $(RECOVER)/logs
	rm -f $@ $(RECOVER)/recover_func.odb
	export RECOVER_MODE=func START_ODB=$(BUILD)/final.odb START_SPEF=$(BUILD)/final.spef && \
	  $(RECOVER_RUN) flow/vt_recover.tcl 2>&1 | tee $(RECOVER)/logs/recover_func.log
	export RECOVER_MODE=shift START_SPEF=$(BUILD)/final.spef && \
	  $(RECOVER_RUN_SHIFT) flow/vt_recover.tcl 2>&1 | tee $(RECOVER)/logs/recover_shift.log
	test -f $@
	sha256sum $@ > $(RECOVER)/route.stamp

$(RECOVER)/orfs.env: | $(BUILD)/orfs.env
	mkdir -p $(@D)
	cp $(BUILD)/orfs.env $@

RECOVER_MAKE = $(MAKE) --no-print-directory BUILD=$(RECOVER)/. \
               -o $(RECOVER)/./route.odb -o $(RECOVER)/./route.stamp -o $(RECOVER)/./orfs.env

recover: $(RECOVER)/route.odb $(RECOVER)/orfs.env
	$(RECOVER_MAKE) final

# Every cell's class, flavour and slacks before and after the recovery, for
# the record's tables (scripts/power_tables.py).
recover-measure: recover
	export MEASURE_DIR=$(RECOVER)/measure_before MEASURE_ODB=$(BUILD)/final.odb MEASURE_SPEF=$(BUILD)/final.spef && \
	  $(RECOVER_RUN) eco_flow/measure.tcl 2>&1 | tee $(RECOVER)/logs/measure_before.log
	export MEASURE_DIR=$(RECOVER)/measure_after MEASURE_ODB=$(RECOVER)/final.odb MEASURE_SPEF=$(RECOVER)/final.spef && \
	  $(RECOVER_RUN) eco_flow/measure.tcl 2>&1 | tee $(RECOVER)/logs/measure_after.log

# Flavour of every placed cell, before and after the recovery
recover-picture: recover
	source $(RECOVER)/orfs.env && $(PYTHON) scripts/flavour_map.py $(RECOVER)/flavours.png $(BUILD)/final.def $(RECOVER)/final.def

# SPARE CELLS
# eco_flow/spares.tcl measures the recovered final database, plans the
# clusters and places the spares and their tie cells on free sites with
# every other cell where it is; eco_flow/spare_baseline.tcl then takes the
# rule check's baseline in each cluster's box. The tie nets are routed on M2
# and M3 in rounds, with every other wire held, and the stages above take
# the routed database on as they do the recovered one. This build is the
# hand-off.
SPARES        ?= build/$(DESIGN)_spares
SPARES_RUN     = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(SPARES),$(RUN))
SPARES_ROUNDS  = 20

.PHONY: spares-route spares spares-gds handoff spares-picture

spares-route: $(SPARES)/route.odb

$(SPARES)/spare_place.stamp: recover FORCE
	$(call stamp,$(RECOVER)/final.odb eco_flow/spares.tcl eco_flow/spare_sites.tcl eco_flow/spare_recipe.tcl eco_flow/spare_baseline.tcl eco_flow/rules.tcl flow/load.tcl)

$(SPARES)/spare_place.odb: $(SPARES)/spare_place.stamp | $(SPARES)/orfs.env
	mkdir -p $(SPARES)/logs
	export RELEASE_ODB=$(RECOVER)/final.odb && $(SPARES_RUN) eco_flow/spares.tcl 2>&1 | tee $(SPARES)/logs/spares.log
	export RELEASE_ODB=$(RECOVER)/final.odb && $(SPARES_RUN) eco_flow/spare_baseline.tcl 2>&1 | tee $(SPARES)/logs/spare_baseline.log

$(SPARES)/spare_route.stamp: $(SPARES)/spare_place.stamp FORCE
	$(call stamp,$(SPARES)/spare_place.stamp eco_flow/spare_route.tcl eco_flow/spare_check.tcl)

# Each round routes the tie nets without wires (spare_route.tcl) and runs
# the rule check in the clusters' boxes (spare_check.tcl), which writes
# route.odb once they are clean. A round that finds a cell it cannot serve
# moves it and writes spare_routing.odb for the next. Run 24 used all ten
# rounds of the earlier bound: from the fourth round one M2 short of the tie
# net of spare_c34_tielo_1 moved the spare nearest to it, one a round, seven
# of cluster c34 before the tie cell itself in the tenth.
$(SPARES)/route.odb: $(SPARES)/spare_route.stamp | $(SPARES)/spare_place.odb
	rm -f $@ $(SPARES)/spare_routing.odb $(SPARES)/spare_routed.odb $(SPARES)/spare_refused.txt $(SPARES)/spare_rounds.txt \
	  $(SPARES)/logs/spare_route_*.log $(SPARES)/logs/spare_check_*.log
	for round in $$(seq $(SPARES_ROUNDS)); do \
	  $(SPARES_RUN) eco_flow/spare_route.tcl 2>&1 | tee $(SPARES)/logs/spare_route_$$round.log || exit; \
	  if [ -f $(SPARES)/spare_routed.odb ]; then \
	    $(SPARES_RUN) eco_flow/spare_check.tcl 2>&1 | tee $(SPARES)/logs/spare_check_$$round.log || exit; \
	  fi; \
	  if [ -f $@ ]; then break; fi; \
	done
	test -f $@ || { echo "Not routed after $(SPARES_ROUNDS) rounds."; exit 1; }
	sha256sum $@ > $(SPARES)/route.stamp

$(SPARES)/orfs.env: | $(BUILD)/orfs.env
	mkdir -p $(@D)
	cp $(BUILD)/orfs.env $@

# The spares are on no chain, so the chains are those of the tree stage.
$(SPARES)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# HAND-OFF
# The final database, GDS and views of the spares' build, with the spare
# list (eco_flow/spare_list.tcl).
SPARES_MAKE = $(MAKE) --no-print-directory BUILD=$(SPARES)/. \
              -o $(SPARES)/./route.odb -o $(SPARES)/./route.stamp -o $(SPARES)/./orfs.env

spares: $(SPARES)/route.odb $(SPARES)/orfs.env
	$(SPARES_MAKE) final

spares-gds: spares
	$(SPARES_MAKE) gds

handoff: spares-gds $(SPARES)/scan_chains.txt
	$(SPARES_MAKE) views
	$(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(SPARES),$(RUN_VIEWS)) eco_flow/spare_list.tcl 2>&1 | tee $(SPARES)/logs/spare_list.log

# The spare clusters over the placed cells, with the distance bound
spares-picture: spares
	source $(SPARES)/orfs.env && $(PYTHON) scripts/spare_map.py $(SPARES)/spares.png $(SPARES)/final.def
