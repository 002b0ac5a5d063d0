# Reset-phase simulation of the final netlist

RESET_PHASE_NETLIST ?= $(FLOW_DIR)/final.v
RESET_PHASE_DIR ?= build/checks/reset_phase

.PHONY: reset-phase-gl

reset-phase-gl:
	bash tests/reset_phase/run.sh $(RESET_PHASE_NETLIST) $(RESET_PHASE_DIR)
