# Gate-level simulations of the routed netlist

NETSIM_DIR := $(BUILD)/netlist
FINAL_NETLIST := $(BUILD)/final.v
FINAL_CHAINS := $(BUILD)/scan_chains.txt
NETSIM_CELLS := $(NETSIM_DIR)/cells.v
NETSIM_MODELS := $(NETSIM_CELLS) tb/models/ICGx1_ASAP7_75t_R.v $(addprefix tb/models/,$(addsuffix .v,$(MACROS)))
NETSIM_RUN = $(RUN_NETSIM) 'simulator=$(SIM)' threads=4
NETSIM_PREPARE = python3 tests/netlist/prepare.py --cell-bench tests/netlist/cells_tb.sv

.PHONY: netlist-sims scan-flush scan-flush-broken scan-lockup-broken reset-x reset-x-broken netlist-cells-broken
netlist-sims: scan-flush scan-flush-broken scan-lockup-broken reset-x reset-x-broken netlist-cells-broken

# Cell models from the slow Liberty of every flavour in the netlist
$(NETSIM_CELLS): $(LIBS_SS) $(SLVT_LIBS_SS) tools/netsim.tcl
	$(call need_tool,$(SYNTH_VERSION),synthesis)
	@test -n '$(SLVT_LIBS_SS)' || { echo "$@: SLVT_LIBS_SS is not set"; exit 1; }
	$(RUN_NETSIM) step=models 'models=$(CELL_MODELS)' out=$@ 'libs=$(LIBS_SS) $(SLVT_LIBS_SS)'

# Copy the routed netlist and its chain list into a run folder. They are never built
# here, and the copy keeps a rebuild of the layout from changing them under a run.
netsim_copy = @test -f $(FINAL_NETLIST) -a -f $(FINAL_CHAINS) || \
  { echo "$@: $(FINAL_NETLIST) or $(FINAL_CHAINS) is missing, make gds builds them"; exit 1; }; \
  mkdir -p $(1) && cp $(FINAL_NETLIST) $(1)/final.v && cp $(FINAL_CHAINS) $(1)/scan_chains.txt && \
  echo "$@: copied $(FINAL_NETLIST) of $$(date -r $(FINAL_NETLIST) '+%F %T')"

# Check the register cell models used by the netlist of a run folder
netsim_cells = $(NETSIM_RUN) files=$(1)/cells.f top=cells_tb log=$(1)/cells.log 'expect=CELLS PASS'

# Scan flush through every chain, with the clocks together and then with core_clk 2 ns late
SCAN_LAG_NS := 2
SCAN_DIR := $(NETSIM_DIR)/scan_flush
scan-flush: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(SCAN_DIR))
	$(NETSIM_PREPARE) --netlist $(SCAN_DIR)/final.v --chains $(SCAN_DIR)/scan_chains.txt \
	  --models $(NETSIM_MODELS) --bench tests/netlist/scan_flush_tb.sv --dir $(SCAN_DIR)
	$(call netsim_cells,$(SCAN_DIR))
	$(NETSIM_RUN) files=$(SCAN_DIR)/files.f top=scan_flush_tb log=$(SCAN_DIR)/sim.log 'expect=SCAN FLUSH PASS'
	$(NETSIM_RUN) files=$(SCAN_DIR)/files.f top=scan_flush_tb log=$(SCAN_DIR)/core_lag.log 'expect=SCAN FLUSH PASS' \
	  plusargs=+core_lag_ns=$(SCAN_LAG_NS)

# The same with one flop of chain 5 left out, which must fail on chain 5 alone
SCAN_BROKEN_DIR := $(NETSIM_DIR)/scan_flush_broken
scan-flush-broken: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(SCAN_BROKEN_DIR))
	python3 tests/cases/broken_scan_chain.py --netlist $(SCAN_BROKEN_DIR)/final.v \
	  --chains $(SCAN_BROKEN_DIR)/scan_chains.txt --chain 5 --out $(SCAN_BROKEN_DIR)/broken_chain.v
	! cmp -s $(SCAN_BROKEN_DIR)/final.v $(SCAN_BROKEN_DIR)/broken_chain.v
	$(NETSIM_PREPARE) --netlist $(SCAN_BROKEN_DIR)/broken_chain.v --chains $(SCAN_BROKEN_DIR)/scan_chains.txt \
	  --models $(NETSIM_MODELS) --bench tests/netlist/scan_flush_tb.sv --dir $(SCAN_BROKEN_DIR)
	! $(NETSIM_RUN) files=$(SCAN_BROKEN_DIR)/files.f top=scan_flush_tb log=$(SCAN_BROKEN_DIR)/sim.log \
	  'expect=SCAN FLUSH PASS'
	grep -q '^FAIL chain 5:' $(SCAN_BROKEN_DIR)/sim.log
	test $$(grep -c '^PASS chain' $(SCAN_BROKEN_DIR)/sim.log) -eq 7
	grep -q '^SCAN FLUSH FAIL' $(SCAN_BROKEN_DIR)/sim.log
	@echo "scan-flush-broken: the broken chain was refused as it must be"

