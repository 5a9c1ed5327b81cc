# Layout stages of hre

LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LIBS_SS) $(MACRO_LIBS)

TREE_INPUTS := $(LIBS_FF) $(SLVT_LIBS_SS) $(SLVT_LIBS_FF)
OPENROAD ?= openroad

.PHONY: floorplan pdn scan place picture check-floorplan check-flow-refusals

# Floorplan: outline, macros, taps, pins
floorplan: $(BUILD)/floorplan.odb
$(STAMPS)/floorplan.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/floorplan.hash: $(NETLIST) $(SDC_FILES) flow/floorplan.tcl flow/pins.csv $(LAYOUT_COMMON) FORCE
	$(update_hash)
$(BUILD)/floorplan.odb $(BUILD)/floorplan.def &: $(STAMPS)/floorplan.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/floorplan.log flow/floorplan.tcl

# Power grid and feed points
pdn: $(BUILD)/pdn.odb
$(STAMPS)/pdn.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/pdn.hash: $(BUILD)/floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(update_hash)
$(BUILD)/pdn.odb $(BUILD)/pdn.def $(BUILD)/feed_points.txt &: $(STAMPS)/pdn.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/pdn.log flow/pdn.tcl

# Scan flops in place of flip-flops
scan: $(BUILD)/scan.odb
$(STAMPS)/scan.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/scan.hash: $(BUILD)/pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON) FORCE
	$(update_hash)
$(BUILD)/scan.odb $(BUILD)/scan.def &: $(STAMPS)/scan.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/scan.log flow/scan_swap.tcl

# Global placement, chains, repair and legal placement
place: $(BUILD)/place.odb
$(STAMPS)/place.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/place.hash: $(BUILD)/scan.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl flow/report_shift.tcl \
  $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/place_global.odb $(BUILD)/place_global.def $(BUILD)/place.odb $(BUILD)/place.def \
  $(BUILD)/place.v $(BUILD)/scan_chains.txt &: $(STAMPS)/place.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/place.log flow/place.tcl
	REPORT_STAGE=place $(PNR) -log $(BUILD)/place_shift.log flow/report_shift.tcl

# Pictures of the placement and its routing estimate
picture: $(BUILD)/pictures/layout.png
$(BUILD)/pictures/layout.png $(BUILD)/pictures/congestion.png &: $(BUILD)/place.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl

# Floorplan and scan targets, then the same check on layouts that it must refuse: one
# macro turned, the units' order swapped, a back-to-back pair abutted, a pin moved, and a
# pair moved toward the middle gap with a row behind it
check-floorplan: $(BUILD)/place.def $(BUILD)/floorplan.def
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def
	@echo "check-floorplan: a layout with one buffer macro turned must fail"
	sed -f tests/cases/turned_macro.sed $(BUILD)/place.def > $(BUILD)/turned_macro.def
	! cmp -s $(BUILD)/place.def $(BUILD)/turned_macro.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/turned_macro.def > $(BUILD)/turned_macro.log
	grep -q 'orientation R180, expected MX' $(BUILD)/turned_macro.log
	@echo "check-floorplan: the turned macro was refused as it must be"
	@echo "check-floorplan: a plan with the walker west of the write unit must fail"
	sed -f tests/cases/swapped_units.sed flow/settings.tcl > $(BUILD)/swapped_units.tcl
	! cmp -s flow/settings.tcl $(BUILD)/swapped_units.tcl
	! python3 flow/check_floorplan.py --settings $(BUILD)/swapped_units.tcl --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/place.def > $(BUILD)/swapped_units.log
	grep -q 'u_walker (mean x .*) is not west of u_write' $(BUILD)/swapped_units.log
	@echo "check-floorplan: the swapped plan was refused as it must be"
	@echo "check-floorplan: a layout with buffer macros 2 and 1 abutted must fail"
	sed -f tests/cases/abutted_pair.sed $(BUILD)/place.def > $(BUILD)/abutted_pair.def
	! cmp -s $(BUILD)/place.def $(BUILD)/abutted_pair.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/abutted_pair.def > $(BUILD)/abutted_pair.log
	grep -q 'buffer macros 2 and 1: gap 0.000 um, under the' $(BUILD)/abutted_pair.log
	@echo "check-floorplan: the abutted pair was refused as it must be"
	@echo "check-floorplan: a layout with one pin off the pin table must fail"
	sed -f tests/cases/moved_pin.sed $(BUILD)/place.def > $(BUILD)/moved_pin.def
	! cmp -s $(BUILD)/place.def $(BUILD)/moved_pin.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/moved_pin.def > $(BUILD)/moved_pin.log
	grep -q '1 pins off the pin table flow/pins.csv, first csr_araddr\[0\] at 187.996' $(BUILD)/moved_pin.log
	@echo "check-floorplan: the moved pin was refused as it must be"
	@echo "check-floorplan: a layout with buffer macros 1 and 3 moved 13 um east, a row behind them, must fail"
	python3 tests/cases/spread_macro_pair.py --def $(BUILD)/place.def --shift 13 --out $(BUILD)/spread_pair.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/spread_pair.def > $(BUILD)/spread_pair.log
	grep -q 'buffer macros 2 and 1: gap 13.144 um, over the' $(BUILD)/spread_pair.log
	grep -q 'row ROW_gap in the gap between buffer macros 2 and 1' $(BUILD)/spread_pair.log
	grep -q 'north middle gap 188.304 to 205.720 um, .* under' $(BUILD)/spread_pair.log
	grep -q 'north pins outside the north span 188.304 to 205.720' $(BUILD)/spread_pair.log
	grep -q 'core_clk at x .*, outside the clock span' $(BUILD)/spread_pair.log
	@echo "check-floorplan: the spread pair was refused as it must be"

