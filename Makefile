# Spicebush-HRE build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := hre
THREADS ?= 8
BUILD := build/$(TOP)
STAMPS := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# RTL, package first
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(RTL_FILES),)
$(error design.json lists no RTL files)
endif
ifneq ($(filter rtl/%,$(RTL_FILES)),)
ifneq ($(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)),)
$(warning design.json leaves out $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)))
endif
endif
else
RTL_FILES := rtl/hre_pkg.sv $(filter-out rtl/hre_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Constraints
SDC_FILE := constraints/hre_func.sdc
SDC_SHIFT_FILE := constraints/hre_shift.sdc
SDC_FILES := $(sort $(wildcard constraints/*.sdc)) /opt/signoff/sdc.tcl

# Threshold voltages of synthesis; SLVT joins from the clock tree on, for the tree's
# buffers and the cells that the threshold voltage step moves
VTS := LVT RVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL

# Kit views, Liberty unpacked at run time into the build folder
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
LIB_DIR := $(BUILD)/lib
cell_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_$(2)_nldm_211120.lib INVBUF_$(vt)_$(2)_nldm_220122.lib OA_$(vt)_$(2)_nldm_211120.lib \
  SEQ_$(vt)_$(2)_nldm_220123.lib SIMPLE_$(vt)_$(2)_nldm_211120.lib))
LIBS_SS := $(call cell_libs,$(VTS),SS)
LIBS_TT := $(call cell_libs,$(VTS),TT)
LIBS_FF := $(call cell_libs,$(VTS),FF)
SLVT_LIBS_SS := $(call cell_libs,SLVT,SS)
SLVT_LIBS_TT := $(call cell_libs,SLVT,TT)
SLVT_LIBS_FF := $(call cell_libs,SLVT,FF)
MACROS := fakeram7_256x256 fakeram7_64x256 fakeram7_64x28 fakeram_256x64
MACRO_LIBS := $(addprefix $(LIB_DIR)/,$(addsuffix .lib,$(MACROS)))
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

# Stage results
NETLIST := $(BUILD)/synth/$(TOP).v
SYNTH_STAGES := $(BUILD)/synth/stages
PLACED_NETLIST := $(BUILD)/place.v
PLACED_DEF := $(BUILD)/place.def

# Environment of the layout scripts
export FLOW_HOME PLATFORM_DIR SDC_FILE SDC_SHIFT_FILE
export RESULTS_DIR := $(BUILD)
export NUM_CORES := $(THREADS)
export SYNTH_NETLIST_FILES := $(NETLIST)
export LIB_DIR LIBS_SS LIBS_TT LIBS_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export SLVT_LIBS_SS SLVT_LIBS_TT SLVT_LIBS_FF SLVT_LEF

.PHONY: all synth libs sim sim-contexts equiv early ci ci-flow clean FORCE
all: synth

# Rewrite a stage's hash of its inputs only when it differs, so that the stage
# is redone when their content changes and not when only their dates do.
update_hash = @mkdir -p $(@D); \
  { sha256sum $(filter-out FORCE,$^); echo '$(HASH_EXTRA)'; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $(@F) changed"; fi

# Unpack the kit's Liberty
libs: $(LIBS_SS) $(LIBS_TT) $(LIBS_FF) $(SLVT_LIBS_SS) $(SLVT_LIBS_TT) $(SLVT_LIBS_FF) $(MACRO_LIBS)
$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@
$(LIB_DIR)/%.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Synthesis at the slow corner
synth: $(NETLIST)
$(STAMPS)/synth.hash: private HASH_EXTRA = $(SYNTH_VERSION) $(VTS)
$(STAMPS)/synth.hash: $(RTL_FILES) $(SDC_FILES) $(LIBS_SS) $(MACRO_LIBS) tools/synth.tcl FORCE
	$(update_hash)
$(NETLIST): $(STAMPS)/synth.hash
	$(call need_tool,$(SYNTH_VERSION),synthesis)
	@mkdir -p $(@D)
	rm -f $@
	$(RUN_SYNTH) top=$(TOP) netlist=$@ sdc=$(SDC_FILE) stages=$(SYNTH_STAGES) threads=$(THREADS) \
	  'libs=$(LIBS_SS)' 'macros=$(MACRO_LIBS)' 'lefs=$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' \
	  'rtl=$(RTL_FILES)' 2>&1 | tee $(@D)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Layout stages: floorplan, pdn, scan, place, check-floorplan
-include flow/stages.mk

# Gate-level runs of the routed netlist
-include tests/netlist/netlist.mk

# Hand-off views of the routed block
-include flow/handoff.mk

# Functional ECO on the routed block
-include flow/eco.mk

# Protocol models
-include model/model.mk

# Counter high bits
-include tests/counters/counters.mk

# Testbench in the simulator; TEST=name picks one run, SEED=n draws another start, and
# RTL_COPY=folder runs the bench on a copy of rtl/ there, such as one with a fault put in by hand
TEST ?=
SEED ?= 1
RTL_COPY ?=
SIM_DIR := $(if $(RTL_COPY),$(BUILD)/sim-copy,$(BUILD)/sim)
SIM_DESIGN := $(if $(RTL_COPY),$(SIM_DIR)/design.json,design.json)
sim:
	$(call need_tool,$(SIM_VERSION),the simulator)
ifneq ($(RTL_COPY),)
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = [sys.argv[1] + name[3:] if name.startswith("rtl/") else name for name in design["files"]]; \
	  print(json.dumps(design, indent=2))' $(abspath $(RTL_COPY)) > $(SIM_DESIGN)
endif
	$(RUN_SIM) design=$(SIM_DESIGN) dir=$(SIM_DIR) 'simulator=$(SIM)' test=$(TEST) seed=$(SEED)

# The bench on a copy of the RTL with another number of contexts, 48 to 64 in steps of four
# (outside CI). Every run passes at each count but the short run at 48, whose aligned window
# misses as listed in signoff/pending, and below 64 the limits run also sends records with an
# index out of range. CONTEXTS_TEST picks each run of design.json with that test name,
# or all twelve when it is empty, and SEED sets only the simulator's own seed.
CONTEXTS ?= 48
CONTEXTS_TEST ?= limits
sim-contexts:
	$(call need_tool,$(SIM_VERSION),the simulator)
	rm -rf $(BUILD)/contexts$(CONTEXTS)
	python3 tests/contexts/copy_design.py --contexts $(CONTEXTS) --out $(BUILD)/contexts$(CONTEXTS)
	$(RUN_SIM) design=$(BUILD)/contexts$(CONTEXTS)/design.json dir=$(BUILD)/contexts$(CONTEXTS)/sim \
	  'simulator=$(SIM)' test=$(CONTEXTS_TEST) seed=$(SEED)

# Equivalence of the placed netlist with the RTL
EQUIV_DIR := $(BUILD)/equiv
equiv: $(EQUIV_DIR)/pass
$(STAMPS)/equiv.hash: private HASH_EXTRA = $(EQUIV_VERSION) $(SYNTH_VERSION)
$(STAMPS)/equiv.hash: $(PLACED_NETLIST) $(NETLIST) $(RTL_FILES) $(LIBS_SS) $(MACRO_LIBS) tools/equiv.tcl FORCE
	$(update_hash)
$(EQUIV_DIR)/pass: $(STAMPS)/equiv.hash
	$(call need_tool,$(EQUIV_VERSION),equivalence)
	rm -f $@
	$(RUN_EQUIV) top=$(TOP) netlist=$(PLACED_NETLIST) dir=$(EQUIV_DIR) stages=$(SYNTH_STAGES) \
	  threads=$(THREADS) 'clocks=core_clk ctl_clk' constants=scan_en=0 remove=scan_out \
	  'libs=$(LIBS_SS) $(MACRO_LIBS)' 'rtl=$(RTL_FILES)'
	touch $@

# Constraints and taps of the placed design
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# Counter high bits and the sign-off groups of CI for both revisions, then the flow through
# global placement and the patched RTL's synthesis and equivalence
CI_GROUPS := lock,design,bench,mutants,coverage
ci: eco-rtl counters
	signoff run signoff/$(TOP).toml --only $(CI_GROUPS)
	signoff run signoff/$(TOP)_eco.toml --only $(CI_GROUPS)
	$(MAKE) ci-flow

ci-flow: synth place equiv early check-floorplan eco-equiv

# Both revisions to GDS, the project's own checks, then every sign-off check of each, with
# the main figures recorded in runs/signoff.csv, and the hand-off constraints against the
# constraints that each sign-off run read. After its DRC a sign-off run takes one timing,
# grid or drop job at a time, so the ECO revision's run starts once the base revision's DRC
# has ended, on fewer cores. Started together, the second run was killed for lack of
# memory during its DRC; a run holds about 14 GB itself, and up to 23 GB with its jobs in
# its first half hour on seven cores. The ECO revision's run also starts when the base
# revision's ends early, so that both verdicts are printed. Each run writes its own log,
# printed once both have ended. A run that ends second keeps the rows of runs/signoff.csv
# that the first wrote (tried with two short runs side by side).
# RELEASE=--release RECORD= applies the release bars and compares with the committed record.
RECORD ?= --record
RELEASE ?=
SIGNOFF_CORES ?= 7
SIGNOFF_SECOND_CORES ?= 3
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_WAIT_GROUP := drc
.PHONY: signoff
signoff: gds eco checks netlist-sims handoff check-handoff check-handoff-broken eco-checks
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/$(TOP).log $(SIGNOFF_LOGS)/$(TOP)_eco.log
	@echo "signoff: $(TOP) in $(SIGNOFF_LOGS)/$(TOP).log, $(TOP)_eco after its $(SIGNOFF_WAIT_GROUP) group in $(SIGNOFF_LOGS)/$(TOP)_eco.log"
	signoff run signoff/$(TOP).toml $(RECORD) $(RELEASE) -j $(SIGNOFF_CORES) > $(SIGNOFF_LOGS)/$(TOP).log 2>&1 & base_pid=$$!; \
	until awk '$$2 == "$(SIGNOFF_WAIT_GROUP)" { found = 1 } END { exit !found }' $(SIGNOFF_LOGS)/$(TOP).log 2> /dev/null \
	  || ! kill -0 $$base_pid 2> /dev/null; do sleep 20; done; \
	echo "signoff: $(TOP)_eco started at $$(date -u +%H:%M:%S)"; \
	signoff run signoff/$(TOP)_eco.toml $(RECORD) $(RELEASE) -j $(SIGNOFF_SECOND_CORES) > $(SIGNOFF_LOGS)/$(TOP)_eco.log 2>&1; eco=$$?; \
	wait $$base_pid; base=$$?; \
	cat $(SIGNOFF_LOGS)/$(TOP).log $(SIGNOFF_LOGS)/$(TOP)_eco.log; \
	echo "sign-off exit codes: $(TOP) $$base, $(TOP)_eco $$eco"; \
	test $$base -eq 0 && test $$eco -eq 0
	$(MAKE) check-handoff-signoff
	$(ECO_MAKE) check-handoff-signoff

clean:
	rm -rf $(BUILD)

FORCE:
