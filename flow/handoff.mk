# Hand-off views of hre

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCES := $(addprefix $(BUILD)/final.,odb def v spef gds) $(BUILD)/scan_chains.txt
HANDOFF_CORNERS := slow typical fast

# Modes and their constraints as the sign-off configuration lists them
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
comma := ,
HANDOFF_MODE_FILES := $(shell python3 flow/signoff_config.py $(SIGNOFF_CONFIG) --modes)
HANDOFF_MODES := $(foreach entry,$(HANDOFF_MODE_FILES),$(firstword $(subst =, ,$(entry))))
mode_sdc = $(subst $(comma), ,$(word 2,$(subst =, ,$(filter $(1)=%,$(HANDOFF_MODE_FILES)))))
ifeq ($(HANDOFF_MODES),)
$(error $(SIGNOFF_CONFIG) gives no modes for the hand-off)
endif
HANDOFF_MODE_ENV := $(foreach mode,$(HANDOFF_MODES),HANDOFF_SDC_$(mode)='$(call mode_sdc,$(mode))')

HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef .v .gds .spef _scan_chains.txt _pins.csv) $(HANDOFF_LIBS) $(HANDOFF_SDCS)
HANDOFF_REPORTS := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/reports/handoff_ports_$(corner).txt)
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
export HANDOFF_DIR

.PHONY: handoff check-handoff check-handoff-broken check-handoff-signoff
handoff: $(HANDOFF_VIEWS)

# Sum the final layout by content. The layout is no prerequisite, so that a missing one
# stops here instead of starting the flow.
$(STAMPS)/final.sum: FORCE
	@for file in $(HANDOFF_SOURCES); do \
	  test -f $$file || { echo "handoff: $$file is missing, make gds builds it"; exit 1; }; done
	@test $(BUILD)/final.gds -nt $(BUILD)/final.def || \
	  { echo "handoff: $(BUILD)/final.gds is older than the final DEF, make gds streams it again"; exit 1; }
	@mkdir -p $(@D); sha256sum $(HANDOFF_SOURCES) > $@.new; \
	  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "hash: $(@F) changed"; fi

