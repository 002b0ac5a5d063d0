# Synthesis to placement on ASAP7, one OpenROAD or Yosys script a stage

FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HB1_TAPS ?= 23
CORE_UTILISATION ?= 0.54
# die width and height in um, pinned at Release 2.0's; empty sizes the core from CORE_UTILISATION
DIE_SIZE ?= 289.44 146.88
PLACE_DENSITY ?= 0.55
FAST_PERIOD_PS := 904.224
# smallest register group that gets a clock gate in synthesis (runs/power_analysis.rst)
CLOCK_GATE_MIN ?= 8
# designed: the planned top trees of doc/plan.rst, one level of leaf buffers below the clock gates, and clock-slew
# repair and clock-balance stages after routing. builder: the tree of Releases 1.0 and 1.1, built by
# clock_tree_synthesis from the root.
CLOCK_TREE ?= designed
ifeq ($(filter $(CLOCK_TREE),builder designed),)
  $(error CLOCK_TREE must be builder or designed)
endif
CTS_SCRIPT := $(if $(filter designed,$(CLOCK_TREE)),flow/cts_designed.tcl flow/clock_balance_procs.tcl,flow/cts.tcl)
SDC_FUNC := constraints/fhc_slice_func.sdc
SDC_SHIFT := constraints/fhc_slice_shift.sdc
SDC_FILES := $(SDC_FUNC) $(SDC_SHIFT) constraints/fhc_slice_electrical.sdc

DESIGN_TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# kit views at the slow corner, LVT first
FLOW_VTS := LVT SLVT
FLOW_LIB_NAMES := $(foreach vt,$(FLOW_VTS),asap7sc7p5t_AO_$(vt)_SS_nldm_211120 asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122 \
  asap7sc7p5t_OA_$(vt)_SS_nldm_211120 asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120 asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123)
MACRO_CELLS := fakeram7_256x256 fakeram_256x128 fakeram7_256x32
SLOW_LIBS := $(patsubst %,$(FLOW_DIR)/lib/%.lib,$(FLOW_LIB_NAMES))
FAST_LIBS := $(patsubst %,$(FLOW_DIR)/lib/%.lib,$(subst _SS_,_FF_,$(FLOW_LIB_NAMES)))
TYPICAL_LIBS := $(patsubst %,$(FLOW_DIR)/lib/%.lib,$(subst _SS_,_TT_,$(FLOW_LIB_NAMES)))
MACRO_LIBS := $(patsubst %,$(FLOW_DIR)/lib/%.lib,$(MACRO_CELLS))
LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(patsubst %,$(PLATFORM_DIR)/lef/%.lef,$(MACRO_CELLS))

export DESIGN_TOP RTL_FILES HB1_TAPS CLOCK_GATE_MIN CORE_UTILISATION DIE_SIZE PLACE_DENSITY FAST_PERIOD_PS FLOW_DIR
export PLATFORM_DIR CLOCK_TREE
export SDC_FUNC SDC_SHIFT SLOW_LIBS TYPICAL_LIBS FAST_LIBS MACRO_LIBS MACRO_CELLS LEF_FILES
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit
YOSYS := yosys

