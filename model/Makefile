# Murphi models of the slice protocol and the tag pipeline (rumur)

BUILD    := ../build/model
RUMUR    ?= rumur
CC       ?= cc
THREADS  ?= 4
LIMIT    ?= 300

MODELS   := messages pipeline
MESSAGES_BUGS := 1 2 3 4
PIPELINE_BUGS := 1 2 3 4 5 6 7 8

RUMUR_FLAGS_messages := --threads $(THREADS)
RUMUR_FLAGS_pipeline := --threads $(THREADS) --deadlock-detection off

.PHONY: all check-bugs clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# generate and compile
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS_$*) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# a run passes only with no error inside the time limit
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -v 'thread [0-9]*:\|further liveness' $@.run | tail -6; \
	echo "$*: exit $$status, $$((end - start)) s wall"; \
	if [ $$status -eq 124 ]; then echo "$*: over $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.run; then echo "$*: FAILED"; exit 1; fi; \
	mv $@.run $@

# planted faults: every variant must end in a counterexample
check-bugs: $(MESSAGES_BUGS:%=$(BUILD)/messages_bug%.found) $(PIPELINE_BUGS:%=$(BUILD)/pipeline_bug%.found)

$(BUILD)/messages_bug%.m: messages.m | $(BUILD)
	sed 's/^  Bug : 0;/  Bug : $*;/' $< > $@

$(BUILD)/pipeline_bug%.m: pipeline.m | $(BUILD)
	sed 's/^  Bug : 0;/  Bug : $*;/' $< > $@

$(BUILD)/messages_bug%.c: $(BUILD)/messages_bug%.m
	$(RUMUR) $(RUMUR_FLAGS_messages) --output $@ $<

$(BUILD)/pipeline_bug%.c: $(BUILD)/pipeline_bug%.m
	$(RUMUR) $(RUMUR_FLAGS_pipeline) --output $@ $<

$(BUILD)/%.found: $(BUILD)/%
	@rm -f $@
	@timeout $(LIMIT) $< > $@.run 2>&1; status=$$?; \
	reason=$$(grep -A2 'error trace for the error' $@.run | sed -n 3p | sed 's/^[[:space:]]*//'); \
	echo "$*: exit $$status, $$reason"; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$reason" ]; then echo "$*: counterexample NOT found"; exit 1; fi; \
	mv $@.run $@

clean:
	rm -rf $(BUILD)