# Faults that the flow's own checks must refuse: a constraint that matches nothing,
# an unconstrained endpoint, overlapping macros and an open supply pin
check-flow-refusals: $(BUILD)/place_global.odb
	$(PNR) tests/cases/flow_checks.tcl

# Clock trees, with the macros hung on the register tree, then setup and hold repair
.PHONY: cts
cts: $(BUILD)/cts.odb
$(STAMPS)/cts.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/cts.hash: $(BUILD)/place.odb $(SDC_FILES) flow/cts.tcl $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/cts.odb $(BUILD)/cts.def &: $(STAMPS)/cts.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/cts.log flow/cts.tcl

# Threshold voltage: cells of late paths to SLVT, then hold repair at both corners
.PHONY: vt
vt: $(BUILD)/vt.odb
$(STAMPS)/vt.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/vt.hash: $(BUILD)/cts.odb $(SDC_FILES) flow/vt.tcl $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/vt.odb $(BUILD)/vt.def &: $(STAMPS)/vt.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/vt.log flow/vt.tcl

# Global routing with repair, then detailed routing
.PHONY: groute droute hold finish
groute: $(BUILD)/groute.odb
$(STAMPS)/groute.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/groute.hash: $(BUILD)/vt.odb $(SDC_FILES) flow/groute.tcl $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/groute.odb $(BUILD)/groute.def &: $(STAMPS)/groute.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/groute.log flow/groute.tcl

droute: $(BUILD)/droute.odb
$(STAMPS)/droute.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/droute.hash: $(BUILD)/groute.odb $(SDC_FILES) flow/droute.tcl $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/droute.odb $(BUILD)/droute.def &: $(STAMPS)/droute.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/droute.log flow/droute.tcl

# Hold repair on the routed layout
hold: $(BUILD)/hold.odb
$(STAMPS)/hold.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/hold.hash: $(BUILD)/droute.odb $(SDC_FILES) flow/hold.tcl $(LAYOUT_COMMON) $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/hold.odb $(BUILD)/hold.def &: $(STAMPS)/hold.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/hold.log flow/hold.tcl

# Fill, the final layout, its netlist and parasitics
finish: $(BUILD)/final.def
$(STAMPS)/finish.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/finish.hash: $(BUILD)/hold.odb $(SDC_FILES) flow/finish.tcl flow/report_shift.tcl $(LAYOUT_COMMON) \
  $(TREE_INPUTS) FORCE
	$(update_hash)
$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.spef &: $(STAMPS)/finish.hash
	$(call need_tool,$(PNR_VERSION),the router)
	ROUTED_STAGE=hold $(PNR) -log $(BUILD)/finish.log flow/finish.tcl
	REPORT_STAGE=final $(PNR) -log $(BUILD)/final_shift.log flow/report_shift.tcl

