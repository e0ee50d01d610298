MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur

# MODEL SETTINGS
# A setting changed on the command line is written into every run that declares it, so that
# WB_ENTRIES=2 or PIPELINE_FAULT=2 shows its counterexample.
PROTOCOL_BUDGET     ?= 8
ECO_BUDGET          ?= 7
PROTOCOL_FAULT      ?= 0
DUPLICATE_POST_RACE ?= 0
STALE_PACKETS       ?= 0
WB_ENTRIES          ?= 5
PIPELINE_FAULT      ?= 0

MODEL_RUNS := protocol protocol-eco pipeline pipeline-two-entries pipeline-one-entry \
	schedule-distinct schedule-mixed schedule-same
MODEL_TARGETS := $(addprefix model-,$(MODEL_RUNS))

protocol_source           := message_protocol
protocol-eco_source       := message_protocol
pipeline_source           := slice_pipeline
pipeline-two-entries_source := slice_pipeline
pipeline-one-entry_source := slice_pipeline
schedule-distinct_source  := slice_pipeline
schedule-mixed_source     := slice_pipeline
schedule-same_source      := slice_pipeline

protocol_settings := BUDGET=$(PROTOCOL_BUDGET) FAULT=$(PROTOCOL_FAULT) \
	DUPLICATE_POST_RACE=$(DUPLICATE_POST_RACE) STALE_PACKETS=$(STALE_PACKETS)
protocol-eco_settings := BUDGET=$(ECO_BUDGET) FAULT=$(PROTOCOL_FAULT) STALE_PACKETS=1 GENERATION_CHECK=1
# Three indices at five entries let a read take over a clean entry of another index.
pipeline_settings := WB_ENTRIES=$(WB_ENTRIES) FAULT=$(PIPELINE_FAULT) INDICES=3 RECORDS=0
pipeline-two-entries_settings := WB_ENTRIES=2 FAULT=$(PIPELINE_FAULT) INDICES=3 RECORDS=0
pipeline-one-entry_settings := WB_ENTRIES=1 FAULT=$(PIPELINE_FAULT) INDICES=2 RECORDS=1

# A new index every two cycles must never wait at the head.
schedule-distinct_settings := WB_ENTRIES=$(WB_ENTRIES) FAULT=$(PIPELINE_FAULT) SCHEDULE=2 INDICES=7 VALUES=1 RECORDS=0

# The same, with the last index repeated in any cycle between new ones.
schedule-mixed_settings := WB_ENTRIES=$(WB_ENTRIES) FAULT=$(PIPELINE_FAULT) SCHEDULE=2 REPEATS=1 INDICES=7 VALUES=1 RECORDS=0

# One index, repeated in any cycle.
schedule-same_settings := WB_ENTRIES=$(WB_ENTRIES) FAULT=$(PIPELINE_FAULT) SCHEDULE=1 REPEATS=1 INDICES=1 VALUES=1 RECORDS=0

.PHONY: model $(MODEL_TARGETS)
model: $(MODEL_TARGETS)

# $(1) run name
define model_run
model-$(1):
	@mkdir -p $(MODEL_BUILD)
	@cp murphi/$$($(1)_source).m $(MODEL_BUILD)/$(1).m
	@for setting in $$($(1)_settings); do \
	    name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	    grep -Eq "^  $$$$name: " $(MODEL_BUILD)/$(1).m || { echo "model-$(1): no constant $$$$name"; exit 1; }; \
	    sed -i -E "s/^(  $$$$name: )[^;]*;/\1$$$$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	@$(RUMUR) --quiet --deadlock-detection stuck --threads $(MODEL_THREADS) \
	    --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	@cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -Eo '^[[:space:]]*[0-9]+ states' $(MODEL_BUILD)/$(1).log | tail -n 1 | awk '{print $$$$1 " states"}'); \
	if [ $$$$status -eq 124 ]; then \
	    echo "model-$(1): did not finish in $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$$$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(1).log; then \
	    grep -A 2 "error trace for" $(MODEL_BUILD)/$(1).log | tail -n 1 | sed "s/^[[:space:]]*//"; \
	    echo "model-$(1): FAILED, $$$$states, $$$$seconds s, trace in $(MODEL_BUILD)/$(1).log"; exit 1; \
	fi; \
	echo "model-$(1): passed, $$$$states, $$$$seconds s"
endef
$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))
