# protocol models, run outside CI

MODEL_DIR := $(or $(BUILD),build)/model
MODEL_TIME_LIMIT := 300
MODEL_THREADS := 2
MODEL_CFLAGS := -O2 -mcx16

# run name: model source, constants to override, expected error (empty for a pass)
MODEL_RUNS := handle_messages handle_messages_victim slice_pipeline slice_pipeline_east slice_pipeline_east_short

handle_messages_SOURCE := handle_messages
handle_messages_SET :=
handle_messages_EXPECT :=

handle_messages_victim_SOURCE := handle_messages
handle_messages_victim_SET := VICTIM_ALWAYS_CAUGHT=true
handle_messages_victim_EXPECT := return of a robbed packet was taken as valid

slice_pipeline_SOURCE := slice_pipeline
slice_pipeline_SET :=
slice_pipeline_EXPECT :=

slice_pipeline_east_SOURCE := slice_pipeline
slice_pipeline_east_SET := HANDLES=6 QUEUE=6 BUFFER=6 SPINE_STAGES=1 BROADCAST_STAGES=2 READY_LOOP=5 STORE_COVERS=false
slice_pipeline_east_EXPECT :=

slice_pipeline_east_short_SOURCE := slice_pipeline
slice_pipeline_east_short_SET := HANDLES=6 QUEUE=6 BUFFER=6 SPINE_STAGES=1 BROADCAST_STAGES=2 READY_LOOP=4 STORE_COVERS=false
slice_pipeline_east_short_EXPECT := spill lost

model_override = -e 's/^  $(word 1,$(subst =, ,$(1))): .*;/  $(word 1,$(subst =, ,$(1))): $(word 2,$(subst =, ,$(1)));/'

# A run passes when the verifier ends with no error. An expected failure
# passes only when the verifier stops on that error, so a variant that
# silently stops failing is reported too.
define model_run
	sed -e '' $(foreach set,$($(1)_SET),$(call model_override,$(set))) model/$($(1)_SOURCE).m > $(MODEL_DIR)/$(1).m
	$(foreach set,$($(1)_SET),grep -q '^  $(subst =,: ,$(set));' $(MODEL_DIR)/$(1).m;)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIME_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log | tail -1); \
	if [ $$status -eq 124 ]; then \
	  echo "model $(1): FAIL, no result within $(MODEL_TIME_LIMIT) s"; exit 1; \
	elif [ -z "$($(1)_EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; fi; \
	  echo "model $(1): pass, $$states, $$seconds s"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -A2 'error trace for the error' $(MODEL_DIR)/$(1).log | grep -q '$($(1)_EXPECT)'; then \
	    echo "model $(1): FAIL, expected error '$($(1)_EXPECT)' not found"; exit 1; fi; \
	  echo "model $(1): fails as expected ($($(1)_EXPECT)), $$seconds s"; \
	fi

endef

.PHONY: model
model:
	rm -rf $(MODEL_DIR)
	mkdir -p $(MODEL_DIR)
	$(foreach run,$(MODEL_RUNS),$(call model_run,$(run)))
