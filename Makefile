DESIGN    := glasseye_chn
BUILD     ?= build/$(DESIGN)
NUM_CORES ?= 8
CONFIG    := flow/config.mk
SDC       ?= flow/constraints/flow.sdc
PYTHON    := $(or $(PYTHON_EXE),python3)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan place cts groute route eco final gds views checks signoff formal ci-place clean FORCE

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
# The sign-off command judges the final database and GDS; the project's own
# checks follow even when it fails, and either failing fails the target.
checks: $(BUILD)/final.odb views
	scripts/checks.sh $(BUILD)

# `make signoff` judges release 1.0, its ECO 1 (revision 2, below), ECO 1's
# ECO 2 (leakage recovery) and ECO 2's ECO 3 (spare cells), each by its own
# configuration and the project's checks (scripts/signoff_all.sh). Each
# configuration's sign-off and checks start as soon as its build is done,
# beside the next build: with make -j2, a build stage at NUM_CORES (8)
# threads runs beside one sign-off at SIGNOFF_CORES (4) with its checks, or
# beside views at VIEWS_CORES (4), so that at most 14 of the 15 cores are
# asked for. Any of the eight failing fails the target.
# SIGNOFF_ARGS (--record, say) go to the four sign-off runs.
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 4
VIEWS_CORES ?= 4
SIGNOFF_ALL = SIGNOFF_CORES=$(SIGNOFF_CORES) BUILD=$(BUILD) ECO1=$(ECO1) ECO2=$(ECO2) ECO3=$(ECO3) \
              SIGNOFF_ARGS='$(SIGNOFF_ARGS)' scripts/signoff_all.sh

.PHONY: signoff-begin signoff-release signoff-eco1 signoff-eco2 signoff-eco3

signoff-begin:
	$(SIGNOFF_ALL) begin

signoff-release: $(BUILD)/final.gds views | signoff-begin
	$(SIGNOFF_ALL) one release

signoff-eco1: eco1-views | signoff-begin
	$(SIGNOFF_ALL) one eco1

signoff-eco2: eco2-views | signoff-begin
	$(SIGNOFF_ALL) one eco2

signoff-eco3: eco3-views | signoff-begin
	$(SIGNOFF_ALL) one eco3

signoff: signoff-release signoff-eco1 signoff-eco2 signoff-eco3
	$(SIGNOFF_ALL) end

# The mutant survivors of nco and sincos against the RTL, by proof
formal:
	formal/run.sh build/formal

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

# ECO 1 (REVISION 2) ON RELEASE 1.0'S ROUTED DATABASE
# The frozen tree stays as it is, so that the targets above still rebuild
# release 1.0. The ECO's sources are a copy of the tree under its own build
# folder with the patches of eco/ applied; synthesis uses release 1.0's
# settings (the copy's flow/config.mk equals the tree's), and the stages of
# eco_flow/ then take the changed logic into release 1.0's final database.
ECO1         ?= build/$(DESIGN)_eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := eco/eco1-rtl.patch eco/eco1-bench.patch
ECO1_COPY    := design.json rtl tb models flow/config.mk flow/constraints
# Synthesis runs from inside the copy with release 1.0's settings, so that
# the netlist's source attributes name rtl/*.v as release 1.0's do. It is a
# new synthesis all the same: the units that the patches leave alone do not
# all come out gate for gate as in release 1.0, so eco_flow/cones.py
# compares logic, not names, below the changed registers.
ECO1_ORFS    = $(MAKE) --no-print-directory -C $(ECO1_SRC) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
               WORK_HOME=$(abspath $(ECO1))/orfs NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(ECO1_SRC))/flow/constraints/flow.sdc \
               DONT_USE_CELLS='$(DONT_USE_CELLS)' $(if $(HB3_TAPS),HB3_TAPS=$(HB3_TAPS))
ECO1_RESULTS = $(ECO1)/orfs/results/asap7/$(DESIGN)/base

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1)/design.json
eco1-synth: $(ECO1)/synth.v

$(ECO1)/src.stamp: FORCE
	$(call stamp,$(ECO1_PATCHES) $(shell find $(ECO1_COPY) -type f | sort))

