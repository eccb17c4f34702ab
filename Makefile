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
SETTINGS := flow/$(BLOCK)/setup.tcl
FLOW_COMMON := flow/lib/common.tcl flow/$(BLOCK)/wire_rc.tcl constraints/func.sdc
CELL_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
	$(FLOW_DIR)/platform/sky130_sram_1kbyte_1rw1r_32x256_8.lef
LAYOUTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds

.PHONY: flow ci-flow synth floorplan place repair detail trunk cts cts-shift groute route rules balance eco eco-shift final gds reports image views \
	check-flow check-floorplan check-floorplan-case check-clock-tree check-clock-tree-case check-views check-views-case early signoff \
	integration-notes integration-notes-case FORCE
.DELETE_ON_ERROR:

flow: final gds reports image check-clock-tree
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
place: $(FLOW_DIR)/global.odb
repair: $(FLOW_DIR)/repair.odb
detail: $(FLOW_DIR)/placed.odb
trunk: $(FLOW_DIR)/trunk.odb
cts: $(FLOW_DIR)/cts.odb
cts-shift: $(FLOW_DIR)/cts_shift.odb
groute: $(FLOW_DIR)/grt.odb
route: $(FLOW_DIR)/route.odb
rules: $(FLOW_DIR)/rules.odb
balance: $(FLOW_DIR)/balance.odb
eco: $(FLOW_DIR)/eco.odb
eco-shift: $(FLOW_DIR)/eco_shift.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds
reports: $(FLOW_DIR)/placed.report.txt $(FLOW_DIR)/final.report.txt

# Synthesis through global placement, then the checks that CI holds it to
ci-flow: check-flow check-floorplan check-floorplan-case early

# Stage inputs by content
# Each stage depends on a list of its inputs' hashes, and the list is rewritten only when a
# hash changes, so an edit that leaves a file as it was, or a fresh checkout, redoes nothing.
# The block settings are hashed up to the first section that the stage does not read, since
# the sections follow the order of the flow.
define inputs
$(FLOW_DIR)/$(1).inputs: FORCE | $(3)
	@mkdir -p $(FLOW_DIR)
	@sha256sum $(2) > $$@.new
	@sed '/^# $(4)$$$$/,$$$$d' $(SETTINGS) | sha256sum | sed 's/-$$$$/settings before "$(4)"/' >> $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; fi
endef

# Run one stage, keeping its log and showing the end of it on failure
run = $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }

# Run-time SRAM views
$(eval $(call inputs,platform,flow/lib/platform.tcl $(SRAM_VIEWS),,synthesis))
$(FLOW_DIR)/platform.done: $(FLOW_DIR)/platform.inputs
	tclsh flow/lib/platform.tcl $(FLOW_DIR)/platform
	touch $@