# The late core_clk with buffers in place of the lockup latches, which must fail on
# every chain that changes clock, and on no other
LOCKUP_BROKEN_DIR := $(NETSIM_DIR)/scan_lockup_broken
scan-lockup-broken: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(LOCKUP_BROKEN_DIR))
	python3 tests/cases/lockup_as_buffer.py --netlist $(LOCKUP_BROKEN_DIR)/final.v \
	  --chains $(LOCKUP_BROKEN_DIR)/scan_chains.txt --out $(LOCKUP_BROKEN_DIR)/no_lockup.v \
	  --out-chains $(LOCKUP_BROKEN_DIR)/no_lockup_chains.txt
	$(NETSIM_PREPARE) --netlist $(LOCKUP_BROKEN_DIR)/no_lockup.v --chains $(LOCKUP_BROKEN_DIR)/no_lockup_chains.txt \
	  --models $(NETSIM_MODELS) --bench tests/netlist/scan_flush_tb.sv --dir $(LOCKUP_BROKEN_DIR)
	! $(NETSIM_RUN) files=$(LOCKUP_BROKEN_DIR)/files.f top=scan_flush_tb log=$(LOCKUP_BROKEN_DIR)/sim.log \
	  'expect=SCAN FLUSH PASS' plusargs=+core_lag_ns=$(SCAN_LAG_NS)
	for chain in $$(awk '$$2 == "lockup" {print $$1}' $(LOCKUP_BROKEN_DIR)/scan_chains.txt); do \
	  grep -q "^FAIL chain $$chain:" $(LOCKUP_BROKEN_DIR)/sim.log || exit 1; done
	test $$(grep -c '^FAIL chain' $(LOCKUP_BROKEN_DIR)/sim.log) -eq $$(grep -c ' lockup ' $(LOCKUP_BROKEN_DIR)/scan_chains.txt)
	grep -q '^SCAN FLUSH FAIL' $(LOCKUP_BROKEN_DIR)/sim.log
	@echo "scan-lockup-broken: the chains without lockup latches were refused as they must be"

# No unknown control output after both resets, with the readies low and then high
RESET_DIR := $(NETSIM_DIR)/reset_x
reset-x: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(RESET_DIR))
	$(NETSIM_PREPARE) --netlist $(RESET_DIR)/final.v --models $(NETSIM_MODELS) \
	  --bench tests/netlist/reset_x_tb.sv --dir $(RESET_DIR)
	$(call netsim_cells,$(RESET_DIR))
	$(NETSIM_RUN) files=$(RESET_DIR)/files.f top=reset_x_tb log=$(RESET_DIR)/ready_low.log \
	  'expect=RESET X PASS' plusargs=+ready=0
	$(NETSIM_RUN) files=$(RESET_DIR)/files.f top=reset_x_tb log=$(RESET_DIR)/ready_high.log \
	  'expect=RESET X PASS' plusargs=+ready=1

# The same with the reset of the write response register cut, which must leave csr_bvalid unknown
RESET_BROKEN_DIR := $(NETSIM_DIR)/reset_x_broken
reset-x-broken: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(RESET_BROKEN_DIR))
	python3 tests/cases/cut_register_reset.py --netlist $(RESET_BROKEN_DIR)/final.v --models $(NETSIM_MODELS) \
	  --register u_csr.write_answer --out $(RESET_BROKEN_DIR)/cut_reset.v
	! cmp -s $(RESET_BROKEN_DIR)/final.v $(RESET_BROKEN_DIR)/cut_reset.v
	$(NETSIM_PREPARE) --netlist $(RESET_BROKEN_DIR)/cut_reset.v --models $(NETSIM_MODELS) \
	  --bench tests/netlist/reset_x_tb.sv --dir $(RESET_BROKEN_DIR)
	! $(NETSIM_RUN) files=$(RESET_BROKEN_DIR)/files.f top=reset_x_tb log=$(RESET_BROKEN_DIR)/sim.log \
	  'expect=RESET X PASS' plusargs=+ready=0
	grep -q '^FAIL csr_bvalid:' $(RESET_BROKEN_DIR)/sim.log
	test $$(grep -c '^FAIL' $(RESET_BROKEN_DIR)/sim.log) -eq 1
	grep -q '^RESET X FAIL' $(RESET_BROKEN_DIR)/sim.log
	@echo "reset-x-broken: the cut reset was refused as it must be"

# The cell check with a scan flop model that follows D like a latch, which must fail
CELLS_BROKEN_DIR := $(NETSIM_DIR)/cells_broken
netlist-cells-broken: $(NETSIM_CELLS)
	$(call need_tool,$(SIM_VERSION),the simulator)
	$(call netsim_copy,$(CELLS_BROKEN_DIR))
	sed -f tests/cases/level_flop_model.sed $(NETSIM_CELLS) > $(CELLS_BROKEN_DIR)/cells.v
	! cmp -s $(NETSIM_CELLS) $(CELLS_BROKEN_DIR)/cells.v
	$(NETSIM_PREPARE) --netlist $(CELLS_BROKEN_DIR)/final.v \
	  --models $(CELLS_BROKEN_DIR)/cells.v $(filter-out $(NETSIM_CELLS),$(NETSIM_MODELS)) \
	  --bench tests/netlist/reset_x_tb.sv --dir $(CELLS_BROKEN_DIR)
	! $(call netsim_cells,$(CELLS_BROKEN_DIR))
	grep -q '^FAIL scan flops hold while the clock is high' $(CELLS_BROKEN_DIR)/cells.log
	grep -q '^CELLS FAIL' $(CELLS_BROKEN_DIR)/cells.log
	@echo "netlist-cells-broken: the latch-like flop model was refused as it must be"