$(ECO1_SRC)/design.json: $(ECO1)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/flow
	cp -r design.json rtl tb models $(ECO1_SRC)/
	cp -r flow/config.mk flow/constraints $(ECO1_SRC)/flow/
	for p in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$p || exit; done

$(ECO1)/synth.stamp: $(ECO1)/src.stamp FORCE
	$(call stamp,$(ECO1)/src.stamp,DONT_USE_CELLS=$(DONT_USE_CELLS) HB3_TAPS=$(HB3_TAPS))

$(ECO1)/synth.v: $(ECO1)/synth.stamp | $(ECO1_SRC)/design.json $(BUILD)/final.odb
	rm -rf $(ECO1)/orfs
	mkdir -p $(ECO1)/logs $(ECO1)/reports
	$(ECO1_ORFS) $(abspath $(ECO1_RESULTS))/1_2_yosys.v 2>&1 | tee $(ECO1)/logs/synth.log
	sed -i -E 's/^(\s*(input|output|inout|wire|reg))\s+signed\b/\1/' $(ECO1_RESULTS)/1_2_yosys.v
	cp $(ECO1)/orfs/reports/asap7/$(DESIGN)/base/synth_stat.txt $(ECO1)/reports/synth_stat.txt
	cp $(ECO1_RESULTS)/1_2_yosys.v $@

# The sign-off runs from the project's root, so the ECO's design file is the
# copy's with its source paths led into the copy.
$(ECO1)/design.json: $(ECO1_SRC)/design.json
	$(PYTHON) -c 'import json, sys; src = sys.argv[2]; d = json.load(open(sys.argv[1])); \
	  lead = lambda p: src + "/" + p; \
	  d["files"] = [lead(p) for p in d["files"]]; d["inc"] = [lead(p) for p in d["inc"]]; \
	  d["bench"]["files"] = [lead(p) for p in d["bench"]["files"]]; d["bench"]["inc"] = [lead(p) for p in d["bench"]["inc"]]; \
	  d["model"] = lead(d["model"]); \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $< $(ECO1_SRC) $@

# ECO 1: PATCH, PLACEMENT AND ROUTING
# eco_flow/cones.py writes the patch for release 1.0's final database from
# the two syntheses. The stages of eco_flow/ apply it, place the new cells
# with every cell of the release locked, and route the changed nets again.
# ECO1_PATCH can name another patch file for a trial build.
ECO1_PATCH ?= $(ECO1)/eco1.patch
ECO1_RUN    = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(ECO1),$(RUN))

.PHONY: eco1-patch eco1-route eco1 eco1-gds eco1-views eco1-picture

eco1-patch: $(ECO1)/eco1.patch
eco1-route: $(ECO1)/route.odb

$(ECO1)/patch.stamp: $(ECO1)/synth.v FORCE | $(BUILD)/final.odb
	$(call stamp,eco_flow/cones.py $(BUILD)/final.v $(BUILD)/synth.v $(ECO1)/synth.v)

$(ECO1)/eco1.patch: $(ECO1)/patch.stamp
	mkdir -p $(ECO1)/logs
	source $(BUILD)/orfs.env && $(PYTHON) eco_flow/cones.py --old $(BUILD)/final.v --old-synth $(BUILD)/synth.v \
	  --new $(ECO1)/synth.v --liberty $$WC_NLDM_LIB_FILES $$ADDITIONAL_LIBS --hold scan_en=0 --hold test_mode=0 \
	  --dont-use '$(DONT_USE_CELLS)' --prefix eco1_ --out $@ 2>&1 | tee $(ECO1)/logs/cones.log

# The patch, placement and incremental global route share one session,
# since the router only reroutes the edits that it has seen. It writes
# eco1_netlist.odb, eco1_place.odb and eco1_groute.odb, and the box in
# which eco_flow/baseline.tcl then runs the baseline rule check on release
# 1.0's database.
$(ECO1)/eco1_groute.stamp: $(ECO1_PATCH) FORCE | $(BUILD)/final.odb
	$(call stamp,$(ECO1_PATCH) $(BUILD)/final.odb eco_flow/netlist.tcl eco_flow/place.tcl eco_flow/baseline.tcl eco_flow/rules.tcl flow/load.tcl)

