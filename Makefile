# fhc_slice: tests, flow and sign-off

SHELL := /bin/bash
PYTHON ?= python3
HB1_TAPS ?= 23
SIGNOFF_CONFIG := signoff/fhc_slice.toml
export TMPDIR := /tmp

.PHONY: ci vectors check-vectors model-test unit bench coverage early signoff lint

include flow/flow.mk
include flow/checks.mk
include flow/eco_metal.mk
include flow/pictures.mk
include flow/handoff.mk
include tests/long/long.mk
include tests/reset_phase/reset_phase.mk
include tests/commit_sweep/commit_sweep.mk

# generated sources
rtl/hb_coeffs_pkg.sv: model/hb_coeffs.py
	$(PYTHON) model/hb_coeffs.py --write-sv $@

vectors:
	$(PYTHON) model/gen_vectors.py --hb1-taps $(HB1_TAPS)

check-vectors:
	$(PYTHON) model/gen_vectors.py --check --hb1-taps $(HB1_TAPS)

# tests
model-test:
	$(PYTHON) -m pytest -q tests/model

unit:
	set -e; for script in tests/unit/*/run.sh; do echo "== $$script"; bash $$script; done

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/bench

coverage:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,coverage --out build/signoff/coverage

early: $(FLOW_DIR)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.odb

# The whole sign-off run: the layout from the RTL to the GDS, its sign-off and its own checks.
signoff: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.timing
	signoff run $(SIGNOFF_CONFIG) --out build/signoff/fhc_slice; status=$$?; $(MAKE) own-checks || status=1; \
	  exit $$status

# what CI runs on every landing
ci: check-vectors model-test unit bench coverage place flow-checks early spares check-utilisation
