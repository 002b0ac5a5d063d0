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