$(ECO1)/eco1_groute.odb: $(ECO1)/eco1_groute.stamp
	mkdir -p $(ECO1)/logs
	export RELEASE_ODB=$(BUILD)/final.odb ECO_PATCH=$(ECO1_PATCH) && $(ECO1_RUN) eco_flow/place.tcl 2>&1 | tee $(ECO1)/logs/eco1_place.log
	export RELEASE_ODB=$(BUILD)/final.odb && $(ECO1_RUN) eco_flow/baseline.tcl 2>&1 | tee $(ECO1)/logs/eco1_baseline.log

# The release's ECO stage hashes route.stamp, so here it holds the hash of
# the routed database itself.
$(ECO1)/eco1_route.stamp: $(ECO1)/eco1_groute.stamp FORCE
	$(call stamp,$(ECO1)/eco1_groute.stamp eco_flow/route.tcl eco_flow/check.tcl eco_flow/rules.tcl)

# Each round of routing is two sessions: eco_flow/route.tcl routes the nets
# without wires and writes eco1_routed.odb, and eco_flow/check.tcl runs the
# router's rule check on it and writes route.odb once the block is clean.
# Either writes eco1_routing.odb instead, with nets for the next round.
ECO1_ROUNDS = 12

$(ECO1)/route.odb: $(ECO1)/eco1_route.stamp | $(ECO1)/eco1_groute.odb
	rm -f $@ $(ECO1)/eco1_routing.odb $(ECO1)/eco1_routed.odb $(ECO1)/eco1_route_changes.txt \
	  $(ECO1)/eco1_routed_nets.txt $(ECO1)/eco1_keepouts.txt $(ECO1)/logs/route_*.log $(ECO1)/logs/check_*.log
	for round in $$(seq $(ECO1_ROUNDS)); do \
	  $(ECO1_RUN) eco_flow/route.tcl 2>&1 | tee $(ECO1)/logs/route_$$round.log || exit; \
	  if [ -f $(ECO1)/eco1_routed.odb ]; then \
	    $(ECO1_RUN) eco_flow/check.tcl 2>&1 | tee $(ECO1)/logs/check_$$round.log || exit; \
	  fi; \
	  if [ -f $@ ]; then break; fi; \
	done
	test -f $@ || { echo "Not routed after $(ECO1_ROUNDS) rounds."; exit 1; }
	sha256sum $@ > $(ECO1)/route.stamp

$(ECO1)/orfs.env: | $(BUILD)/orfs.env
	mkdir -p $(@D)
	cp $(BUILD)/orfs.env $@

# The ECO adds no flop, so its scan chains are the release's, which the
# project's checks shift through the ECO's netlist.
$(ECO1)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ECO 1: FINAL DATABASE, GDS AND VIEWS
# The release's own rules take the routed database on: extraction and the
# threshold-voltage swaps, the final database, the GDS and the views. The
# sub-make spells the ECO's folder with a trailing /. so that its targets
# differ from the ones of this section, and -o keeps it off the routed
# database, its stamp and the settings, and so off everything before them.
ECO1_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO1)/. \
            -o $(ECO1)/./route.odb -o $(ECO1)/./route.stamp -o $(ECO1)/./orfs.env

eco1: $(ECO1)/route.odb $(ECO1)/orfs.env $(ECO1)/design.json
	$(ECO1_MAKE) final

eco1-gds: eco1
	$(ECO1_MAKE) gds

eco1-views: eco1-gds $(ECO1)/scan_chains.txt
	$(ECO1_MAKE) views

# The ECO's routed picture against release 1.0's, both written by the final
# stage: scripts/picture_diff.py draws the pixels that changed in red.
eco1-picture: eco1
	$(PYTHON) scripts/picture_diff.py $(BUILD)/final.png $(ECO1)/final.png $(ECO1)/final_diff.png

