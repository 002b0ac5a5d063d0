# Hand-off views of the final database for chip integration

# HANDOFF_SOURCE is the folder of final.odb, final.v, final.spef and final.gds, an ECO's for example, and
# HANDOFF_RECORD the committed copy of the manifest. Overriding FLOW_DIR instead would make flow/flow.mk rebuild the
# whole flow in that folder, so FLOW_DIR is set to the source only for the OpenROAD sessions below.
HANDOFF_SOURCE ?= $(FLOW_DIR)
HANDOFF_DIR ?= $(FLOW_DIR)/../handoff
HANDOFF_RECORD ?= runs/handoff_manifest.txt
HANDOFF_WORK ?= $(HANDOFF_DIR)_work
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODEL_CORNERS := SS FF
HANDOFF_FRAGMENT_SDC := constraints/fhc_slice_top_func.sdc
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_MODEL_CORNERS),$(DESIGN_TOP)_$(corner)_late.lib $(DESIGN_TOP)_$(corner)_early.lib)
HANDOFF_VIEWS := $(DESIGN_TOP).gds $(DESIGN_TOP).v $(notdir $(SDC_FILES) $(HANDOFF_FRAGMENT_SDC)) $(DESIGN_TOP).lef \
  $(patsubst %,$(DESIGN_TOP)_%.spef,$(HANDOFF_SPEF_CORNERS)) $(HANDOFF_LIBS)
VIEW_SDC := $(HANDOFF_WORK)/$(DESIGN_TOP)_view.sdc
MODEL_CORNER_SS := slow
MODEL_CORNER_FF := fast

export HANDOFF_DIR HANDOFF_WORK VIEW_SDC

.PHONY: handoff integration-figures

handoff: $(HANDOFF_DIR)/manifest.txt $(HANDOFF_RECORD)

# layout, netlist and constraints as they are
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(HANDOFF_SOURCE)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(HANDOFF_SOURCE)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/final.v $@

$(patsubst %,$(HANDOFF_DIR)/%,$(notdir $(SDC_FILES) $(HANDOFF_FRAGMENT_SDC))): $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# ASAP7 ships one set of extraction rules and no RC corners, and sign-off times SS, TT and FF with that one
# extraction. Each corner's file is therefore the final stage's SPEF.
$(HANDOFF_DIR)/$(DESIGN_TOP)_%.spef: $(HANDOFF_SOURCE)/final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/final.spef $@

$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(HANDOFF_SOURCE)/final.odb flow/handoff_abstract.tcl flow/common.tcl
	@mkdir -p $(@D) $(HANDOFF_WORK)
	FLOW_DIR=$(HANDOFF_SOURCE) $(OPENROAD) -log $(HANDOFF_WORK)/abstract.log flow/handoff_abstract.tcl

# The models are timed from the functional SDC with the electrical part inlined, less its port driver and load. A
# driving cell on the clock port would enter every arc, and an output's set_load would stay in the clock-to-output
# figure on top of the model's own load table.
$(VIEW_SDC): $(SDC_FUNC) constraints/fhc_slice_electrical.sdc flow/handoff.mk
	@mkdir -p $(@D)
	{ echo '# $(SDC_FUNC) for the hand-off models, without set_driving_cell and set_load (made by flow/handoff.mk)'; \
	  sed -e '\|^source .*fhc_slice_electrical\.sdc\]$$|{r constraints/fhc_slice_electrical.sdc' -e 'd}' $(SDC_FUNC) \
	  | sed -E '/^[[:space:]]*(set_driving_cell|set_load)/d'; } > $@
	grep -q '^set_timing_derate' $@

# Flat figures of every timed port, one corner a session, and the late and early Liberty written from them.
HANDOFF_TIMING_SCRIPTS := flow/handoff_timing.tcl flow/common.tcl
$(HANDOFF_WORK)/figures_%.txt: $(HANDOFF_SOURCE)/final.odb $(VIEW_SDC) flow/handoff_model.tcl $(HANDOFF_TIMING_SCRIPTS) \
  $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	FLOW_DIR=$(HANDOFF_SOURCE) CORNER=$(MODEL_CORNER_$*) $(OPENROAD) -log $(HANDOFF_WORK)/model_$*.log flow/handoff_model.tcl
.PRECIOUS: $(HANDOFF_WORK)/figures_%.txt

$(HANDOFF_DIR)/$(DESIGN_TOP)_%_late.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%_early.lib: $(HANDOFF_WORK)/figures_%.txt \
  flow/handoff_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) flow/handoff_liberty.py $< $(HANDOFF_WORK)/tool_model_$*.lib \
	  $(HANDOFF_DIR)/$(DESIGN_TOP)_$*_late.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_$*_early.lib