.PHONY: crossing-table gate-enable-table synth floorplan scan pdn place spares cts hold grt grt-hold route clock-repair clock-balance eco vt-swap final gds check-shift check-floorplan check-floorplan-bad flow-checks flow-clean FORCE
.DELETE_ON_ERROR:

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
scan: $(FLOW_DIR)/scan.odb
pdn: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/place.odb
spares: $(FLOW_DIR)/spares.odb
cts: $(FLOW_DIR)/cts.odb
hold: $(FLOW_DIR)/hold.odb
grt: $(FLOW_DIR)/grt.odb
grt-hold: $(FLOW_DIR)/grt_hold.odb
route: $(FLOW_DIR)/route.odb
clock-repair: $(FLOW_DIR)/clock_repair.odb
clock-balance: $(FLOW_DIR)/clock_balance.odb
eco: $(FLOW_DIR)/eco.odb
vt-swap: $(FLOW_DIR)/vt_swap.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# Run-time copies of the kit's Liberty, unpacked for both tools.
$(FLOW_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$*.lib.gz > $@; \
	else cp $(PLATFORM_DIR)/lib/NLDM/$*.lib $@; fi

# A stage reruns when the content of its inputs changes, not their dates: each key file holds the inputs' digests
# and the stage's settings, and is rewritten only when that text changes.
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_DIR)/synth.key: $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stage_key,flow/synth.tcl flow/synth_generic.tcl flow/srst_enable_map.v $(DESIGN_JSON) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS),$(DESIGN_TOP) $(HB1_TAPS) $(FAST_PERIOD_PS) $(CLOCK_GATE_MIN))
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.key
	$(YOSYS) -q -l $(FLOW_DIR)/synth.log -c flow/synth.tcl

