# sweetgum_sched build: physical flow and hand-off views

BLOCK := sweetgum_sched
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/$(BLOCK).toml
FLOW_DIR ?= build/flow
VIEWS_DIR ?= build/views
THREADS ?= 8
PYTHON ?= python3

OPENROAD := openroad -exit -no_splash -threads $(THREADS)
FLOW_ENV := BLOCK=$(BLOCK) PLATFORM_DIR=$(FLOW_DIR)/platform OUT_DIR=$(FLOW_DIR) THREADS=$(THREADS)
RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAM_VIEWS := $(wildcard $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef)
FLOW_COMMON := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl constraints/func.sdc

.PHONY: flow ci-flow synth floorplan place repair detail trunk reports image views \
	check-flow check-floorplan check-floorplan-case early FORCE
.DELETE_ON_ERROR:

flow: trunk reports image
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/global.odb
repair: $(FLOW_DIR)/repair.odb
detail: $(FLOW_DIR)/placed.odb
trunk: $(FLOW_DIR)/trunk.odb
reports: $(FLOW_DIR)/placed.report.txt

# Synthesis through global placement, then the checks that CI holds it to
ci-flow: check-flow check-floorplan check-floorplan-case early

# Stage inputs by content
# Each stage depends on a list of its inputs' hashes, and the list is rewritten only when a
# hash changes, so an edit that leaves a file as it was, or a fresh checkout, redoes nothing.
define inputs
$(FLOW_DIR)/$(1).inputs: FORCE | $(3)
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Run one stage, keeping its log and showing the end of it on failure
run = $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }

# Run-time SRAM views
$(eval $(call inputs,platform,flow/lib/platform.tcl $(SRAM_VIEWS)))
$(FLOW_DIR)/platform.done: $(FLOW_DIR)/platform.inputs
	tclsh flow/lib/platform.tcl $(FLOW_DIR)/platform
	touch $@

# Synthesis
$(eval $(call inputs,synth,flow/lib/synth.tcl flow/$(BLOCK)/setup.tcl $(DESIGN_JSON) $$(RTL_FILES) $(FLOW_DIR)/platform/*.lib,$(FLOW_DIR)/platform.done))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run,$(FLOW_ENV) DESIGN_JSON=$(DESIGN_JSON) yosys -c flow/lib/synth.tcl,synth)
	@grep -m1 -A1 "Number of cells" $(FLOW_DIR)/synth_stat.txt || sed -n '/cells$$/p' $(FLOW_DIR)/synth_stat.txt

# Floorplan, power grid and scan flops
$(eval $(call inputs,floorplan,flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_COMMON) $(FLOW_DIR)/synth.v $(FLOW_DIR)/platform/*.lef,$(FLOW_DIR)/synth.v))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl,floorplan)

# Global placement and scan chains
$(eval $(call inputs,global,flow/lib/place.tcl flow/lib/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/floorplan.odb))
$(FLOW_DIR)/global.odb: $(FLOW_DIR)/global.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/place.tcl,global)

# Port buffers and electrical repair
$(eval $(call inputs,repair,flow/lib/repair.tcl $(FLOW_COMMON) $(FLOW_DIR)/global.odb,$(FLOW_DIR)/global.odb))
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/repair.tcl,repair)

# Legal placement
$(eval $(call inputs,placed,flow/lib/detail.tcl $(FLOW_COMMON) $(FLOW_DIR)/repair.odb,$(FLOW_DIR)/repair.odb))
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/detail.tcl,placed)

# clk_mc trunk and its insertion delay
$(eval $(call inputs,trunk,flow/lib/clock.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb,$(FLOW_DIR)/placed.odb))
$(FLOW_DIR)/trunk.odb: $(FLOW_DIR)/trunk.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/clock.tcl,trunk)
	cat $(FLOW_DIR)/trunk.report.txt

# Cells, utilization and timing after placement
$(eval $(call inputs,report,flow/lib/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb,$(FLOW_DIR)/placed.odb))
$(FLOW_DIR)/placed.report.txt: $(FLOW_DIR)/report.inputs
	$(call run,$(FLOW_ENV) REPORT_STAGE=placed $(OPENROAD) flow/lib/report.tcl,report)
	cat $@

# Layout picture
image: $(FLOW_DIR)/placed.png
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.odb flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py $(FLOW_DIR)/placed.def $@ $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
		$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Hand-off views of the latest database: netlist, abstract, pin order and constraints
views: $(FLOW_DIR)/trunk.odb flow/lib/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/lib/views.tcl,views)
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS_DIR)/

# Constraint names, unconstrained endpoints, macros and supplies; shift first, since func
# fails only endpoints that neither mode constrains
check-flow: $(FLOW_DIR)/global.odb constraints/shift.sdc flow/lib/ci_checks.tcl
	$(call run,$(FLOW_ENV) CHECK_MODE=shift $(OPENROAD) flow/lib/ci_checks.tcl,check_shift)
	$(call run,$(FLOW_ENV) CHECK_MODE=func $(OPENROAD) flow/lib/ci_checks.tcl,check_func)
	@grep -h "ci checks" $(FLOW_DIR)/check_shift.log $(FLOW_DIR)/check_func.log

# Floorplan and scan targets on the placed database
check-floorplan: $(FLOW_DIR)/global.odb scripts/check_floorplan.tcl
	$(call run,$(FLOW_ENV) CHECK_DATABASE=$(FLOW_DIR)/global.odb $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@tail -1 $(FLOW_DIR)/check_floorplan.log

# The same check on a damaged copy must fail
check-floorplan-case: $(FLOW_DIR)/global.odb scripts/check_floorplan.tcl tests/cases/floorplan_damage.tcl
	@if $(FLOW_ENV) CHECK_DATABASE=$(FLOW_DIR)/global.odb CHECK_DAMAGE=tests/cases/floorplan_damage.tcl \
		$(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@grep -c "^FAIL" $(FLOW_DIR)/check_floorplan_case.log | xargs echo "check_floorplan failures on the damaged copy:"

# Constraints and taps of the placed database, judged by signoff
early: $(FLOW_DIR)/global.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/global.odb --out $(FLOW_DIR)/early > $(FLOW_DIR)/early.log 2>&1; \
		tail -1 $(FLOW_DIR)/early.log; tail -1 $(FLOW_DIR)/early.log | grep -q "^SIGNOFF PARTIAL "
