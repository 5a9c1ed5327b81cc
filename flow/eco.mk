# Functional ECO of hre

# The ECO revision's own make runs set ECO_REVISION and see none of this
ifndef ECO_REVISION

ECO_BUILD := build/$(TOP)_eco
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := eco/range_merge.patch
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_BUILD)/rtl/%,$(RTL_FILES))
ECO_NETLIST := $(ECO_BUILD)/synth/$(TOP).v
ECO_FINAL := $(addprefix $(ECO_BUILD)/final.,odb def v spef)
ECO_LAYOUT_ENV := RESULTS_DIR=$(ECO_BUILD) ECO_FLAVOR=L ECO_CLASS_FLAVOR=SL

# The ECO revision's own make runs: the base rules in the ECO's folder, with its layout
# taken as built, so that they never start the base flow there
ECO_MAKE = $(MAKE) ECO_REVISION=1 BUILD=$(ECO_BUILD) 'RTL_FILES=$(ECO_RTL_FILES)' SIGNOFF_CONFIG=signoff/$(TOP)_eco.toml \
  $(foreach file,$(ECO_FINAL) $(ECO_BUILD)/final.gds $(ECO_BUILD)/scan_chains.txt,-o $(file))

.PHONY: eco-rtl eco-synth eco-layout eco-gds eco-equiv eco-equiv-routed eco-equiv-routed-broken eco-checks eco \
  eco-signoff

# Patched copy of the frozen RTL. It is made afresh on every call and a file is only
# replaced when its content differs, so that an edited copy never survives and the
# stages after it see no change in dates alone.
ECO_STAGING := $(ECO_BUILD)/staging
eco-rtl:
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/rtl $(ECO_BUILD)/rtl
	cp $(RTL_FILES) $(ECO_STAGING)/rtl/
	for patch in $(ECO_PATCHES); do patch --batch --forward --quiet -p1 -d $(ECO_STAGING) < $$patch || exit 1; done
	for file in $(ECO_STAGING)/rtl/*.sv; do \
	  cmp -s $$file $(ECO_BUILD)/rtl/$${file##*/} || cp $$file $(ECO_BUILD)/rtl/; done
	for file in $(ECO_BUILD)/rtl/*.sv; do \
	  test -f $(ECO_STAGING)/rtl/$${file##*/} || rm $$file; done
$(ECO_RTL_FILES): eco-rtl ;

# Synthesis of the patched RTL, which sign-off proves the changed layout against. Its own
# make run keeps the hash of its inputs, so that it is only redone when they change.
eco-synth: $(ECO_NETLIST)
$(ECO_NETLIST): $(ECO_RTL_FILES) FORCE
	$(MAKE) ECO_REVISION=1 BUILD=$(ECO_BUILD) 'RTL_FILES=$(ECO_RTL_FILES)' synth

# The change on the routed base layout, with the new flops in the base's scan chains, then
# fill, the final views and the GDS
eco-layout: $(ECO_FINAL)
$(ECO_STAMPS)/eco.hash: private HASH_EXTRA = $(PNR_VERSION) $(ECO_LAYOUT_ENV)
$(ECO_STAMPS)/eco.hash: $(BUILD)/final.odb $(BUILD)/scan_chains.txt $(SDC_FILES) flow/eco.tcl $(LAYOUT_COMMON) \
  $(TREE_INPUTS) FORCE
	$(update_hash)
$(ECO_BUILD)/droute.odb $(ECO_BUILD)/droute.def $(ECO_BUILD)/scan_chains.txt &: $(ECO_STAMPS)/eco.hash
	$(call need_tool,$(PNR_VERSION),the router)
	ln -sfn $(abspath $(BUILD)/final.odb) $(ECO_BUILD)/base.odb
	BASE_SCAN_CHAINS=$(BUILD)/scan_chains.txt $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_BUILD)/eco.log flow/eco.tcl
$(ECO_STAMPS)/finish.hash: private HASH_EXTRA = $(PNR_VERSION)
$(ECO_STAMPS)/finish.hash: $(ECO_BUILD)/droute.odb $(SDC_FILES) flow/finish.tcl flow/report_shift.tcl \
  $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(ECO_FINAL) &: $(ECO_STAMPS)/finish.hash
	$(call need_tool,$(PNR_VERSION),the router)
	ROUTED_STAGE=droute $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_BUILD)/finish.log flow/finish.tcl
	REPORT_STAGE=final $(ECO_LAYOUT_ENV) $(PNR) -log $(ECO_BUILD)/final_shift.log flow/report_shift.tcl

