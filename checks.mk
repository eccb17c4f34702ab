# Function checks, models and the project's own netlist checks

CHECKS_DIR ?= build/checks
NETLIST ?= $(VIEWS_DIR)/$(BLOCK).v
CHAINS ?= $(FLOW_DIR)/scan_chains.txt

.PHONY: ci bench model own-checks reset-x reset-x-case scan-shift scan-shift-case idle-power idle-power-case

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

# Idle power ratio on the final layout, from signoff's power check of two runs
idle-power:
	bash scripts/idle_power.sh $(CHECKS_DIR)/idle_power

# With the workload in place of the idle run the ratio is about 100%, which must fail
idle-power-case:
	@if IDLE_RUN=workload bash scripts/idle_power.sh $(CHECKS_DIR)/idle_power_case; then \
		echo "idle_power passed the workload as an idle run"; exit 1; fi
