# Layout stages of hre

LAYOUT_COMMON := flow/common.tcl flow/settings.tcl $(LIBS_SS) $(MACRO_LIBS)
OPENROAD ?= openroad

.PHONY: floorplan pdn scan place picture check-floorplan check-flow-refusals

# Floorplan: outline, macros, taps, pins
floorplan: $(BUILD)/floorplan.odb
$(STAMPS)/floorplan.hash: private HASH_EXTRA = $(PNR_VERSION)
$(STAMPS)/floorplan.hash: $(NETLIST) $(SDC_FILES) flow/floorplan.tcl $(LAYOUT_COMMON) FORCE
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
$(STAMPS)/place.hash: $(BUILD)/scan.odb $(SDC_FILES) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_COMMON) FORCE
	$(update_hash)
$(BUILD)/place_global.odb $(BUILD)/place_global.def $(BUILD)/place.odb $(BUILD)/place.def \
  $(BUILD)/place.v $(BUILD)/scan_chains.txt &: $(STAMPS)/place.hash
	$(call need_tool,$(PNR_VERSION),the router)
	$(PNR) -log $(BUILD)/place.log flow/place.tcl

# Pictures of the placement and its routing estimate
picture: $(BUILD)/pictures/layout.png
$(BUILD)/pictures/layout.png $(BUILD)/pictures/congestion.png &: $(BUILD)/place.def flow/picture.tcl flow/settings.tcl
	@mkdir -p $(@D)
	PICTURE_DEF=$(BUILD)/place.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit flow/picture.tcl

# Floorplan and scan targets, then the same check on a layout with one macro turned,
# which it must refuse
check-floorplan: $(BUILD)/place.def $(BUILD)/floorplan.def
	python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def --placed $(BUILD)/place.def
	@echo "check-floorplan: a layout with one buffer macro turned must fail"
	sed -f tests/cases/turned_macro.sed $(BUILD)/place.def > $(BUILD)/turned_macro.def
	! cmp -s $(BUILD)/place.def $(BUILD)/turned_macro.def
	! python3 flow/check_floorplan.py --floorplan $(BUILD)/floorplan.def \
	  --placed $(BUILD)/turned_macro.def > $(BUILD)/turned_macro.log
	grep -q 'orientation R180, expected MX' $(BUILD)/turned_macro.log
	@echo "check-floorplan: the turned macro was refused as it must be"

# Faults that the flow's own checks must refuse: a constraint that matches nothing,
# an unconstrained endpoint, overlapping macros and an open supply pin
check-flow-refusals: $(BUILD)/place_global.odb
	$(PNR) tests/cases/flow_checks.tcl
