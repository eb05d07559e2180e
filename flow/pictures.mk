# the README's floorplan picture, from the placed layout, and the routed
# picture of the run records; both are redone on every call, because the
# committed picture can be newer than the layout it should show
.PHONY: picture-floorplan

PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURE_DIR := build/pictures

picture-floorplan:
	@mkdir -p $(PICTURE_DIR)
	$(PICTURE_PYTHON) flow/scripts/picture_floorplan.py --def $(PNR_PLACED_DEF) $(addprefix --lef ,$(PNR_LEFS)) \
	    --out $(PICTURE_DIR)/floorplan.png
	@size=$$(stat -c %s $(PICTURE_DIR)/floorplan.png) && echo "floorplan.png: $$size bytes" && test $$size -lt 300000
	cp $(PICTURE_DIR)/floorplan.png doc/floorplan.png

picture-routed:
	cp $(PNR_REPORTS)/route.png runs/layout_routed.png
