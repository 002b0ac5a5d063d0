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

# Power baseline of a sign-off report, for example make power-baseline POWER_NAME='Release 1.5'
# POWER_RUN='run 18' with the report and final netlist of this build, and optionally a baseline column
# given by the same four variables with POWER_BASELINE_ in front.
POWER_REPORT ?= build/signoff/fhc_slice
POWER_NETLIST ?= $(POWER_REPORT)/layout/final.v
POWER_TABLE ?= runs/power_baseline.rst
POWER_BASELINE_NETLIST ?= $(POWER_BASELINE_REPORT)/layout/final.v
POWER_BASELINE_COLUMN = $(if $(POWER_BASELINE_REPORT),--column '$(POWER_BASELINE_NAME)' '$(POWER_BASELINE_RUN)' \
  $(POWER_BASELINE_REPORT) $(POWER_BASELINE_NETLIST))

.PHONY: power-baseline

power-baseline:
	$(if $(and $(POWER_NAME),$(POWER_RUN)),,$(error power-baseline needs POWER_NAME and POWER_RUN))
	$(PYTHON) scripts/power_baseline.py $(POWER_BASELINE_COLUMN) \
	  --column '$(POWER_NAME)' '$(POWER_RUN)' $(POWER_REPORT) $(POWER_NETLIST) --output $(POWER_TABLE)
