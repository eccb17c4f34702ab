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
	ACT_GUARD_ACT_ONLY \
	NO_REFRESH_LOOKAHEAD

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

# The pipeline model with a PREab every REFRESH_INTERVAL cycles that goes on
# after the other inputs stop. With the interval equal to the period the
# refresh keeps its place in the period, which is the case that starves a
# read without the refresh lookahead. The sizes are not part of the
# generated file's name, so a run at other sizes needs a BUILD of its own.
REFRESH_PERIOD = 6
REFRESH_INTERVAL = 6

$(BUILD)/refresh.m: pipeline.m | $(BUILD)
	sed -e 's/^  PERIOD: 3;/  PERIOD: $(REFRESH_PERIOD);/' -e 's/^  REFRESH_INTERVAL: 0;/  REFRESH_INTERVAL: $(REFRESH_INTERVAL);/' $< > $@
	grep -q '^  PERIOD: $(REFRESH_PERIOD);' $@
	grep -q '^  REFRESH_INTERVAL: $(REFRESH_INTERVAL);' $@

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
