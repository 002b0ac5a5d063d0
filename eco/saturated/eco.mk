# STATUS.SATURATED on Release 1.3's layout: the patched copy, its synthesis, the metal-only ECO and its sign-off

SATURATED_DIR := build/eco/saturated
SATURATED_COPY := $(SATURATED_DIR)/copy
SATURATED_PATCH := eco/saturated/saturated.patch
SATURATED_CHANGES := eco/saturated/changes.txt
SATURATED_CONFIG := signoff/fhc_slice_saturated.toml
SATURATED_SOURCES := $(shell git ls-files rtl tb model tests design.json)

.PHONY: eco-saturated signoff-saturated own-checks-saturated crossing-table-saturated handoff-saturated picture-saturated \
  ci-saturated

# The copy is remade whenever the patch or a file that it starts from changes.
$(SATURATED_DIR)/copy.key: FORCE
	$(call stage_key,$(SATURATED_PATCH) eco/relocate_design.py $(SATURATED_SOURCES),$(SATURATED_COPY))
$(SATURATED_COPY)/design.json: $(SATURATED_DIR)/copy.key
	rm -rf $(SATURATED_COPY)
	mkdir -p $(SATURATED_COPY)
	cp --parents $(SATURATED_SOURCES) $(SATURATED_COPY)
	patch -d $(SATURATED_COPY) -p1 --forward --no-backup-if-mismatch --quiet < $(SATURATED_PATCH)
	$(PYTHON) eco/relocate_design.py $(SATURATED_COPY)

# synthesis of the copy alone, with the base's script and libraries
$(SATURATED_DIR)/synth.key: $(SATURATED_COPY)/design.json $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stage_key,flow/synth.tcl $(SATURATED_DIR)/copy.key $(SLOW_LIBS) $(MACRO_LIBS),$(DESIGN_TOP) $(HB1_TAPS) $(FAST_PERIOD_PS))
$(SATURATED_DIR)/synth/synth.v: $(SATURATED_DIR)/synth.key
	@mkdir -p $(@D)
	FLOW_DIR=$(@D) RTL_FILES="$$($(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(SATURATED_COPY)/design.json)" $(YOSYS) -q -l $(@D)/synth.log -c flow/synth.tcl

# the change list on the base's final database
eco-saturated: $(FLOW_DIR)/final.odb
	$(MAKE) eco-metal ECO_CHANGES=$(SATURATED_CHANGES) ECO_DIR=$(SATURATED_DIR)

# make signoff runs this after the base's sign-off and own checks, one sign-off at a time.
signoff-saturated: eco-saturated $(SATURATED_DIR)/synth/synth.v
	signoff run $(SATURATED_CONFIG) --out build/signoff/fhc_slice-saturated; status=$$?; \
	  $(MAKE) own-checks-saturated || status=1; exit $$status

own-checks-saturated: $(SATURATED_COPY)/design.json
	status=0; $(MAKE) own-checks CHECK_ODB=$(SATURATED_DIR)/final.odb CHECK_NETLIST=$(SATURATED_DIR)/final.v \
	  CHECK_DIR=build/checks_saturated CHECK_RTL=$(SATURATED_COPY)/rtl SPARE_CHANGES=$(SATURATED_CHANGES) || status=1; \
	  $(MAKE) crossing-table-saturated || status=1; exit $$status

crossing-table-saturated:
	$(MAKE) crossing-table CROSSING_SOURCE=$(SATURATED_DIR) CROSSING_RECORD=runs/crossing_table_saturated.rst \
	  ECO_DIR=$(SATURATED_DIR) ECO_CHANGES=$(SATURATED_CHANGES)

handoff-saturated:
	$(MAKE) handoff HANDOFF_SOURCE=$(SATURATED_DIR) HANDOFF_DIR=$(SATURATED_DIR)_handoff \
	  HANDOFF_RECORD=runs/handoff_manifest_saturated.txt ECO_DIR=$(SATURATED_DIR) ECO_CHANGES=$(SATURATED_CHANGES)

# spares, cells and routed nets of the change list on the ECO's database
picture-saturated:
	@mkdir -p $(PICTURE_DIR)
	$(OPENROAD) -python scripts/eco_picture.py dump $(SATURATED_DIR)/final.odb $(SATURATED_CHANGES) \
	  $(PICTURE_DIR)/saturated.json
	$(PYTHON) scripts/eco_picture.py draw $(PICTURE_DIR)/saturated.json runs/17_saturated.png

ci-saturated: $(SATURATED_COPY)/design.json
	signoff run $(SATURATED_CONFIG) --only lock,design,bench --out build/signoff/ci_saturated