# Abstract, netlist and pin order, then one timing view a corner and the constraints of
# each mode at each corner, each in a session of its own
$(STAMPS)/handoff.hash: private HASH_EXTRA = $(PNR_VERSION) $(HANDOFF_MODE_FILES)
$(STAMPS)/handoff.hash: $(STAMPS)/final.sum $(SDC_FILES) $(wildcard signoff/*.toml) flow/handoff.tcl flow/handoff.mk \
  flow/signoff_config.py $(LAYOUT_COMMON) $(TREE_INPUTS) $(LIBS_TT) $(SLVT_LIBS_TT) FORCE
	$(update_hash)
$(HANDOFF_VIEWS) $(HANDOFF_REPORTS) &: $(STAMPS)/handoff.hash
	$(call need_tool,$(PNR_VERSION),the router)
	@mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/*.sdc $(HANDOFF_DIR)/*.lib
	HANDOFF_VIEW=abstract $(PNR) -log $(BUILD)/handoff_abstract.log flow/handoff.tcl
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_VIEW=$$corner $(HANDOFF_MODE_ENV) $(PNR) -log $(BUILD)/handoff_$$corner.log flow/handoff.tcl || exit 1; done
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_VIEW=sdc_$${mode}_$$corner $(HANDOFF_MODE_ENV) $(PNR) -log $(BUILD)/handoff_$${mode}_$$corner.log \
	  flow/handoff.tcl || exit 1; done; done
	cp $(BUILD)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(BUILD)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt

# Ports, size and arcs of the views against the RTL, the die, the layout's own timing, the
# sign-off configuration and each other. Arguments replace one input for a broken case:
# the abstract, the slow and the fast view, the configuration, the functional SDC at the
# slow corner and the pin order.
HANDOFF_CHECK_DIR := $(BUILD)/handoff_checks
PIN_ORDER := $(HANDOFF_DIR)/$(TOP)_pins.csv
FUNC_SLOW_SDC := $(HANDOFF_DIR)/$(TOP)_func_slow.sdc
handoff_view = $(HANDOFF_DIR)/$(TOP)_$(1).lib
CHECK_HANDOFF = python3 flow/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv --netlist $(HANDOFF_DIR)/$(TOP).v \
  --def $(BUILD)/final.def --blocked-layers $(HANDOFF_BLOCKED_LAYERS) --lef $(or $(1),$(HANDOFF_DIR)/$(TOP).lef) \
  --views slow=$(or $(2),$(call handoff_view,slow)) typical=$(call handoff_view,typical) \
  fast=$(or $(3),$(call handoff_view,fast)) \
  --ports $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(BUILD)/reports/handoff_ports_$(corner).txt) \
  --config $(or $(4),$(SIGNOFF_CONFIG)) \
  --sdc $(foreach sdc,$(HANDOFF_SDCS),$(word 2,$(subst _, ,$(basename $(notdir $(sdc))))):$(word 3,$(subst _, ,$(basename $(notdir $(sdc)))))=$(if $(and $(5),$(filter $(FUNC_SLOW_SDC),$(sdc))),$(5),$(sdc))) \
  --pins $(or $(6),$(PIN_ORDER))
check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(CHECK_HANDOFF) | tee $(HANDOFF_CHECK_DIR)/check_handoff.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^HANDOFF CHECK PASS' $(HANDOFF_CHECK_DIR)/check_handoff.log

# The hand-off SDC files against the constraints that a sign-off run of this revision read
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
check-handoff-signoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(CHECK_HANDOFF) --signoff-out $(SIGNOFF_OUT) | tee $(HANDOFF_CHECK_DIR)/check_handoff_signoff.log; \
	  test $${PIPESTATUS[0]} -eq 0
	@echo "check-handoff-signoff: sign-off's constraints with one budget changed must fail"
	rm -rf $(HANDOFF_CHECK_DIR)/signoff_changed
	for mode in $(HANDOFF_MODES); do for corner in SS TT FF; do mkdir -p $(HANDOFF_CHECK_DIR)/signoff_changed/timing/$$mode/$$corner; \
	  cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/effective.sdc $(HANDOFF_CHECK_DIR)/signoff_changed/timing/$$mode/$$corner/ \
	  || exit 1; done; done
	sed -i -f tests/cases/changed_effective_budget.sed $(HANDOFF_CHECK_DIR)/signoff_changed/timing/func/SS/effective.sdc
	! cmp -s $(SIGNOFF_OUT)/timing/func/SS/effective.sdc $(HANDOFF_CHECK_DIR)/signoff_changed/timing/func/SS/effective.sdc
	! $(CHECK_HANDOFF) --signoff-out $(HANDOFF_CHECK_DIR)/signoff_changed > $(HANDOFF_CHECK_DIR)/signoff_changed.log
	grep -q "^FAIL SDC func slow: sign-off read set_input_delay 0.4000 .*rec_tvalid" $(HANDOFF_CHECK_DIR)/signoff_changed.log
	test $$(grep '^FAIL' $(HANDOFF_CHECK_DIR)/signoff_changed.log | grep -vc '^FAIL SDC func slow:') -eq 0
	@echo "check-handoff-signoff: the changed constraints were refused as they must be"

# The same check on an abstract without one pin, on the slow view given as the fast one,
# on a fast view written with the slow corner loaded too, on constraints without a clock, on a
# configuration with a wider budget or with other constraints of a mode, and on a pin
# order with a pin on the wrong side, which must all fail
check-handoff-broken: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check-handoff-broken: an abstract without the rec_tready pin must fail"
	sed -f tests/cases/missing_lef_pin.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CHECK_DIR)/missing_pin.lef
	! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CHECK_DIR)/missing_pin.lef
	! $(call CHECK_HANDOFF,$(HANDOFF_CHECK_DIR)/missing_pin.lef) > $(HANDOFF_CHECK_DIR)/missing_pin.log
	grep -q '^FAIL LEF: port rec_tready missing' $(HANDOFF_CHECK_DIR)/missing_pin.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/missing_pin.log) -eq 1
	@echo "check-handoff-broken: a fast view that is the slow one must fail"
	! $(call CHECK_HANDOFF,,,$(call handoff_view,slow)) > $(HANDOFF_CHECK_DIR)/slow_as_fast.log
	grep -q '^FAIL fast view: .* clock-to-output .* is not below .*the slow' $(HANDOFF_CHECK_DIR)/slow_as_fast.log
	grep -q '^FAIL fast view: rec_tready late .* differs from the layout' $(HANDOFF_CHECK_DIR)/slow_as_fast.log
	@echo "check-handoff-broken: a fast view written with the slow corner also loaded must fail"
	HANDOFF_VIEW=fast HANDOFF_MIXED=$(HANDOFF_CHECK_DIR)/mixed_fast.lib $(HANDOFF_MODE_ENV) \
	  $(PNR) -log $(HANDOFF_CHECK_DIR)/mixed_fast.log flow/handoff.tcl
	! $(call CHECK_HANDOFF,,,$(HANDOFF_CHECK_DIR)/mixed_fast.lib) > $(HANDOFF_CHECK_DIR)/mixed_fast_check.log
	grep -q '^FAIL fast view: minimum period of core_clk .* is not below the slow view' $(HANDOFF_CHECK_DIR)/mixed_fast_check.log
	test $$(grep '^FAIL' $(HANDOFF_CHECK_DIR)/mixed_fast_check.log | grep -vc '^FAIL fast view: minimum period') -eq 0
	@echo "check-handoff-broken: functional constraints without the ctl_clk clock must fail"
	sed -f tests/cases/missing_sdc_clock.sed $(FUNC_SLOW_SDC) > $(HANDOFF_CHECK_DIR)/missing_clock.sdc
	! cmp -s $(FUNC_SLOW_SDC) $(HANDOFF_CHECK_DIR)/missing_clock.sdc
	! $(call CHECK_HANDOFF,,,,,$(HANDOFF_CHECK_DIR)/missing_clock.sdc) > $(HANDOFF_CHECK_DIR)/missing_clock.log
	grep -q '^FAIL SDC func slow: no create_clock of ctl_clk' $(HANDOFF_CHECK_DIR)/missing_clock.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/missing_clock.log) -eq 1
	@echo "check-handoff-broken: a configuration with a rec_ input budget of 800 ps must fail"
	sed -f tests/cases/raised_rec_budget.sed signoff/$(TOP).limits.toml > $(HANDOFF_CHECK_DIR)/raised_budget.limits.toml
	! cmp -s signoff/$(TOP).limits.toml $(HANDOFF_CHECK_DIR)/raised_budget.limits.toml
	sed 's|"signoff/$(TOP).limits.toml"|"$(HANDOFF_CHECK_DIR)/raised_budget.limits.toml"|' $(SIGNOFF_CONFIG) \
	  > $(HANDOFF_CHECK_DIR)/raised_budget.toml
	! cmp -s $(SIGNOFF_CONFIG) $(HANDOFF_CHECK_DIR)/raised_budget.toml
	! $(call CHECK_HANDOFF,,,,$(HANDOFF_CHECK_DIR)/raised_budget.toml) > $(HANDOFF_CHECK_DIR)/raised_budget.log
	grep -q '^FAIL SDC func slow: rec_tvalid has a max input delay of 0.470 ns, the sign-off configuration gives 0.800 ns' \
	  $(HANDOFF_CHECK_DIR)/raised_budget.log
	grep -q '^FAIL slow view: rec_tvalid leaves .* ps outside the block, the sign-off budget is 800.0 ps' \
	  $(HANDOFF_CHECK_DIR)/raised_budget.log
	test $$(grep '^FAIL' $(HANDOFF_CHECK_DIR)/raised_budget.log | grep -vc 'rec_') -eq 0
	@echo "check-handoff-broken: a configuration whose functional mode reads the shift constraints must fail"
	sed -f tests/cases/func_reads_shift.sed signoff/$(TOP)_common.toml > $(HANDOFF_CHECK_DIR)/other_sdc_common.toml
	! cmp -s signoff/$(TOP)_common.toml $(HANDOFF_CHECK_DIR)/other_sdc_common.toml
	sed 's|"signoff/$(TOP)_common.toml"|"$(HANDOFF_CHECK_DIR)/other_sdc_common.toml"|' $(SIGNOFF_CONFIG) \
	  > $(HANDOFF_CHECK_DIR)/other_sdc.toml
	! $(call CHECK_HANDOFF,,,,$(HANDOFF_CHECK_DIR)/other_sdc.toml) > $(HANDOFF_CHECK_DIR)/other_sdc.log
	grep -q '^FAIL SDC func slow: written from constraints/hre_func.sdc, the sign-off configuration reads constraints/hre_shift.sdc' \
	  $(HANDOFF_CHECK_DIR)/other_sdc.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/other_sdc.log) -eq 3
	@echo "check-handoff-broken: a pin order with sni_tready on the west side must fail"
	python3 tests/cases/pin_on_wrong_side.py --pins $(PIN_ORDER) --pin sni_tready --side west \
	  --out $(HANDOFF_CHECK_DIR)/wrong_side.csv
	! $(call CHECK_HANDOFF,,,,,,$(HANDOFF_CHECK_DIR)/wrong_side.csv) > $(HANDOFF_CHECK_DIR)/wrong_side.log
	grep -q '^FAIL pins: sni_tready is on the west side, planned east' $(HANDOFF_CHECK_DIR)/wrong_side.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/wrong_side.log) -eq 1
	@echo "check-handoff-broken: the broken views were refused as they must be"
