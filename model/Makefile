# Murphi models of the scheduler, checked with rumur

BUILD ?= ../build/model
RUMUR ?= rumur
RUMURFLAGS = --colour off --pack-state off --threads 2
CC = cc
CFLAGS = -O2 -mcx16

# A run that does not finish in this time fails
TIME_LIMIT = 600

MODELS = messages pipeline refresh

FAULTS_messages = \
	GATED_BANK_KEEPS_ROW \
	NO_PREAB_AFTER_RESET \
	READY_BEFORE_DRAIN \
	PICKER_SKIPS_HELD_WRITE

FAULTS_pipeline = \
	NO_REFUSAL_AFTER_GRANT \
	PICK_BEFORE_ALL_BANK \
	NO_GUARD \
	NO_RESERVATION \
	HOLD_FROM_BANK_EMPTY \
	HOLD_ENDS_AT_PERIOD \
	HOLD_BANK_NOT_FIRST \
	ACT_GUARD_ACT_ONLY

FAULTS_refresh = \
	ACT_GUARD_ACT_ONLY

SOURCE_messages = messages.m
SOURCE_pipeline = pipeline.m
SOURCE_refresh = $(BUILD)/refresh.m

FAULT_TARGETS = $(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),fault-$(m)-$(f)))

.PHONY: all faults clean $(MODELS) $(FAULT_TARGETS)
.SECONDARY:

all: $(MODELS)

$(MODELS): %: $(BUILD)/%.pass

$(BUILD):
	mkdir -p $@

# Verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

# The pipeline model with a regulation period of 6 cycles and a PREab every
# 5 cycles that goes on after the other inputs stop
$(BUILD)/refresh.m: pipeline.m | $(BUILD)
	sed -e 's/^  PERIOD: 3;/  PERIOD: 6;/' -e 's/^  REFRESH_INTERVAL: 0;/  REFRESH_INTERVAL: 5;/' $< > $@
	grep -q '^  PERIOD: 6;' $@
	grep -q '^  REFRESH_INTERVAL: 5;' $@

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# Design: the verifier must finish and find no error
$(BUILD)/%.pass: $(BUILD)/%.bin
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -n 40 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	tail -n 2 $(BUILD)/$*.log
	touch $@

# Seeded faults: each target fails, as it must, and leaves the
# counterexample as a stimulus list beside the log. One thread keeps the
# search breadth first, so the counterexample is a shortest one.
define fault_rule
$(BUILD)/$(1)-$(2).c: RUMURFLAGS = --colour off --pack-state off --threads 1

$(BUILD)/$(1)-$(2).m: $(SOURCE_$(1)) | $(BUILD)
	sed 's/^  FAULT_$(2): 0;/  FAULT_$(2): 1;/' $$< > $$@
	grep -q '^  FAULT_$(2): 1;' $$@

fault-$(1)-$(2): $(BUILD)/$(1)-$(2).bin
	timeout $(TIME_LIMIT) $$< > $(BUILD)/$(1)-$(2).log 2>&1; \
	status=$$$$?; \
	python3 trace.py --model $(1) $(BUILD)/$(1)-$(2).log > $(BUILD)/$(1)-$(2).txt || true; \
	head -n 1 $(BUILD)/$(1)-$(2).txt; \
	exit $$$$status
endef
$(foreach m,$(MODELS),$(foreach f,$(FAULTS_$(m)),$(eval $(call fault_rule,$(m),$(f)))))

# Every seeded fault must be caught with a counterexample
faults:
	@failed=0; \
	for target in $(FAULT_TARGETS); do \
		if $(MAKE) --no-print-directory $$target > /dev/null 2>&1; then \
			echo "$$target: not caught"; failed=1; \
		elif grep -q "error trace for" $(BUILD)/$${target#fault-}.log; then \
			echo "$$target: caught, $$(head -n 1 $(BUILD)/$${target#fault-}.txt)"; \
		else \
			echo "$$target: no counterexample"; failed=1; \
		fi; \
	done; \
	exit $$failed

clean:
	rm -f $(BUILD)/*.c $(BUILD)/*.bin $(BUILD)/*.log $(BUILD)/*.pass $(BUILD)/*.txt $(BUILD)/*.m
