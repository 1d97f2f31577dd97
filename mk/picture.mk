# README PICTURES
# doc/layout.png and doc/layout_eco.png are the routed layout pictures of the two revisions, scaled
# down for the README.
layout-picture: $(BUILD)/reports/final.png $(ECO_BUILD)/reports/final.png
	convert $(BUILD)/reports/final.png -resize 480x480 -strip -colors 64 doc/layout.png
	convert $(ECO_BUILD)/reports/final.png -resize 480x480 -strip -colors 64 doc/layout_eco.png
.PHONY: layout-picture
