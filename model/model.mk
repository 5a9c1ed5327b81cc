# Protocol models

RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_BUILD := build/model

# Each check is a model file with some constants set: name, file, then constant=value pairs
MODEL_CHECKS := \
  message:model/message.m \
  pipeline_range:model/pipeline.m:PART=1:BYTES=2 \
  pipeline_merge:model/pipeline.m:PART=2:BYTES=3

# Known faults, each of which must be found
MODEL_FAULTS := \
  message_cut_keeps_context:model/message.m:FAULT=1 \
  message_restart_hides_complete:model/message.m:FAULT=2 \
  message_walk_at_header:model/message.m:FAULT=3 \
  message_cut_skips_walk_queue:model/message.m:FAULT=4 \
  message_idle_needs_open:model/message.m:FAULT=5 \
  pipeline_forward_in_packet:model/pipeline.m:PART=1:BYTES=2:FAULT=1 \
  pipeline_clip_in_m1:model/pipeline.m:PART=1:BYTES=2:FAULT=2 \
  pipeline_read_beside_write:model/pipeline.m:PART=1:BYTES=2:FAULT=5 \
  pipeline_no_queue_merge:model/pipeline.m:PART=2:BYTES=3:FAULT=3 \
  pipeline_walk_before_writes:model/pipeline.m:PART=2:BYTES=3:FAULT=4

# Generate, compile and run one check; $(1) is the entry, $(2) pass or fail as expected
define model_run
name=$$(echo '$(1)' | cut -d: -f1); \
file=$$(echo '$(1)' | cut -d: -f2); \
sets=$$(echo '$(1)' | cut -d: -f3- | tr ':' ' '); \
: > $(MODEL_BUILD)/$$name.sed; \
for set in $$sets; do \
  key=$${set%%=*}; value=$${set#*=}; \
  grep -q "^  $$key : " $$file || { echo "model: $$file has no constant $$key"; exit 1; }; \
  echo "s/^  $$key : .*;/  $$key : $$value;/" >> $(MODEL_BUILD)/$$name.sed; \
done; \
sed -f $(MODEL_BUILD)/$$name.sed $$file > $(MODEL_BUILD)/$$name.m; \
echo "model: $$name: generating"; \
$(RUMUR) --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck \
  $(MODEL_BUILD)/$$name.m --output $(MODEL_BUILD)/$$name.c || exit 1; \
$(MODEL_CC) -O2 -mcx16 -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
echo "model: $$name: checking"; \
start=$$(date +%s); \
$(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1; \
status=$$?; \
seconds=$$(( $$(date +%s) - start )); \
states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//'); \
if [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then result=pass; \
elif [ $$status -eq 1 ] && grep -q 'error(s) found' $(MODEL_BUILD)/$$name.log; then result=fail; \
else result=broken; fi; \
echo "model: $$name: $$result in $$seconds s, $$states"; \
if [ $$result != $(2) ]; then \
  grep -E 'failed|violated|error' $(MODEL_BUILD)/$$name.log | grep -v 'No error' | head -5; \
  exit 1; \
fi
endef

.PHONY: model model-faults

model:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(foreach check,$(MODEL_CHECKS),( $(call model_run,$(check),pass) ) || exit 1;)
	@echo "model: every check passed"

# Run each known fault, which must fail; the target passes when every one is found
model-faults:
	@command -v $(RUMUR) > /dev/null || { echo "model: $(RUMUR) not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@$(foreach fault,$(MODEL_FAULTS),( $(call model_run,$(fault),fail) ) || exit 1;)
	@echo "model: every known fault was found"