# Picture of the global routing congestion, routed again by the open router from the DEF
.PHONY: route-picture
route-picture: $(BUILD)/pictures/route_congestion.png
$(BUILD)/pictures/route_congestion.png: $(BUILD)/groute.def flow/picture_route.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/groute.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture_route.tcl

# GDS: the final DEF with the kit's cell layouts, macros from their LEF
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
CELL_GDS := $(foreach vt,$(VTS) SLVT,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(VT_TAG_$(vt))_220121a.gds)
.PHONY: gds
gds: $(BUILD)/final.gds
$(BUILD)/final.gds: $(BUILD)/final.def flow/stream_gds.py
	$(KLAYOUT_PYTHON) flow/stream_gds.py --def $(BUILD)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) --macro-lef $(MACRO_LEFS) --gds $(CELL_GDS) --top $(TOP) --out $@

# Insertion delay and skew of both clocks at both corners, from the routed layout and
# its parasitics, then the same check on a layout with a weak root buffer and a weak
# buffer before one macro, which must fail on both
CLOCK_INSERTION_LIMIT := 350
CLOCK_SKEW_LIMIT := 80
CHECK_CLOCKS = CHECK_DEF=$(1) CHECK_SPEF=$(BUILD)/final.spef CHECK_CORNER=$(2) \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  $(PNR) -log $(3) flow/check_clocks.tcl
.PHONY: check-clocks check-vt check-utilization checks
check-clocks: $(BUILD)/final.def $(BUILD)/final.spef $(LAYOUT_COMMON) $(TREE_INPUTS)
	$(call need_tool,$(PNR_VERSION),the router)
	$(call CHECK_CLOCKS,$(BUILD)/final.def,slow,$(BUILD)/check_clocks_slow.log)
	$(call CHECK_CLOCKS,$(BUILD)/final.def,fast,$(BUILD)/check_clocks_fast.log)
	@echo "check-clocks: a layout with weak clock buffers must fail"
	sed -f tests/cases/weak_clock_buffers.sed $(BUILD)/final.def > $(BUILD)/weak_clock_buffers.def
	! cmp -s $(BUILD)/final.def $(BUILD)/weak_clock_buffers.def
	! $(call CHECK_CLOCKS,$(BUILD)/weak_clock_buffers.def,slow,$(BUILD)/weak_clock_buffers.log)
	grep -q '^FAIL core_clk slow: insertion' $(BUILD)/weak_clock_buffers.log
	grep -q '^FAIL core_clk slow: skew' $(BUILD)/weak_clock_buffers.log
	@echo "check-clocks: the weak buffers were refused as they must be"

# SLVT share of the final cells, then the same check with every RVT cell made SLVT,
# which must fail
SLVT_LIMIT := 25
check-vt: $(BUILD)/final.def
	python3 flow/check_vt.py --def $(BUILD)/final.def --limit $(SLVT_LIMIT)
	@echo "check-vt: a layout of SLVT cells must fail"
	sed -f tests/cases/slvt_cells.sed $(BUILD)/final.def > $(BUILD)/slvt_cells.def
	! cmp -s $(BUILD)/final.def $(BUILD)/slvt_cells.def
	! python3 flow/check_vt.py --def $(BUILD)/slvt_cells.def --limit $(SLVT_LIMIT) > $(BUILD)/slvt_cells.log
	grep -q '^FAIL SLVT share' $(BUILD)/slvt_cells.log
	@echo "check-vt: the SLVT layout was refused as it must be"

# Utilization at floorplan, then the same check on a floorplan with two macros more than
# the outline was sized for, which must fail
check-utilization: $(BUILD)/place.def $(BUILD)/floorplan.def
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def \
	  > $(BUILD)/check_utilization.log; status=$$?; cat $(BUILD)/check_utilization.log; exit $$status
	grep -q '^PASS utilization' $(BUILD)/check_utilization.log
	@echo "check-utilization: a floorplan with two extra macros must fail"
	sed -f tests/cases/extra_macros.sed $(BUILD)/floorplan.def > $(BUILD)/extra_macros.def
	! cmp -s $(BUILD)/floorplan.def $(BUILD)/extra_macros.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/extra_macros.def \
	  --placed $(BUILD)/place.def > $(BUILD)/extra_macros.log
	grep -q '^FAIL utilization' $(BUILD)/extra_macros.log
	@echo "check-utilization: the extra macros were refused as they must be"

# The project's own checks of the layout
checks: check-floorplan check-utilization check-clocks check-vt
