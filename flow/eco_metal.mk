# Metal-only ECO on the routed final database from a committed change list, for example
# make eco-metal ECO_CHANGES=tests/cases/eco/trial.txt

ECO_BASE ?= $(FLOW_DIR)/final.odb
ECO_BASE_GDS ?= $(dir $(ECO_BASE))final.gds
ECO_CHANGES ?= tests/cases/eco/trial.txt
ECO_DIR ?= build/eco_metal/$(basename $(notdir $(ECO_CHANGES)))
ECO_MANIFEST ?= runs/handoff_manifest.txt
export ECO_BASE ECO_CHANGES ECO_DIR ECO_MANIFEST

ifeq ($(abspath $(ECO_DIR)),$(abspath $(FLOW_DIR)))
  $(error ECO_DIR must be a folder of its own, outside $(FLOW_DIR))
endif

.PHONY: eco-metal

$(ECO_DIR)/eco_metal.key: $(ECO_BASE) FORCE
	$(call stage_key,flow/eco_metal.tcl flow/common.tcl $(ECO_CHANGES) $(ECO_BASE) $(ECO_MANIFEST),$(CLOCK_TREE))
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_metal.key
	$(OPENROAD) -log $(ECO_DIR)/eco_metal.log flow/eco_metal.tcl

$(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb flow/extract.tcl
	FLOW_DIR=$(ECO_DIR) STAGE=final SPEF=$@ $(OPENROAD) -log $(ECO_DIR)/extract.log flow/extract.tcl

# The layer file counts its LEF paths from this folder, where the DEF is. Streamed with the flow's own, the GDS would
# lose its signal vias with warnings only.
$(ECO_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LEF_FILES) --reference-dir $(ECO_DIR)
$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(ECO_DIR)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) -rd in_def=$(ECO_DIR)/final.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_DIR)/gds.log 2>&1

# Via cuts on V1 to V9 of the base's GDS and the ECO's, by the layer numbers of the layer file's map. A change list
# moves a few hundred at most, so a difference over 1% means a GDS without its signal vias.
define VIA_COUNT
import re, sys
import klayout.db as db

tech, base, trial = sys.argv[1:]
layers = {int(number): name for name, number in re.findall(r"'(V[1-9]) : (\d+)/0'", open(tech).read())}

def count(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    counts = dict.fromkeys(sorted(layers.values()), 0)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == 0 and info.layer in layers:
            counts[layers[info.layer]] = db.Region(top.begin_shapes_rec(index)).count()
    return counts

before, after = count(base), count(trial)
print(f"{'layer':6} {'base':>10} {'ECO':>10} {'change':>8}")
for name in before:
    print(f"{name:6} {before[name]:10d} {after[name]:10d} {after[name] - before[name]:+8d}")
total_before, total_after = sum(before.values()), sum(after.values())
print(f"{'total':6} {total_before:10d} {total_after:10d} {total_after - total_before:+8d}")
if abs(total_after - total_before) > 0.01 * total_before:
    sys.exit(f"via count of {trial} is {total_after}, more than 1% from the base's {total_before}")
endef
export VIA_COUNT

eco-metal: $(ECO_DIR)/final.spef $(ECO_DIR)/final.gds $(ECO_BASE_GDS)
	@cat $(ECO_DIR)/changes.rpt
	set -o pipefail; $(PYTHON_EXE) -c "$$VIA_COUNT" $(ECO_DIR)/klayout.lyt $(ECO_BASE_GDS) $(ECO_DIR)/final.gds | tee $(ECO_DIR)/vias.rpt
	set -o pipefail; $(MAKE) -k $(CLOCK_TREE_CHECKS) $(CLOCK_SLEW_CHECKS) CHECK_ODB=$(ECO_DIR)/final.odb 2>&1 | tee $(ECO_DIR)/clock.log