$(FLOW_DIR)/floorplan.key: $(FLOW_DIR)/synth.v FORCE
	$(call stage_key,flow/floorplan.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/synth.v,$(CORE_UTILISATION) $(DIE_SIZE) $(LEF_FILES))
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.key
	$(OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/scan.key: $(FLOW_DIR)/floorplan.odb FORCE
	$(call stage_key,flow/scan_swap.tcl flow/clock_gates.tcl flow/common.tcl $(FLOW_DIR)/floorplan.odb,)
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.key
	$(OPENROAD) -log $(FLOW_DIR)/scan.log flow/scan_swap.tcl

$(FLOW_DIR)/pdn.key: $(FLOW_DIR)/scan.odb FORCE
	$(call stage_key,flow/pdn.tcl flow/common.tcl $(FLOW_DIR)/scan.odb,)
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.key
	$(OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/place.key: $(FLOW_DIR)/pdn.odb FORCE
	$(call stage_key,flow/place.tcl flow/scan_stitch.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/pdn.odb,$(PLACE_DENSITY))
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.key
	$(OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl

# spare cells after the scan stitch, held in place from here on
$(FLOW_DIR)/spares.key: $(FLOW_DIR)/place.odb FORCE
	$(call stage_key,flow/spares.tcl flow/common.tcl $(FLOW_DIR)/place.odb,)
$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.key
	$(OPENROAD) -log $(FLOW_DIR)/spares.log flow/spares.tcl

# after placement: setup at the slow corner and hold at the fast corner, each alone in its session
$(FLOW_DIR)/cts.key: $(FLOW_DIR)/spares.odb FORCE
	$(call stage_key,$(CTS_SCRIPT) flow/clock_prepare.tcl flow/clock_finish.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/spares.odb,$(CLOCK_TREE))
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.key
	$(OPENROAD) -log $(FLOW_DIR)/cts.log $(firstword $(CTS_SCRIPT))

$(FLOW_DIR)/hold.key: $(FLOW_DIR)/cts.odb $(FAST_LIBS) FORCE
	$(call stage_key,flow/hold.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/cts.odb $(FAST_LIBS) $(SLOW_LIBS),)
$(FLOW_DIR)/hold.odb: $(FLOW_DIR)/hold.key
	$(OPENROAD) -log $(FLOW_DIR)/hold.log flow/hold.tcl

$(FLOW_DIR)/grt.key: $(FLOW_DIR)/hold.odb FORCE
	$(call stage_key,flow/grt.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/hold.odb,$(CLOCK_TREE))
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/grt.key
	$(OPENROAD) -log $(FLOW_DIR)/grt.log flow/grt.tcl

# hold at the fast corner after the last setup repair, one session a mode
$(FLOW_DIR)/grt_hold_func.key: $(FLOW_DIR)/grt.odb $(FAST_LIBS) FORCE
	$(call stage_key,flow/grt_hold.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/grt.odb $(FAST_LIBS) $(SLOW_LIBS),func $(CLOCK_TREE))
$(FLOW_DIR)/grt_hold_func.odb: $(FLOW_DIR)/grt_hold_func.key
	HOLD_MODE=func $(OPENROAD) -log $(FLOW_DIR)/grt_hold_func.log flow/grt_hold.tcl

$(FLOW_DIR)/grt_hold.key: $(FLOW_DIR)/grt_hold_func.odb FORCE
	$(call stage_key,flow/grt_hold.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/grt_hold_func.odb,shift $(CLOCK_TREE))
$(FLOW_DIR)/grt_hold.odb: $(FLOW_DIR)/grt_hold.key
	HOLD_MODE=shift $(OPENROAD) -log $(FLOW_DIR)/grt_hold.log flow/grt_hold.tcl

$(FLOW_DIR)/route.key: $(FLOW_DIR)/grt_hold.odb FORCE
	$(call stage_key,flow/route.tcl flow/common.tcl $(FLOW_DIR)/grt_hold.odb,$(CLOCK_TREE))
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.key
	$(OPENROAD) -log $(FLOW_DIR)/route.log flow/route.tcl

# ECO on the routed database with extracted parasitics: sizing for setup, slew and hold in the functional session,
# hold in the shift session, each followed by an incremental route of the nets that it changed. The extraction runs
# in a session of its own.
# The designed tree's clock slew is repaired and its leaves balanced on the routed database with extracted
# parasitics before the ECO, each step with its own extraction.
$(FLOW_DIR)/clock_repair.key: $(FLOW_DIR)/route.odb $(FAST_LIBS) FORCE
	$(call stage_key,flow/clock_repair.tcl flow/route_retry.tcl flow/clock_balance_procs.tcl flow/extract.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/route.odb $(FAST_LIBS) $(SLOW_LIBS),$(CLOCK_TREE))
$(FLOW_DIR)/clock_repair.odb: $(FLOW_DIR)/clock_repair.key
	@mkdir -p $(FLOW_DIR)/clock_repair
	STAGE=route SPEF=$(FLOW_DIR)/clock_repair/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/clock_repair/extract.log flow/extract.tcl
	SPEF=$(FLOW_DIR)/clock_repair/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/clock_repair.log flow/clock_repair.tcl
	rm -f $(FLOW_DIR)/clock_repair/extracted.spef

$(FLOW_DIR)/clock_balance.key: $(FLOW_DIR)/clock_repair.odb $(FAST_LIBS) FORCE
	$(call stage_key,flow/clock_balance.tcl flow/route_retry.tcl flow/clock_balance_procs.tcl flow/clock_window.tcl flow/extract.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/clock_repair.odb $(FAST_LIBS) $(SLOW_LIBS),$(CLOCK_TREE))
$(FLOW_DIR)/clock_balance.odb: $(FLOW_DIR)/clock_balance.key
	@mkdir -p $(FLOW_DIR)/clock_balance
	STAGE=clock_repair SPEF=$(FLOW_DIR)/clock_balance/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/clock_balance/extract.log flow/extract.tcl
	SPEF=$(FLOW_DIR)/clock_balance/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/clock_balance.log flow/clock_balance.tcl
	rm -f $(FLOW_DIR)/clock_balance/extracted.spef

ECO_INPUT := $(if $(filter designed,$(CLOCK_TREE)),clock_balance,route)
# The ECO reads the balance procedures on the designed tree only.
ECO_PROCS := $(if $(filter designed,$(CLOCK_TREE)),flow/clock_balance_procs.tcl)
$(FLOW_DIR)/eco_func.key: $(FLOW_DIR)/$(ECO_INPUT).odb $(FAST_LIBS) FORCE
	$(call stage_key,flow/eco.tcl flow/route_retry.tcl $(ECO_PROCS) flow/extract.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/$(ECO_INPUT).odb $(FAST_LIBS) $(SLOW_LIBS),func $(CLOCK_TREE))
$(FLOW_DIR)/eco_func.odb: $(FLOW_DIR)/eco_func.key
	@mkdir -p $(FLOW_DIR)/eco_func
	STAGE=$(ECO_INPUT) SPEF=$(FLOW_DIR)/eco_func/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/eco_func/extract.log flow/extract.tcl
	ECO_MODE=func SPEF=$(FLOW_DIR)/eco_func/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/eco_func.log flow/eco.tcl
	rm -f $(FLOW_DIR)/eco_func/extracted.spef

$(FLOW_DIR)/eco.key: $(FLOW_DIR)/eco_func.odb FORCE
	$(call stage_key,flow/eco.tcl flow/route_retry.tcl $(ECO_PROCS) flow/extract.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/eco_func.odb $(FAST_LIBS),shift $(CLOCK_TREE))
$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.key
	@mkdir -p $(FLOW_DIR)/eco
	STAGE=eco_func SPEF=$(FLOW_DIR)/eco/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/eco/extract.log flow/extract.tcl
	ECO_MODE=shift SPEF=$(FLOW_DIR)/eco/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl
	rm -f $(FLOW_DIR)/eco/extracted.spef

# last setup repair and threshold-voltage recovery on the routed database, with the parasitics extracted in a session
# of their own. The stage times setup at the slow corner and starts a session at the fast corner for each mode's hold.
$(FLOW_DIR)/vt_swap.key: $(FLOW_DIR)/eco.odb $(SLOW_LIBS) $(FAST_LIBS) FORCE
	$(call stage_key,flow/vt_swap.tcl flow/vt_hold.tcl flow/extract.tcl flow/common.tcl $(SDC_FILES) $(FLOW_DIR)/eco.odb $(SLOW_LIBS) $(FAST_LIBS),)
$(FLOW_DIR)/vt_swap.odb: $(FLOW_DIR)/vt_swap.key
	@mkdir -p $(FLOW_DIR)/vt_swap
	STAGE=eco SPEF=$(FLOW_DIR)/vt_swap/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/vt_swap/extract.log flow/extract.tcl
	SPEF=$(FLOW_DIR)/vt_swap/extracted.spef $(OPENROAD) -log $(FLOW_DIR)/vt_swap.log flow/vt_swap.tcl
	rm -f $(FLOW_DIR)/vt_swap/extracted.spef

$(FLOW_DIR)/final.key: $(FLOW_DIR)/vt_swap.odb FORCE
	$(call stage_key,flow/final.tcl flow/common.tcl $(FLOW_DIR)/vt_swap.odb,)
$(FLOW_DIR)/final.odb: $(FLOW_DIR)/final.key
	$(OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl

# GDS: the kit's cells and the routed DEF, streamed by KLayout with a run-time technology file whose LEF paths
# count from the DEF's folder. The fakeram macros have no layout in the kit and stay empty cells.
$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(FLOW_DIR)
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(FLOW_DIR)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/gds.log 2>&1

# timing of a stage, one session for each mode and corner as sign-off reads it, for example make timing-cts
TIMING_VIEWS := func_slow func_fast shift_slow shift_fast
$(FLOW_DIR)/%.timing: $(FLOW_DIR)/%.odb
	@mkdir -p $(FLOW_DIR)/$*
	$(foreach view,$(TIMING_VIEWS),STAGE=$* MODE=$(word 1,$(subst _, ,$(view))) CORNER=$(word 2,$(subst _, ,$(view))) \
	  $(OPENROAD) -log $(FLOW_DIR)/$*/timing_$(view).log flow/stage_timing.tcl > /dev/null &) wait
	cat $(patsubst %,$(FLOW_DIR)/$*/timing_%.rpt,$(TIMING_VIEWS)) > $@
.PRECIOUS: $(FLOW_DIR)/%.timing
timing-%: $(FLOW_DIR)/%.timing
	@cat $<

# designed clock nets of a stage, for example make clock-nets-cts
clock-nets-%: $(FLOW_DIR)/%.odb
	STAGE=$* $(OPENROAD) -log $(FLOW_DIR)/$*/clock_nets.log flow/clock_nets.tcl > /dev/null
	@cat $(FLOW_DIR)/$*/clock_nets.rpt

# crossing table: worst slack for each ordered pair of fast, half and quarter, one session a corner. CROSSING_SOURCE
# names another folder of final.odb and final.spef (an ECO's) and CROSSING_RECORD its table.
CROSSING_SOURCE ?= $(FLOW_DIR)
CROSSING_RECORD ?= runs/crossing_table.rst
CROSSING_ORIGIN := $(strip $(if $(filter-out $(FLOW_DIR),$(CROSSING_SOURCE)), \
  crossing-table CROSSING_SOURCE=$(CROSSING_SOURCE) CROSSING_RECORD=$(CROSSING_RECORD),$(CROSSING_RECORD)))
$(CROSSING_SOURCE)/final/crossings_%.txt: $(CROSSING_SOURCE)/final.odb
	@mkdir -p $(@D)
	FLOW_DIR=$(CROSSING_SOURCE) CORNER=$* $(OPENROAD) -log $(@D)/crossings_$*.log flow/crossing_table.tcl
$(CROSSING_RECORD): $(CROSSING_SOURCE)/final/crossings_slow.txt $(CROSSING_SOURCE)/final/crossings_fast.txt
	{ echo 'Crossing table'; echo '=============='; echo; \
	  echo 'Generated by ``make $(CROSSING_ORIGIN)`` (flow/crossing_table.tcl) from the final database with'; \
	  echo 'extracted parasitics and the functional SDC, one corner a session. No multicycle path is set on any'; \
	  echo 'crossing: every pair is timed under the edge relation that the divider fixes.'; echo; \
	  echo '.. csv-table::'; echo '   :header: Launch, Capture, Corner, Worst setup slack (ps), Worst hold slack (ps)'; echo; \
	  sed 's/^/   /; s/,/, /g' $^; } > $@
crossing-table: $(CROSSING_RECORD)

# clock gate enables: setup and hold slack of each gate's enable, one session for each mode and corner
GATE_ENABLE_RECORD ?= runs/gate_enables.rst
GATE_ENABLE_RUNS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))
$(FLOW_DIR)/final/gate_enables_%.txt: $(FLOW_DIR)/final.odb $(SLOW_LIBS) $(TYPICAL_LIBS) $(FAST_LIBS)
	@mkdir -p $(@D)
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) \
	  $(OPENROAD) -log $(@D)/gate_enables_$*.log flow/gate_enable_table.tcl
$(GATE_ENABLE_RECORD): $(patsubst %,$(FLOW_DIR)/final/gate_enables_%.txt,$(GATE_ENABLE_RUNS)) scripts/gate_enable_table.py
	$(PYTHON) scripts/gate_enable_table.py --out $@ $(filter %.txt,$^)
gate-enable-table: $(GATE_ENABLE_RECORD)

check-shift: $(FLOW_DIR)/place.odb
	$(OPENROAD) flow/check_shift.tcl

check-floorplan: $(FLOW_DIR)/place.odb
	$(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/place.odb \
	  $(FLOW_DIR)/place/route.guide

# The pin test must fail on a placed copy with rst_n moved wholly east of the clock channel and on one with it
# across the channel's east side.
check-floorplan-bad: $(FLOW_DIR)/place.odb
	@mkdir -p $(FLOW_DIR)/floorplan_bad
	set -e; for shift in 1.0 -0.01; do \
	  copy=$(FLOW_DIR)/floorplan_bad/rst_n_$$shift.odb; \
	  $(OPENROAD) -python tests/cases/floorplan/move_pin.py $(FLOW_DIR)/place.odb $$copy rst_n $$shift; \
	  if $(OPENROAD) -python scripts/check_floorplan.py $(FLOW_DIR)/floorplan.odb $$copy > $$copy.log; then \
	    echo "check_floorplan.py passed a copy with rst_n moved by $$shift um"; exit 1; fi; \
	  grep "FAIL pin rst_n is not over the clock channel" $$copy.log; \
	done

flow-checks: check-shift check-floorplan check-floorplan-bad

flow-clean:
	rm -rf $(FLOW_DIR)
