# Murphi models of walks, fills, invalidation, sync and the bank pipeline

RUMUR ?= rumur
CC = cc
CFLAGS = -O2 -mcx16
THREADS = 2
SECONDS_LIMIT = 300
OUT ?= ../../build/model
BROKEN ?=

MODELS = messages_aw messages_ar bank_pipeline bank_drain

# source, then sed edits that set the configuration
source_messages_aw = ssf_messages.m
edits_messages_aw = -e ''
source_messages_ar = ssf_messages.m
edits_messages_ar = -e 's/^\(  SECOND_ON_AR\) : false;/\1 : true;/'
source_bank_pipeline = ssf_bank_pipeline.m
edits_bank_pipeline = -e 's/^\(  QUEUE_DEPTH\) : 2;/\1 : 4;/' -e '/^liveness/,$$d'
source_bank_drain = ssf_bank_pipeline.m
edits_bank_drain = -e 's/^\(  QUEUE_DEPTH\) : 2;/\1 : 3;/' -e '/^cover "a forced maintenance slot"/,+1d'

# old rules, the configuration each is run in and the error it must give
RULES = STALE_AT_START_ONLY STALE_AT_END_ONLY NO_SIBLING_MARK DONE_TRACKER_KEPT \
	FAULTED_UNMARKED DONE_AT_HANDOVER OWN_WAY_NOT_FIRST NO_FORCED_SLOT FIXED_PRIORITY
model_STALE_AT_START_ONLY = messages_aw
error_STALE_AT_START_ONLY = stale walk refilled an invalidated entry
model_STALE_AT_END_ONLY = messages_aw
error_STALE_AT_END_ONLY = stale walk refilled an invalidated walk cache row
model_NO_SIBLING_MARK = messages_aw
error_NO_SIBLING_MARK = stale walk refilled an invalidated walk cache row
model_DONE_TRACKER_KEPT = messages_aw
error_DONE_TRACKER_KEPT = liveness property "every request leaves" violated
model_FAULTED_UNMARKED = messages_aw
error_FAULTED_UNMARKED = result older than an invalidate that a completed sync covers
model_DONE_AT_HANDOVER = bank_pipeline
error_DONE_AT_HANDOVER = replay after a completed fill missed its entry
model_OWN_WAY_NOT_FIRST = bank_pipeline
error_OWN_WAY_NOT_FIRST = no tag row holds two valid ways with one tag
model_NO_FORCED_SLOT = bank_pipeline
error_NO_FORCED_SLOT = maintenance access starved
model_FIXED_PRIORITY = bank_pipeline
error_FIXED_PRIORITY = a lookup waited more than one cycle for its bank

set_true = $(foreach rule,$(1),-e 's/^\(  $(rule)\) : false;/\1 : true;/')

.PHONY: model broken tools $(MODELS) $(addprefix broken-,$(RULES))

model: $(MODELS)

$(MODELS) $(addprefix broken-,$(RULES)): | tools

tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }

# build and run one configuration; $(1) name, $(2) configuration, $(3) rules set to old
define build_run
	mkdir -p $(OUT)
	sed $(edits_$(2)) $(call set_true,$(3)) $(source_$(2)) > $(OUT)/$(1).m
	for rule in $(3); do grep -q "^  $$rule : true;" $(OUT)/$(1).m || { echo "no rule $$rule in $(2)"; exit 1; }; done
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $(OUT)/$(1).c $(OUT)/$(1).m
	$(CC) $(CFLAGS) -o $(OUT)/$(1) $(OUT)/$(1).c -lpthread
	start=$$(date +%s); timeout $(SECONDS_LIMIT) $(OUT)/$(1) > $(OUT)/$(1).log 2>&1; echo $$? > $(OUT)/$(1).status; \
	echo "$(1): $$(( $$(date +%s) - start )) s" > $(OUT)/$(1).time
endef

$(MODELS):
	$(call build_run,$@$(if $(BROKEN),-$(BROKEN)),$@,$(BROKEN))
	@grep -v '^	 thread' $(OUT)/$@$(if $(BROKEN),-$(BROKEN)).log | grep -E 'error|violated|not hit|states,|No error' ; cat $(OUT)/$@$(if $(BROKEN),-$(BROKEN)).time
	@test "$$(cat $(OUT)/$@$(if $(BROKEN),-$(BROKEN)).status)" = 0 && grep -q 'No error found' $(OUT)/$@$(if $(BROKEN),-$(BROKEN)).log

# every old rule must fail its check with the expected error
broken: $(addprefix broken-,$(RULES))

$(addprefix broken-,$(RULES)): broken-%:
	$(call build_run,$(model_$*)-$*,$(model_$*),$*)
	@test "$$(cat $(OUT)/$(model_$*)-$*.status)" != 0 || { echo "$*: no counterexample"; exit 1; }
	@grep -qF '$(error_$*)' $(OUT)/$(model_$*)-$*.log || { echo "$*: failed, but not with: $(error_$*)"; exit 1; }
	@echo "$*: counterexample found ($(error_$*))"; cat $(OUT)/$(model_$*)-$*.time