# ECO 2: LEAKAGE RECOVERY ON RELEASE 1.1'S ROUTED DATABASE
# flow/vt_recover.tcl makes cells with setup slack to spare one flavour
# slower, round by round, in functional mode, and checks the result in shift
# mode. Only masters change, so the database it writes stands for the routed
# one, and the release's own rules take it on as they do ECO 1's.
ECO2         ?= build/$(DESIGN)_eco2
ECO2_RUN      = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(ECO2),$(RUN))
ECO2_RUN_SHIFT = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(ECO2),$(RUN_SHIFT))

.PHONY: eco2-recover eco2 eco2-gds eco2-views eco2-measure eco2-picture

eco2-recover: $(ECO2)/route.odb

$(ECO2)/recover.stamp: eco1 FORCE
	$(call stamp,$(ECO1)/final.odb $(ECO1)/final.spef flow/vt_recover.tcl flow/vt_swap.tcl flow/load.tcl $(CONSTRAINTS))

$(ECO2)/route.odb: $(ECO2)/recover.stamp | $(ECO2)/orfs.env
	mkdir -p $(ECO2)/logs
	rm -f $@ $(ECO2)/recover_func.odb
	export RECOVER_MODE=func START_ODB=$(ECO1)/final.odb START_SPEF=$(ECO1)/final.spef && \
	  $(ECO2_RUN) flow/vt_recover.tcl 2>&1 | tee $(ECO2)/logs/recover_func.log
	export RECOVER_MODE=shift START_SPEF=$(ECO1)/final.spef && \
	  $(ECO2_RUN_SHIFT) flow/vt_recover.tcl 2>&1 | tee $(ECO2)/logs/recover_shift.log
	test -f $@
	sha256sum $@ > $(ECO2)/route.stamp

$(ECO2)/orfs.env: | $(BUILD)/orfs.env
	mkdir -p $(@D)
	cp $(BUILD)/orfs.env $@

$(ECO2)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ECO 2: FINAL DATABASE, GDS AND VIEWS
ECO2_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO2)/. \
            -o $(ECO2)/./route.odb -o $(ECO2)/./route.stamp -o $(ECO2)/./orfs.env

eco2: $(ECO2)/route.odb $(ECO2)/orfs.env
	$(ECO2_MAKE) final

eco2-gds: eco2
	$(ECO2_MAKE) gds

eco2-views: eco2-gds $(ECO2)/scan_chains.txt
	$(ECO2_MAKE) views

# Every cell's class, flavour and slacks on ECO 1's and ECO 2's final
# databases, for the record's tables (scripts/power_tables.py).
eco2-measure: eco2
	export MEASURE_DIR=$(ECO2)/measure_eco1 MEASURE_ODB=$(ECO1)/final.odb MEASURE_SPEF=$(ECO1)/final.spef && \
	  $(ECO2_RUN) eco_flow/measure.tcl 2>&1 | tee $(ECO2)/logs/measure_eco1.log
	export MEASURE_DIR=$(ECO2)/measure_eco2 MEASURE_ODB=$(ECO2)/final.odb MEASURE_SPEF=$(ECO2)/final.spef && \
	  $(ECO2_RUN) eco_flow/measure.tcl 2>&1 | tee $(ECO2)/logs/measure_eco2.log

# Flavour of every placed cell, release 1.1's beside ECO 2's
eco2-picture: eco2
	source $(ECO2)/orfs.env && $(PYTHON) scripts/flavour_map.py $(ECO2)/flavours.png $(ECO1)/final.def $(ECO2)/final.def

# ECO 3: SPARE CELLS IN RELEASE 1.2'S BASE
# eco_flow/spares.tcl measures release 1.2's final database, plans the
# clusters and places the spares and their tie cells on free sites with
# every release cell where it is; eco_flow/spare_baseline.tcl then takes the
# rule check's baseline on release 1.2 in each cluster's box. The tie nets
# are routed on M2 and M3 in rounds, with every other wire held, and the
# release's own rules take the routed database on as they do ECO 2's.
ECO3         ?= build/$(DESIGN)_eco3
ECO3_RUN      = $(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(ECO3),$(RUN))
ECO3_ROUNDS   = 10

