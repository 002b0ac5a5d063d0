# Long run over a whole frame, outside CI
# LONG_NETLIST names a gate-level netlist to run in place of the RTL.

LONG_NETLIST ?=
LONG_DIR ?= build/$(if $(LONG_NETLIST),long_netlist,long)

.PHONY: long-run long-case

long-run:
	OUT=$(abspath $(LONG_DIR)) NETLIST=$(LONG_NETLIST) tests/long/run.sh

long-case:
	$(PYTHON) tests/long/frame_case.py --hb1-taps $(HB1_TAPS)
