# README PICTURES
# doc/layout.png and doc/layout_eco.png are the routed layout pictures of the two revisions, scaled
# down for the README.
layout-picture: $(BUILD)/reports/final.png $(ECO_BUILD)/reports/final.png
	convert $(BUILD)/reports/final.png -resize 480x480 -strip -colors 64 doc/layout.png
	convert $(ECO_BUILD)/reports/final.png -resize 480x480 -strip -colors 64 doc/layout_eco.png
.PHONY: layout-picture

# UNIT PICTURE
# The layout with each unit's cells in the unit's colour over its region boxes. The DEF is drawn as it
# stands and never made. UNIT_PICTURE_DEF draws another layout, such as a trial's placed DEF.
UNIT_PICTURE_DEF ?= $(BUILD)/final.def
UNIT_PICTURE ?= $(BUILD)/reports/units.png

unit-picture:
	$(PYTHON) scripts/unit_picture.py $(UNIT_PICTURE_DEF) $(PLACEMENT_FLAGS) --out $(UNIT_PICTURE)
.PHONY: unit-picture
