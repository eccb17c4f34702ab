# Function checks, models and the project's own netlist checks

CHECKS_DIR ?= build/checks
NETLIST ?= $(VIEWS_DIR)/$(BLOCK).v
CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: ci bench model model-cases model-cases-case check-scan-data check-scan-data-case check-sram-derate check-sram-derate-case own-checks reset-x reset-x-case scan-shift scan-shift-case idle-power idle-power-case

# What CI runs: lock, design, bench and mutants in signoff, then the flow to global placement
ci:
	bash scripts/ci.sh

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out $(CHECKS_DIR)/bench

model:
	$(MAKE) -C model

# Checks that signoff does not make, each with the damaged input that it must reject
own-checks: reset-x reset-x-case scan-shift scan-shift-case

reset-x: $(NETLIST)
	bash scripts/reset_x.sh $(NETLIST) $(CHECKS_DIR)/reset_x

reset-x-case: $(NETLIST)
	@mkdir -p $(CHECKS_DIR)/reset_x_case
	sed -f tests/cases/reset_x_no_reset.sed $(NETLIST) > $(CHECKS_DIR)/reset_x_case/netlist.v
	@if bash scripts/reset_x.sh $(CHECKS_DIR)/reset_x_case/netlist.v $(CHECKS_DIR)/reset_x_case; then \
		echo "reset_x passed a netlist without resets"; exit 1; fi

scan-shift: $(NETLIST) $(CHAINS)
	bash scripts/scan_shift.sh $(NETLIST) $(CHAINS) $(CHECKS_DIR)/scan_shift

scan-shift-case: $(NETLIST) $(CHAINS)
	@mkdir -p $(CHECKS_DIR)/scan_shift_case
	sed -f tests/cases/scan_chain_wrong_length.sed $(CHAINS) > $(CHECKS_DIR)/scan_shift_case/chains.txt
	@if bash scripts/scan_shift.sh $(NETLIST) $(CHECKS_DIR)/scan_shift_case/chains.txt $(CHECKS_DIR)/scan_shift_case; then \
		echo "scan_shift passed a wrong chain length"; exit 1; fi

# The shift-mode hold exception on D and DE rests on the scan flops' next_state
SLOW_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

check-scan-data:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_scan_data.py $(SLOW_LIBERTY) > $(CHECKS_DIR)/scan_data.log; status=$$?; \
		tail -1 $(CHECKS_DIR)/scan_data.log; exit $$status

check-scan-data-case:
	@mkdir -p $(CHECKS_DIR)/scan_data_case
	sed -f tests/cases/scan_data_depends_on_d.sed $(SLOW_LIBERTY) > $(CHECKS_DIR)/scan_data_case/cells.lib
	@if $(PYTHON) scripts/check_scan_data.py $(CHECKS_DIR)/scan_data_case/cells.lib > $(CHECKS_DIR)/scan_data_case/log; then \
		echo "check_scan_data passed scan flops that load D in shift"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/scan_data_case/log

# The SRAM check derates move every setup and hold time of the macro the pessimistic way
SRAM_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

check-sram-derate:
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/check_sram_derate.py $(SRAM_LIBERTY) constraints/func.sdc constraints/shift.sdc > $(CHECKS_DIR)/sram_derate.log; \
		status=$$?; tail -1 $(CHECKS_DIR)/sram_derate.log; exit $$status

check-sram-derate-case:
	@mkdir -p $(CHECKS_DIR)/sram_derate_case
	sed -f tests/cases/sram_hold_positive.sed $(SRAM_LIBERTY) > $(CHECKS_DIR)/sram_derate_case/sram.lib
	@if $(PYTHON) scripts/check_sram_derate.py $(CHECKS_DIR)/sram_derate_case/sram.lib constraints/func.sdc > $(CHECKS_DIR)/sram_derate_case/log; then \
		echo "check_sram_derate passed an early factor below 1 on a positive hold time"; exit 1; fi
	@tail -1 $(CHECKS_DIR)/sram_derate_case/log

# Idle power ratio on the final layout, from signoff's power check of two runs
idle-power:
	bash scripts/idle_power.sh $(CHECKS_DIR)/idle_power

# With the workload in place of the idle run the ratio is about 100%, which must fail
idle-power-case:
	@if IDLE_RUN=workload bash scripts/idle_power.sh $(CHECKS_DIR)/idle_power_case; then \
		echo "idle_power passed the workload as an idle run"; exit 1; fi

# Counterexamples of the Murphi models as directed tests of the bench, built once with Verilator
MODEL_CASES_DIR := $(CHECKS_DIR)/model_cases
MODEL_CASE_FILES = $(sort $(wildcard tests/cases/model_*.txt))
MODEL_CASE_BENCH := $(MODEL_CASES_DIR)/obj/bench
BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

# The cases run for microseconds, so the C++ is compiled at -O0, which builds in about a minute
$(MODEL_CASE_BENCH): $(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES)
	@mkdir -p $(MODEL_CASES_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -j 4 --Mdir $(MODEL_CASES_DIR)/obj \
		--top-module sweetgum_sched_tb -o bench $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
		$(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) -CFLAGS -O0 > $(MODEL_CASES_DIR)/build.log 2>&1 \
		|| { grep -m20 "%Error" $(MODEL_CASES_DIR)/build.log; exit 1; }

# One line per case, and a failure if any case fails or none is found
model-cases: $(MODEL_CASE_BENCH)
	@test -n "$(MODEL_CASE_FILES)" || { echo "no tests/cases/model_*.txt"; exit 1; }
	@failed=0; for file in $(MODEL_CASE_FILES); do \
		name=$$(basename $$file .txt); \
		$(MODEL_CASE_BENCH) +case=$$file +period_ns=13.333 > $(MODEL_CASES_DIR)/$$name.log 2>&1; \
		if grep -q "^BENCH PASS$$" $(MODEL_CASES_DIR)/$$name.log && ! grep -q "BENCH FAIL" $(MODEL_CASES_DIR)/$$name.log; then \
			echo "PASS $$name"; \
		else echo "FAIL $$name: $$(grep -m1 'BENCH FAIL' $(MODEL_CASES_DIR)/$$name.log)"; failed=1; fi; \
	done; exit $$failed

# A case whose expectation contradicts the block must fail
model-cases-case: $(MODEL_CASE_BENCH)
	@if $(MODEL_CASE_BENCH) +case=tests/cases/damaged_hold_order.txt +period_ns=13.333 > $(MODEL_CASES_DIR)/damaged_hold_order.log 2>&1 \
		&& grep -q "^BENCH PASS$$" $(MODEL_CASES_DIR)/damaged_hold_order.log \
		&& ! grep -q "BENCH FAIL" $(MODEL_CASES_DIR)/damaged_hold_order.log; then \
		echo "model cases passed a case whose expectation contradicts the block"; exit 1; fi
	@grep -m1 "BENCH FAIL" $(MODEL_CASES_DIR)/damaged_hold_order.log