# The manifest lists the views that this flow writes, whatever else an older release left in the folder.
HANDOFF_ORIGIN := $(if $(filter-out $(FLOW_DIR),$(HANDOFF_SOURCE)),HANDOFF_SOURCE=$(HANDOFF_SOURCE),FLOW_DIR=$(FLOW_DIR))
$(HANDOFF_DIR)/manifest.txt: $(patsubst %,$(HANDOFF_DIR)/%,$(HANDOFF_VIEWS))
	$(if $(HANDOFF_CASE),$(error make handoff takes no HANDOFF_CASE))
	$(MAKE) check-handoff-models
	{ echo '# make handoff $(HANDOFF_ORIGIN) HANDOFF_DIR=$(HANDOFF_DIR) (flow/handoff.mk)'; \
	  echo "# from final.odb $$(sha256sum < $(HANDOFF_SOURCE)/final.odb | cut -d' ' -f1)"; \
	  echo '# file, bytes, sha256'; \
	  cd $(@D) && printf '%s\n' $(HANDOFF_VIEWS) | LC_ALL=C sort | \
	  while read name; do echo "$$name $$(stat -c %s $$name) $$(sha256sum < $$name | cut -d' ' -f1)"; done; } \
	  > $(HANDOFF_WORK)/manifest.txt
	mv $(HANDOFF_WORK)/manifest.txt $@

$(HANDOFF_RECORD): $(HANDOFF_DIR)/manifest.txt
	cp $< $@

integration-figures: $(HANDOFF_DIR)/manifest.txt
	$(PYTHON) scripts/integration_figures.py $(HANDOFF_DIR) $(HANDOFF_WORK)

# The models against flat timing at their corners, one session a side; the verdict is the model session's exit
# status. make handoff writes its manifest only once both corners pass. HANDOFF_CASE names a bad input from
# tests/cases/handoff, which the check runs on copies in its own folder and must fail.
HANDOFF_CASE ?=
HANDOFF_MODELS := $(if $(HANDOFF_CASE),$(HANDOFF_WORK)/case_$(HANDOFF_CASE),$(HANDOFF_DIR))
HANDOFF_FRAGMENT := $(HANDOFF_MODELS)/$(notdir $(HANDOFF_FRAGMENT_SDC))
export HANDOFF_MODELS HANDOFF_FRAGMENT
HANDOFF_CHECKS := $(patsubst %,check-handoff-model-%,$(HANDOFF_MODEL_CORNERS))
.PHONY: check-handoff-models $(HANDOFF_CHECKS)
check-handoff-models: $(HANDOFF_CHECKS)

$(HANDOFF_WORK)/check_flat_%.txt: $(HANDOFF_SOURCE)/final.odb $(VIEW_SDC) flow/handoff_check.tcl $(HANDOFF_TIMING_SCRIPTS)
	FLOW_DIR=$(HANDOFF_SOURCE) CORNER=$(MODEL_CORNER_$*) SIDE=flat $(OPENROAD) -log $(HANDOFF_WORK)/check_flat_$*.log flow/handoff_check.tcl > /dev/null
.PRECIOUS: $(HANDOFF_WORK)/check_flat_%.txt

$(HANDOFF_CHECKS): check-handoff-model-%: $(HANDOFF_WORK)/check_flat_%.txt $(HANDOFF_DIR)/$(DESIGN_TOP).v $(HANDOFF_DIR)/$(DESIGN_TOP).lef \
  $(HANDOFF_DIR)/$(DESIGN_TOP)_%_late.lib $(HANDOFF_DIR)/$(DESIGN_TOP)_%_early.lib $(HANDOFF_DIR)/$(notdir $(HANDOFF_FRAGMENT_SDC))
	$(if $(HANDOFF_CASE),$(PYTHON) tests/cases/handoff/bad_input.py $(HANDOFF_CASE) $* $(HANDOFF_DIR) $(HANDOFF_MODELS))
	FLOW_DIR=$(HANDOFF_SOURCE) CORNER=$(MODEL_CORNER_$*) SIDE=model $(OPENROAD) -log $(HANDOFF_WORK)/check_model_$*.log flow/handoff_check.tcl \
	  > $(HANDOFF_WORK)/check_model_$*.out; status=$$?; grep -v '^\[\|^Warning' $(HANDOFF_WORK)/check_model_$*.out; \
	  grep -q '^HANDOFF MODELS PASS' $(HANDOFF_WORK)/check_model_$*.out && exit $$status; exit 1
