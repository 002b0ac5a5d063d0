# Commit setup sweep of case commit_edges, outside CI
# COMMIT_SWEEP_RTL names a copy of the RTL to run in place of rtl/.

COMMIT_SWEEP_RTL ?= rtl
COMMIT_SWEEP_DIR ?= build/commit_sweep

.PHONY: commit-sweep

commit-sweep:
	$(PYTHON) tests/commit_sweep/run.py --rtl $(COMMIT_SWEEP_RTL) --out $(COMMIT_SWEEP_DIR)