.PHONY: eco3-route eco3 eco3-gds eco3-views eco3-picture

eco3-route: $(ECO3)/route.odb

$(ECO3)/spare_place.stamp: eco2 FORCE
	$(call stamp,$(ECO2)/final.odb eco_flow/spares.tcl eco_flow/spare_sites.tcl eco_flow/spare_recipe.tcl eco_flow/spare_baseline.tcl eco_flow/rules.tcl flow/load.tcl)

$(ECO3)/spare_place.odb: $(ECO3)/spare_place.stamp | $(ECO3)/orfs.env
	mkdir -p $(ECO3)/logs
	export RELEASE_ODB=$(ECO2)/final.odb && $(ECO3_RUN) eco_flow/spares.tcl 2>&1 | tee $(ECO3)/logs/spares.log
	export RELEASE_ODB=$(ECO2)/final.odb && $(ECO3_RUN) eco_flow/spare_baseline.tcl 2>&1 | tee $(ECO3)/logs/spare_baseline.log

$(ECO3)/spare_route.stamp: $(ECO3)/spare_place.stamp FORCE
	$(call stamp,$(ECO3)/spare_place.stamp eco_flow/spare_route.tcl eco_flow/spare_check.tcl)

# Each round routes the tie nets without wires (spare_route.tcl) and runs
# the rule check in the clusters' boxes (spare_check.tcl), which writes
# route.odb once they are clean. A round that finds a cell it cannot serve
# moves it and writes spare_routing.odb for the next.
$(ECO3)/route.odb: $(ECO3)/spare_route.stamp | $(ECO3)/spare_place.odb
	rm -f $@ $(ECO3)/spare_routing.odb $(ECO3)/spare_routed.odb $(ECO3)/spare_refused.txt $(ECO3)/spare_rounds.txt \
	  $(ECO3)/logs/spare_route_*.log $(ECO3)/logs/spare_check_*.log
	for round in $$(seq $(ECO3_ROUNDS)); do \
	  $(ECO3_RUN) eco_flow/spare_route.tcl 2>&1 | tee $(ECO3)/logs/spare_route_$$round.log || exit; \
	  if [ -f $(ECO3)/spare_routed.odb ]; then \
	    $(ECO3_RUN) eco_flow/spare_check.tcl 2>&1 | tee $(ECO3)/logs/spare_check_$$round.log || exit; \
	  fi; \
	  if [ -f $@ ]; then break; fi; \
	done
	test -f $@ || { echo "Not routed after $(ECO3_ROUNDS) rounds."; exit 1; }
	sha256sum $@ > $(ECO3)/route.stamp

$(ECO3)/orfs.env: | $(BUILD)/orfs.env
	mkdir -p $(@D)
	cp $(BUILD)/orfs.env $@

# The spares are on no chain, so the chains are the release's.
$(ECO3)/scan_chains.txt: $(BUILD)/scan_chains.txt
	mkdir -p $(@D)
	cp $< $@

# ECO 3: FINAL DATABASE, GDS AND VIEWS
# The hand-off gains the spare list (eco_flow/spare_list.tcl).
ECO3_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO3)/. \
            -o $(ECO3)/./route.odb -o $(ECO3)/./route.stamp -o $(ECO3)/./orfs.env

eco3: $(ECO3)/route.odb $(ECO3)/orfs.env
	$(ECO3_MAKE) final

eco3-gds: eco3
	$(ECO3_MAKE) gds

eco3-views: eco3-gds $(ECO3)/scan_chains.txt
	$(ECO3_MAKE) views
	$(subst BUILD_DIR=$(BUILD),BUILD_DIR=$(ECO3),$(RUN_VIEWS)) eco_flow/spare_list.tcl 2>&1 | tee $(ECO3)/logs/spare_list.log

# The spare clusters over ECO 3's placed cells, with the distance bound
eco3-picture: eco3
	source $(ECO3)/orfs.env && $(PYTHON) scripts/spare_map.py $(ECO3)/spares.png $(ECO3)/final.def