eco-gds: $(ECO_BUILD)/final.gds
$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(ECO_BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) --macro-lef $(MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --out $@

# Equivalence of the patched RTL's netlist with the patched RTL. Sign-off's equiv check proves
# the changed layout's netlist equal to that netlist.
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv
eco-equiv: $(ECO_EQUIV_DIR)/pass
$(ECO_STAMPS)/equiv.hash: private HASH_EXTRA = $(EQUIV_VERSION) $(SYNTH_VERSION)
$(ECO_STAMPS)/equiv.hash: $(ECO_NETLIST) $(ECO_RTL_FILES) $(LIBS_SS) $(MACRO_LIBS) tools/equiv.tcl FORCE
	$(update_hash)
$(ECO_EQUIV_DIR)/pass: $(ECO_STAMPS)/equiv.hash
	$(call need_tool,$(EQUIV_VERSION),equivalence)
	rm -f $@
	$(RUN_EQUIV) top=$(TOP) netlist=$(ECO_NETLIST) dir=$(ECO_EQUIV_DIR) stages=$(ECO_BUILD)/synth/stages \
	  threads=$(THREADS) 'clocks=core_clk ctl_clk' constants=scan_en=0 remove=scan_out \
	  'libs=$(LIBS_SS) $(MACRO_LIBS)' 'rtl=$(ECO_RTL_FILES)'
	touch $@

# Equivalence of the changed layout's netlist with the patched RTL, from both resets held
# low. Without a named reset the checker gave no answer on this netlist (exit 2, no relation
# found between the registers). The clock tree's cells come from their own library.
ECO_ROUTED_EQUIV_DIR := $(ECO_BUILD)/equiv_routed
ECO_ROUTED_EQUIV = $(RUN_EQUIV) top=$(TOP) stages=$(ECO_BUILD)/synth/stages threads=$(THREADS) \
  'clocks=core_clk ctl_clk' constants=scan_en=0 remove=scan_out 'reset=core_rst_n=0 ctl_rst_n=0' \
  'libs=$(LIBS_SS) $(MACRO_LIBS) $(SLVT_LIBS_SS)' 'rtl=$(ECO_RTL_FILES)'
eco-equiv-routed: $(ECO_ROUTED_EQUIV_DIR)/pass
$(ECO_STAMPS)/equiv_routed.hash: private HASH_EXTRA = $(EQUIV_VERSION) $(SYNTH_VERSION)
$(ECO_STAMPS)/equiv_routed.hash: $(ECO_BUILD)/final.v $(ECO_RTL_FILES) $(LIBS_SS) $(MACRO_LIBS) \
  $(SLVT_LIBS_SS) tools/equiv.tcl FORCE
	$(update_hash)
$(ECO_ROUTED_EQUIV_DIR)/pass: $(ECO_STAMPS)/equiv_routed.hash
	$(call need_tool,$(EQUIV_VERSION),equivalence)
	rm -f $@
	$(ECO_ROUTED_EQUIV) netlist=$(ECO_BUILD)/final.v dir=$(ECO_ROUTED_EQUIV_DIR)
	touch $@

# The same proof on a copy with the ECO's new class bit inverted, which must end with a
# difference. A run that ends without an answer fails, as does one that finds none.
ECO_BROKEN_DIR := $(ECO_BUILD)/equiv_routed_broken
ECO_BROKEN_NETLIST := $(ECO_BUILD)/broken/class_inverted.v
eco-equiv-routed-broken: $(ECO_BROKEN_DIR)/pass
$(ECO_STAMPS)/equiv_routed_broken.hash: private HASH_EXTRA = $(EQUIV_VERSION) $(SYNTH_VERSION)
$(ECO_STAMPS)/equiv_routed_broken.hash: $(ECO_BUILD)/final.v tests/cases/eco_class_inverted.sed $(ECO_RTL_FILES) \
  $(LIBS_SS) $(MACRO_LIBS) $(SLVT_LIBS_SS) tools/equiv.tcl FORCE
	$(update_hash)
$(ECO_BROKEN_DIR)/pass: $(ECO_STAMPS)/equiv_routed_broken.hash
	$(call need_tool,$(EQUIV_VERSION),equivalence)
	rm -f $@
	mkdir -p $(dir $(ECO_BROKEN_NETLIST))
	sed -f tests/cases/eco_class_inverted.sed $(ECO_BUILD)/final.v > $(ECO_BROKEN_NETLIST)
	! cmp -s $(ECO_BUILD)/final.v $(ECO_BROKEN_NETLIST)
	$(ECO_ROUTED_EQUIV) netlist=$(ECO_BROKEN_NETLIST) dir=$(ECO_BROKEN_DIR) expect=different wall=600 \
	  trace=difference.vcd
	@echo "eco-equiv-routed-broken: the inverted class bit was refused with a difference, as it must be"
	touch $@

# Hand-off views of the ECO revision beside the base revision's, and their checks
.PHONY: eco-handoff eco-check-handoff
handoff: eco-handoff
check-handoff: eco-check-handoff
eco-handoff:
	$(ECO_MAKE) handoff
eco-check-handoff:
	$(ECO_MAKE) check-handoff

# The project's own checks of the ECO revision's layout and netlist
eco-checks: $(ECO_FINAL) $(ECO_BUILD)/final.gds eco-equiv-routed eco-equiv-routed-broken
	$(ECO_MAKE) check-clocks check-vt netlist-sims check-handoff check-handoff-broken

# The ECO revision from the routed base layout to its sign-off
eco: eco-synth eco-gds eco-equiv
eco-signoff: eco eco-checks
	signoff run signoff/$(TOP)_eco.toml $(RECORD)

endif
