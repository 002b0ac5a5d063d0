# Placement and congestion pictures of a stage database, for example make pictures PICTURE_ODB=build/flow/place.odb,
# and the clock-tree picture of a database after the tree, for example make clock-picture PICTURE_ODB=build/flow/cts.odb

PICTURE_ODB ?= $(FLOW_DIR)/place.odb
PICTURE_DIR ?= build/pictures
PICTURE_STAGE = $(basename $(notdir $(PICTURE_ODB)))
PYTHON ?= python3

.PHONY: pictures clock-picture

# The database is an argument, not a target, so that a picture never starts a flow stage.
pictures:
	@mkdir -p $(PICTURE_DIR) runs
	$(OPENROAD) -python scripts/layout_picture.py dump $(PICTURE_ODB) \
	  $(PICTURE_DIR)/$(PICTURE_STAGE).json
	$(PYTHON) scripts/layout_picture.py draw $(PICTURE_DIR)/$(PICTURE_STAGE).json \
	  runs/$(PICTURE_STAGE)_layout.png runs/$(PICTURE_STAGE)_congestion.png

# clock trees by clock
CLOCK_PICTURE ?= runs/$(PICTURE_STAGE)_clock_tree.png

# The placed database has no tree yet, so this picture starts from the tree stage unless told otherwise.
clock-picture: PICTURE_ODB = $(FLOW_DIR)/cts.odb
clock-picture:
	@mkdir -p $(PICTURE_DIR) $(dir $(CLOCK_PICTURE))
	$(OPENROAD) -python scripts/clock_tree_picture.py dump $(PICTURE_ODB) \
	  $(PICTURE_DIR)/$(PICTURE_STAGE)_clock_tree.json
	$(PYTHON) scripts/clock_tree_picture.py draw $(PICTURE_DIR)/$(PICTURE_STAGE)_clock_tree.json $(CLOCK_PICTURE)

# Hold share of every register group over the workload bench, from the registers of synthesis with their enables
# before clock gating. ENABLE_SHARES_CASE names another copy of the workload case.
ENABLE_SHARES_DIR ?= build/power_analysis
ENABLE_SHARES_CASE ?= tests/cases/workload

.PHONY: enable-shares

$(ENABLE_SHARES_DIR)/enables.json: scripts/enable_netlist.tcl flow/synth_generic.tcl flow/srst_enable_map.v \
  $(DESIGN_JSON) $(RTL_FILES) $(SLOW_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	ENABLE_SHARES_DIR=$(@D) $(YOSYS) -q -l $(@D)/enable_netlist.log -c scripts/enable_netlist.tcl

enable-shares: $(ENABLE_SHARES_DIR)/enables.json
	$(PYTHON) scripts/enable_shares.py $< --case $(ENABLE_SHARES_CASE)

# Power baseline of a sign-off report, for example make power-baseline POWER_NAME='Release 1.5'
# POWER_RUN='run 18' with the report, final netlist and database of this build, and optionally a baseline column
# given by the same five variables with POWER_BASELINE_ in front. The clock network and register tables go to
# POWER_ANALYSIS, with the register groups and the expected saving of each measure from the enable shares
# POWER_ENABLES, which make enable-shares writes when the variable is left at its default.
POWER_REPORT ?= build/signoff/fhc_slice
POWER_NETLIST ?= $(POWER_REPORT)/layout/final.v
POWER_ODB ?= $(POWER_REPORT)/layout/final.odb
POWER_TABLE ?= runs/power_baseline.rst
POWER_ANALYSIS ?= runs/power_analysis.rst
POWER_DIR ?= build/power
POWER_ENABLES ?= $(ENABLE_SHARES_DIR)/enable_shares.json
POWER_BASELINE_NETLIST ?= $(POWER_BASELINE_REPORT)/layout/final.v
POWER_BASELINE_ODB ?= $(POWER_BASELINE_REPORT)/layout/final.odb
POWER_BASELINE_COLUMN = $(if $(POWER_BASELINE_REPORT),--column '$(POWER_BASELINE_NAME)' '$(POWER_BASELINE_RUN)' \
  $(POWER_BASELINE_REPORT) $(POWER_BASELINE_NETLIST) $(POWER_DIR)/baseline_nets.tsv)

.PHONY: power-baseline

# The databases are arguments, not targets, so that the tables never start a flow stage.
power-baseline: $(if $(filter $(ENABLE_SHARES_DIR)/enable_shares.json,$(POWER_ENABLES)),enable-shares)
	$(if $(and $(POWER_NAME),$(POWER_RUN)),,$(error power-baseline needs POWER_NAME and POWER_RUN))
	@mkdir -p $(POWER_DIR)
	$(if $(POWER_BASELINE_REPORT),$(OPENROAD) -threads 4 -python scripts/database_nets.py $(POWER_BASELINE_ODB) \
	  $(POWER_DIR)/baseline_nets.tsv)
	$(OPENROAD) -threads 4 -python scripts/database_nets.py $(POWER_ODB) $(POWER_DIR)/nets.tsv
	$(PYTHON) scripts/power_baseline.py $(POWER_BASELINE_COLUMN) \
	  --column '$(POWER_NAME)' '$(POWER_RUN)' $(POWER_REPORT) $(POWER_NETLIST) $(POWER_DIR)/nets.tsv \
	  --output $(POWER_TABLE) --analysis $(POWER_ANALYSIS) --enables $(POWER_ENABLES) \
	  --clock-gate-min $(CLOCK_GATE_MIN)
