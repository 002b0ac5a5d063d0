# Placement and congestion pictures of a stage database, for example make pictures PICTURE_ODB=build/flow/place.odb

PICTURE_ODB ?= $(FLOW_DIR)/place.odb
PICTURE_DIR ?= build/pictures
PICTURE_STAGE = $(basename $(notdir $(PICTURE_ODB)))
PYTHON ?= python3

.PHONY: pictures

# The database is an argument, not a target, so that a picture never starts a flow stage.
pictures:
	@mkdir -p $(PICTURE_DIR) runs
	$(OPENROAD) -python scripts/layout_picture.py dump $(PICTURE_ODB) \
	  $(PICTURE_DIR)/$(PICTURE_STAGE).json
	$(PYTHON) scripts/layout_picture.py draw $(PICTURE_DIR)/$(PICTURE_STAGE).json \
	  runs/$(PICTURE_STAGE)_layout.png runs/$(PICTURE_STAGE)_congestion.png