# Synthesis
$(eval $(call inputs,synth,flow/lib/synth.tcl $(DESIGN_JSON) $$(RTL_FILES) $(FLOW_DIR)/platform/*.lib,$(FLOW_DIR)/platform.done,floorplan))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.inputs
	$(call run,$(FLOW_ENV) DESIGN_JSON=$(DESIGN_JSON) yosys -c flow/lib/synth.tcl,synth)
	@grep -m1 -A1 "Number of cells" $(FLOW_DIR)/synth_stat.txt || sed -n '/cells$$/p' $(FLOW_DIR)/synth_stat.txt

# Floorplan, power grid and scan flops
$(eval $(call inputs,floorplan,flow/lib/floorplan.tcl flow/lib/scan_swap.tcl flow/$(BLOCK)/floorplan.tcl $(FLOW_COMMON) $(FLOW_DIR)/synth.v $(FLOW_DIR)/platform/*.lef,$(FLOW_DIR)/synth.v,scan))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/floorplan.tcl,floorplan)

# Global placement and scan chains
$(eval $(call inputs,global,flow/lib/place.tcl flow/lib/scan_stitch.tcl $(FLOW_COMMON) $(FLOW_DIR)/floorplan.odb,$(FLOW_DIR)/floorplan.odb,placement repair))
$(FLOW_DIR)/global.odb: $(FLOW_DIR)/global.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/place.tcl,global)

# Port buffers, electrical and setup repair
$(eval $(call inputs,repair,flow/lib/repair.tcl $(FLOW_COMMON) $(FLOW_DIR)/global.odb,$(FLOW_DIR)/global.odb,clk_mc trunk))
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/repair.tcl,repair)

# Legal placement
$(eval $(call inputs,placed,flow/lib/detail.tcl $(FLOW_COMMON) $(FLOW_DIR)/repair.odb,$(FLOW_DIR)/repair.odb,clk_mc trunk))
$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/placed.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/detail.tcl,placed)

# clk_mc trunk and its insertion delay
$(eval $(call inputs,trunk,flow/lib/clock.tcl flow/$(BLOCK)/clock.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb,$(FLOW_DIR)/placed.odb,clock tree))
$(FLOW_DIR)/trunk.odb: $(FLOW_DIR)/trunk.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/clock.tcl,trunk)
	cat $(FLOW_DIR)/trunk.report.txt

# Leaf trees, padding, setup and hold repair at both corners
$(eval $(call inputs,cts,flow/lib/cts.tcl flow/lib/clock_groups.tcl flow/lib/clusters.tcl $(FLOW_COMMON) $(FLOW_DIR)/trunk.odb,$(FLOW_DIR)/trunk.odb,routing))
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/cts.tcl,cts)

# Hold repair in shift mode
$(eval $(call inputs,cts_shift,flow/lib/cts_shift.tcl constraints/shift.sdc $(FLOW_COMMON) $(FLOW_DIR)/cts.odb,$(FLOW_DIR)/cts.odb,routing))
$(FLOW_DIR)/cts_shift.odb: $(FLOW_DIR)/cts_shift.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/cts_shift.tcl,cts_shift)

# Global routing and antenna repair
$(eval $(call inputs,grt,flow/lib/global_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/cts_shift.odb,$(FLOW_DIR)/cts_shift.odb,))
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/global_route.tcl,grt)

# Detailed routing
$(eval $(call inputs,route,flow/lib/detail_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/grt.odb,$(FLOW_DIR)/grt.odb,))
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/detail_route.tcl,route)

# Parasitics of the routed database for the ECO, one corner a session
$(FLOW_DIR)/route_%.spef: $(FLOW_DIR)/route.odb flow/lib/extract.tcl
	$(call run,$(FLOW_ENV) EXTRACT_DATABASE=$(FLOW_DIR)/route.odb EXTRACT_SPEF=$@ VIEW_CORNER=$* $(OPENROAD) flow/lib/extract.tcl,extract_route_$*)

# Scan port registers whose shift-mode clock is early, for the ECO's pad cells
$(eval $(call inputs,port_skew,flow/lib/port_skew.tcl flow/lib/clock_groups.tcl constraints/shift.sdc $(FLOW_COMMON) $(FLOW_DIR)/route.odb,$(FLOW_DIR)/route_ss_100C_1v60.spef,))
$(FLOW_DIR)/eco_port_pads.txt: $(FLOW_DIR)/port_skew.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/port_skew.tcl,port_skew)

# Rule repairs from extracted parasitics at both corners, and a new route of the changed nets
# with antenna rounds
$(eval $(call inputs,rules,flow/lib/rules.tcl flow/lib/eco_route.tcl flow/lib/eco_rules.tcl flow/lib/clusters.tcl $(FLOW_COMMON) $(FLOW_DIR)/route.odb $(FLOW_DIR)/eco_port_pads.txt,$(FLOW_DIR)/route_ss_100C_1v60.spef $(FLOW_DIR)/route_ff_n40C_1v95.spef $(FLOW_DIR)/eco_port_pads.txt,))
$(FLOW_DIR)/rules.odb: $(FLOW_DIR)/rules.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/rules.tcl,rules)

$(FLOW_DIR)/rules_%.spef: $(FLOW_DIR)/rules.odb flow/lib/extract.tcl
	$(call run,$(FLOW_ENV) EXTRACT_DATABASE=$(FLOW_DIR)/rules.odb EXTRACT_SPEF=$@ VIEW_CORNER=$* $(OPENROAD) flow/lib/extract.tcl,extract_rules_$*)

# clk_mc balance: pad cells on the early branches from the rule round's extracted parasitics
# at ss, and a new route of the changed nets
$(eval $(call inputs,balance,flow/lib/balance.tcl flow/lib/clock_groups.tcl flow/lib/eco_route.tcl flow/lib/extract.tcl $(FLOW_COMMON) $(FLOW_DIR)/rules.odb,$(FLOW_DIR)/rules_ss_100C_1v60.spef,))
$(FLOW_DIR)/balance.odb: $(FLOW_DIR)/balance.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/balance.tcl,balance)

$(FLOW_DIR)/balance_%.spef: $(FLOW_DIR)/balance.odb flow/lib/extract.tcl
	$(call run,$(FLOW_ENV) EXTRACT_DATABASE=$(FLOW_DIR)/balance.odb EXTRACT_SPEF=$@ VIEW_CORNER=$* $(OPENROAD) flow/lib/extract.tcl,extract_balance_$*)

# ECO: repair from the balance stage's extracted parasitics at both corners, and a new route
# of the changed nets
$(eval $(call inputs,eco,flow/lib/eco.tcl flow/lib/eco_route.tcl $(FLOW_COMMON) $(FLOW_DIR)/balance.odb,$(FLOW_DIR)/balance_ss_100C_1v60.spef $(FLOW_DIR)/balance_ff_n40C_1v95.spef,))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/eco.tcl,eco)

# Second ECO round in shift mode, from the first round's parasitics
$(FLOW_DIR)/eco_%.spef: $(FLOW_DIR)/eco.odb flow/lib/extract.tcl
	$(call run,$(FLOW_ENV) EXTRACT_DATABASE=$(FLOW_DIR)/eco.odb EXTRACT_SPEF=$@ VIEW_CORNER=$* $(OPENROAD) flow/lib/extract.tcl,extract_eco_$*)

$(eval $(call inputs,eco_shift,flow/lib/eco_shift.tcl flow/lib/eco_route.tcl constraints/shift.sdc $(FLOW_COMMON) $(FLOW_DIR)/eco.odb,$(FLOW_DIR)/eco_ss_100C_1v60.spef $(FLOW_DIR)/eco_ff_n40C_1v95.spef,))
$(FLOW_DIR)/eco_shift.odb: $(FLOW_DIR)/eco_shift.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/eco_shift.tcl,eco_shift)

# Fill, supplies, final database and DEF
$(eval $(call inputs,final,flow/lib/final.tcl $(FLOW_COMMON) $(FLOW_DIR)/eco_shift.odb,$(FLOW_DIR)/eco_shift.odb,))
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.inputs
	$(call run,$(FLOW_ENV) $(OPENROAD) flow/lib/final.tcl,final)

# Layout: cell and SRAM layouts merged under the routed DEF
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/lib/stream.py
	$(call run,$(PYTHON_EXE) flow/lib/stream.py $(FLOW_DIR)/final.def $@ \
		--technology $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --lef $(CELL_LEFS) --gds $(LAYOUTS),stream)
	@tail -3 $(FLOW_DIR)/stream.log

# Cells, utilization and timing after placement
$(eval $(call inputs,report,flow/lib/report.tcl $(FLOW_COMMON) $(FLOW_DIR)/placed.odb,$(FLOW_DIR)/placed.odb,clk_mc trunk))
$(FLOW_DIR)/placed.report.txt: $(FLOW_DIR)/report.inputs
	$(call run,$(FLOW_ENV) REPORT_STAGE=placed $(OPENROAD) flow/lib/report.tcl,report)
	cat $@

# Timing at both corners, routing and cells after routing
$(FLOW_DIR)/final.report.txt: $(FLOW_DIR)/final.odb flow/lib/final_report.tcl \
	$(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef $(VIEWS_DIR)/$(BLOCK)_ff_n40C_1v95.spef
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) REPORT_CORNER=fast $(OPENROAD) flow/lib/final_report.tcl,final_report_fast)
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) REPORT_CORNER=slow $(OPENROAD) flow/lib/final_report.tcl,final_report)
	cat $@

# clk_mc insertion delay and skew per regional gate at ss, the gates' enable slack at ss and ff,
# and clock slew; the ff session writes its enable slacks for the ss one
CLOCK_ENABLES_FF := $(FLOW_DIR)/clock_enables_ff_n40C_1v95.txt
$(CLOCK_ENABLES_FF): $(FLOW_DIR)/final.odb scripts/clock_tree_report.tcl $(VIEWS_DIR)/$(BLOCK)_ff_n40C_1v95.spef
	$(call run,$(FLOW_ENV) CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(VIEWS_DIR)/$(BLOCK)_ff_n40C_1v95.spef \
		CLOCK_CORNER=ff_n40C_1v95 CLOCK_ENABLES=$@ $(OPENROAD) scripts/clock_tree_report.tcl,clock_enables_ff)

check-clock-tree: $(FLOW_DIR)/final.odb scripts/clock_tree_report.tcl scripts/judge.tcl $(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef $(CLOCK_ENABLES_FF)
	$(call run,$(FLOW_ENV) CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef \
		CLOCK_ENABLES=$(CLOCK_ENABLES_FF) $(OPENROAD) scripts/clock_tree_report.tcl,clock_tree)
	@cat $(FLOW_DIR)/clock_tree.report.txt

# The same report with limits tighter than the tree must fail
check-clock-tree-case: $(FLOW_DIR)/final.odb scripts/clock_tree_report.tcl tests/cases/clock_tree_tight_limits.tcl \
	$(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef $(CLOCK_ENABLES_FF)
	@if $(FLOW_ENV) CLOCK_DATABASE=$(FLOW_DIR)/final.odb CLOCK_SPEF=$(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef CLOCK_LIMITS=tests/cases/clock_tree_tight_limits.tcl \
		CLOCK_ENABLES=$(CLOCK_ENABLES_FF) CLOCK_REPORT=$(FLOW_DIR)/clock_tree_case.report.txt $(OPENROAD) scripts/clock_tree_report.tcl \
		> $(FLOW_DIR)/clock_tree_case.log 2>&1; then \
		echo "clock_tree_report passed limits tighter than the tree"; exit 1; fi
	@grep -c "^FAIL" $(FLOW_DIR)/clock_tree_case.report.txt | xargs echo "clock_tree_report failures with tight limits:"

# Layout picture
image: $(FLOW_DIR)/final.png
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/lib/image.py
	$(PYTHON_EXE) flow/lib/image.py $(FLOW_DIR)/final.def $@ $(CELL_LEFS)

# Hand-off views: GDS, abstract, Liberty and SPEF per corner, netlist, constraints and pin order
# After a run whose stages are kept elsewhere, 'make views -o build/flow/final.odb -o build/flow/final.gds'
# builds them from the final database as it stands.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
views: $(VIEWS_DIR)/$(BLOCK).gds $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK)_$(corner).lib $(VIEWS_DIR)/$(BLOCK)_$(corner).spef)

$(VIEWS_DIR)/$(BLOCK).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK).v &: $(FLOW_DIR)/final.odb flow/lib/views.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD) flow/lib/views.tcl,views)
	cp $(FLOW_DIR)/scan_chains.txt $(VIEWS_DIR)/

$(VIEWS_DIR)/$(BLOCK)_%.spef: $(FLOW_DIR)/final.odb flow/lib/extract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(OPENROAD) flow/lib/extract.tcl,extract_$*)

# Constraints of each mode as the timer reads them on the final layout, with no file or
# variable of this machine
$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc: $(VIEWS_DIR)/%.sdc: constraints/%.sdc flow/lib/handoff_sdc.tcl \
	$(FLOW_DIR)/final.odb $(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.spef
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$* $(OPENROAD) flow/lib/handoff_sdc.tcl,handoff_sdc_$*)

# Slew of the block's driving cells at each input port
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/port_slew_$(corner).sdc)
$(VIEWS_DIR)/port_slew_%.sdc: $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK)_%.spef flow/lib/port_slew.tcl constraints/func.sdc
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* sta -no_splash -exit flow/lib/port_slew.tcl,port_slew_$*)

# Liberty from an SDC without set_driving_cell, since the timing model would count the
# driver into every arc, and one session for each corner. set_load goes too, because the timer
# counts it into each output's delay while it writes the model and a top that sets the same
# load adds it again through the table (0.04 ns on dfi_cs_n_p0 at ss).
$(VIEWS_DIR)/$(BLOCK)_%.lib: $(VIEWS_DIR)/$(BLOCK)_%.spef $(VIEWS_DIR)/port_slew_%.sdc flow/lib/timing_model.tcl constraints/func.sdc
	sed '/set_driving_cell/d; /^set_load/d' constraints/func.sdc > $(VIEWS_DIR)/func_model.sdc
	$(call run,$(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$* $(OPENROAD) flow/lib/timing_model.tcl,timing_model_$*)
	@grep "mean clock arrival" $(FLOW_DIR)/timing_model_$*.log

# The views at ss in fresh sessions: the SDC read on the netlist alone, and the block timed
# flat and as a macro, port by port
check-views: $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc scripts/check_views.tcl scripts/judge.tcl \
	$(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.lib
	@mkdir -p $(CHECKS_DIR)/views
	@! grep -n '/opt/\|/work/\|/var/\|/home/\|env(' $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc
	$(call run,VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECKS_DIR)/views CHECK_SDC=$(VIEWS_DIR)/shift.sdc CHECK_VIEW=flat \
		sta -no_splash -exit -threads $(THREADS) scripts/check_views.tcl,check_views_shift)
	$(call run,VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECKS_DIR)/views CHECK_VIEW=flat \
		sta -no_splash -exit -threads $(THREADS) scripts/check_views.tcl,check_views_flat)
	@! grep -v "derating factor greater than 2.0" $(FLOW_DIR)/check_views_shift.log $(FLOW_DIR)/check_views_flat.log | grep -i "warning\|error"
	$(call run,VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECKS_DIR)/views CHECK_VIEW=macro \
		$(OPENROAD) scripts/check_views.tcl,check_views_macro)
	@cat $(CHECKS_DIR)/views/check_views.report.txt

# The same comparison with one clock-to-output arc of the Liberty damaged must fail
check-views-case: $(VIEWS_DIR)/$(BLOCK)_ss_100C_1v60.lib scripts/check_views.tcl tests/cases/liberty_damaged_arc.sed
	@mkdir -p $(CHECKS_DIR)/views_case
	sed -f tests/cases/liberty_damaged_arc.sed $< > $(CHECKS_DIR)/views_case/damaged.lib
	@! cmp -s $< $(CHECKS_DIR)/views_case/damaged.lib || { echo "the damage matched nothing in $<"; exit 1; }
	cp $(CHECKS_DIR)/views/ports_flat.txt $(CHECKS_DIR)/views_case/
	@if VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(CHECKS_DIR)/views_case CHECK_VIEW=macro CHECK_LIBERTY=$(CHECKS_DIR)/views_case/damaged.lib \
		$(OPENROAD) scripts/check_views.tcl > $(CHECKS_DIR)/views_case/check_views.log 2>&1; then \
		echo "check_views passed a damaged Liberty arc"; exit 1; fi
	@grep "^FAIL" $(CHECKS_DIR)/views_case/check_views.report.txt

# Figures of the integration notes from a finished run: 'make integration-notes RUN=033'
# rewrites the marked blocks of doc/integration.rst from that run's build folder.
NOTES_BUILD ?= build
NOTES_CASE = $(CHECKS_DIR)/integration_notes_case

integration-notes:
	@test -n "$(RUN)" || { echo "name the run of $(NOTES_BUILD): make integration-notes RUN=033"; exit 1; }
	$(PYTHON) scripts/integration_figures.py $(NOTES_BUILD) $(RUN)

# The same with clk_mc's mean taken out of the delivered SDC's header must fail on that line,
# and leave the notes as they were
integration-notes-case: scripts/integration_figures.py tests/cases/integration_sdc_no_mean.sed
	rm -rf $(NOTES_CASE)
	@for file in $$($(PYTHON) scripts/integration_figures.py --inputs); do \
		mkdir -p $(NOTES_CASE)/build/$$(dirname $$file); \
		ln -s $(abspath $(NOTES_BUILD))/$$file $(NOTES_CASE)/build/$$file; \
	done
	rm $(NOTES_CASE)/build/views/func.sdc
	sed -f tests/cases/integration_sdc_no_mean.sed $(NOTES_BUILD)/views/func.sdc > $(NOTES_CASE)/build/views/func.sdc
	@! cmp -s $(NOTES_BUILD)/views/func.sdc $(NOTES_CASE)/build/views/func.sdc || { echo "the damage matched nothing in func.sdc"; exit 1; }
	cp doc/integration.rst $(NOTES_CASE)/integration.rst
	@if $(PYTHON) scripts/integration_figures.py $(NOTES_CASE)/build case --doc $(NOTES_CASE)/integration.rst \
		> $(NOTES_CASE)/log 2>&1; then \
		echo "integration_figures passed a func.sdc without clk_mc's mean"; exit 1; fi
	@cat $(NOTES_CASE)/log
	@grep -q "ERROR views/func.sdc: header gives no mean arrival for clk_mc" $(NOTES_CASE)/log \
		|| { echo "integration_figures failed, but not on the damaged header"; exit 1; }
	@cmp -s doc/integration.rst $(NOTES_CASE)/integration.rst || { echo "integration_figures changed the notes on a failure"; exit 1; }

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

# Everything from a clean checkout, then sign-off and the project's own checks
# A miss in the project's own checks stops neither the others nor sign-off, which then judges
# the layout as it stands; the target fails if any of them failed. The two run side by side,
# and sign-off records its figures in runs/signoff.csv.
signoff:
	rm -rf $(FLOW_DIR) $(VIEWS_DIR)
	$(MAKE) final gds reports image views
	$(MAKE) -k check-clock-tree check-clock-tree-case check-views check-views-case own-checks idle-power idle-power-case \
		> $(FLOW_DIR)/own_checks.log 2>&1 & own_job=$$!; \
	signoff run $(SIGNOFF_CONFIG) --record --out $(FLOW_DIR)/signoff > $(FLOW_DIR)/signoff.log 2>&1; status=$$?; \
	wait $$own_job; own=$$?; \
	grep -E "^(PASS|FAIL)|failures|passed" $(FLOW_DIR)/own_checks.log; tail -1 $(FLOW_DIR)/signoff.log; \
	[ $$status -eq 0 ] && [ $$own -eq 0 ]

include checks.mk
