# Hand-off views of hre

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SOURCES := $(addprefix $(BUILD)/final.,odb def v spef gds) $(BUILD)/scan_chains.txt
HANDOFF_MODES := func shift
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP),.lef _slow.lib _fast.lib .v .gds .spef _scan_chains.txt _pins.csv) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_REPORTS := $(foreach view,slow fast,$(BUILD)/reports/handoff_ports_$(view).txt \
  $(BUILD)/reports/handoff_layout_$(view).txt)
HANDOFF_PORTS := rec_tready vrd_valid sni_tvalid csr_rdata[0] rec_tvalid sni_tready csr_arvalid csr_wdata[3]
HANDOFF_BLOCKED_LAYERS := M1 M2 M3 M4 M5 M6 M7
export HANDOFF_DIR HANDOFF_PORTS

.PHONY: handoff check-handoff check-handoff-broken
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
# each mode, each in a session of its own
$(STAMPS)/handoff.hash: private HASH_EXTRA = $(PNR_VERSION) $(HANDOFF_PORTS)
$(STAMPS)/handoff.hash: $(STAMPS)/final.sum $(SDC_FILES) flow/handoff.tcl flow/handoff.mk $(LAYOUT_COMMON) \
  $(TREE_INPUTS) FORCE
	$(update_hash)
$(HANDOFF_VIEWS) $(HANDOFF_REPORTS) &: $(STAMPS)/handoff.hash
	$(call need_tool,$(PNR_VERSION),the router)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=abstract $(PNR) -log $(BUILD)/handoff_abstract.log flow/handoff.tcl
	HANDOFF_VIEW=slow $(PNR) -log $(BUILD)/handoff_slow.log flow/handoff.tcl
	HANDOFF_VIEW=fast $(PNR) -log $(BUILD)/handoff_fast.log flow/handoff.tcl
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_VIEW=$$mode $(PNR) -log $(BUILD)/handoff_$$mode.log flow/handoff.tcl || exit 1; done
	cp $(BUILD)/final.gds $(HANDOFF_DIR)/$(TOP).gds
	cp $(BUILD)/final.spef $(HANDOFF_DIR)/$(TOP).spef
	cp $(BUILD)/scan_chains.txt $(HANDOFF_DIR)/$(TOP)_scan_chains.txt

# Ports, size and arcs of the views against the RTL, the die and each other
HANDOFF_CHECK_DIR := $(BUILD)/handoff_checks
SLOW_VIEW := $(HANDOFF_DIR)/$(TOP)_slow.lib
FAST_VIEW := $(HANDOFF_DIR)/$(TOP)_fast.lib
SLOW_PORTS := $(BUILD)/reports/handoff_ports_slow.txt
FAST_PORTS := $(BUILD)/reports/handoff_ports_fast.txt
FUNC_SDC := $(HANDOFF_DIR)/$(TOP)_func.sdc
SHIFT_SDC := $(HANDOFF_DIR)/$(TOP)_shift.sdc
PIN_ORDER := $(HANDOFF_DIR)/$(TOP)_pins.csv
CHECK_HANDOFF = python3 flow/check_handoff.py --top $(TOP) --rtl rtl/$(TOP).sv --netlist $(HANDOFF_DIR)/$(TOP).v \
  --def $(BUILD)/final.def --blocked-layers $(HANDOFF_BLOCKED_LAYERS) --ports $(foreach port,$(HANDOFF_PORTS),'$(port)') \
  --slow $(SLOW_VIEW) --slow-ports $(SLOW_PORTS) --lef $(1) --fast $(2) --fast-ports $(3) \
  --sdc func=$(or $(4),$(FUNC_SDC)) shift=$(SHIFT_SDC) --pins $(or $(5),$(PIN_ORDER))
check-handoff: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(call CHECK_HANDOFF,$(HANDOFF_DIR)/$(TOP).lef,$(FAST_VIEW),$(FAST_PORTS)) \
	  | tee $(HANDOFF_CHECK_DIR)/check_handoff.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^HANDOFF CHECK PASS' $(HANDOFF_CHECK_DIR)/check_handoff.log

# The same check on an abstract without one pin, on the slow view given as the fast one,
# on constraints without a clock and on a pin order with a pin on the wrong side, which
# must all fail
check-handoff-broken: $(HANDOFF_VIEWS) $(HANDOFF_REPORTS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@echo "check-handoff-broken: an abstract without the rec_tready pin must fail"
	sed -f tests/cases/missing_lef_pin.sed $(HANDOFF_DIR)/$(TOP).lef > $(HANDOFF_CHECK_DIR)/missing_pin.lef
	! cmp -s $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CHECK_DIR)/missing_pin.lef
	! $(call CHECK_HANDOFF,$(HANDOFF_CHECK_DIR)/missing_pin.lef,$(FAST_VIEW),$(FAST_PORTS)) \
	  > $(HANDOFF_CHECK_DIR)/missing_pin.log
	grep -q '^FAIL LEF: port rec_tready missing' $(HANDOFF_CHECK_DIR)/missing_pin.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/missing_pin.log) -eq 1
	@echo "check-handoff-broken: a fast view that is the slow one must fail"
	! $(call CHECK_HANDOFF,$(HANDOFF_DIR)/$(TOP).lef,$(SLOW_VIEW),$(SLOW_PORTS)) \
	  > $(HANDOFF_CHECK_DIR)/slow_as_fast.log
	grep -q '^FAIL fast view: .* clock-to-output .* is not below the slow' $(HANDOFF_CHECK_DIR)/slow_as_fast.log
	@echo "check-handoff-broken: functional constraints without the ctl_clk clock must fail"
	sed -f tests/cases/missing_sdc_clock.sed $(FUNC_SDC) > $(HANDOFF_CHECK_DIR)/missing_clock.sdc
	! cmp -s $(FUNC_SDC) $(HANDOFF_CHECK_DIR)/missing_clock.sdc
	! $(call CHECK_HANDOFF,$(HANDOFF_DIR)/$(TOP).lef,$(FAST_VIEW),$(FAST_PORTS),$(HANDOFF_CHECK_DIR)/missing_clock.sdc) \
	  > $(HANDOFF_CHECK_DIR)/missing_clock.log
	grep -q '^FAIL SDC func: no create_clock of ctl_clk' $(HANDOFF_CHECK_DIR)/missing_clock.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/missing_clock.log) -eq 1
	@echo "check-handoff-broken: a pin order with sni_tready on the west side must fail"
	python3 tests/cases/pin_on_wrong_side.py --pins $(PIN_ORDER) --pin sni_tready --side west \
	  --out $(HANDOFF_CHECK_DIR)/wrong_side.csv
	! $(call CHECK_HANDOFF,$(HANDOFF_DIR)/$(TOP).lef,$(FAST_VIEW),$(FAST_PORTS),,$(HANDOFF_CHECK_DIR)/wrong_side.csv) \
	  > $(HANDOFF_CHECK_DIR)/wrong_side.log
	grep -q '^FAIL pins: sni_tready is on the west side, planned east' $(HANDOFF_CHECK_DIR)/wrong_side.log
	test $$(grep -c '^FAIL' $(HANDOFF_CHECK_DIR)/wrong_side.log) -eq 1
	@echo "check-handoff-broken: the broken views were refused as they must be"
