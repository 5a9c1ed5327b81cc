# Counter high bits, with preloads through the hierarchy, outside the sign-off bench

COUNTERS_DIR := $(BUILD)/counters
COUNTERS_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.v)) tb/hre_ref_model.sv tests/counters/counters_tb.sv

.PHONY: counters
counters:
	@command -v verilator >/dev/null || { echo "counters: Verilator is not installed"; exit 1; }
	rm -rf $(COUNTERS_DIR)
	@mkdir -p $(COUNTERS_DIR)
	verilator --binary --timing -j 4 --top-module counters_tb -Wno-fatal --Mdir $(COUNTERS_DIR)/obj -o sim \
	  $(COUNTERS_FILES) > $(COUNTERS_DIR)/build.log 2>&1 || { tail -n 20 $(COUNTERS_DIR)/build.log; exit 1; }
	$(COUNTERS_DIR)/obj/sim 2>&1 | tee $(COUNTERS_DIR)/run.log
	@grep -q '^COUNTERS PASS' $(COUNTERS_DIR)/run.log
