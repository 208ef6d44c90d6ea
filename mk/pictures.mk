# FLOORPLAN PICTURE

# The partitions are abstracts in the top, so their macros and cells are read from their own
# databases and drawn under each instance's orientation.
FOIL_PICTURE_INPUTS := $(BUILD)/foil/results/asap7/foil/base/6_final.odb \
	$(BUILD)/foil_bank/results/asap7/foil_bank/repair/6_final.odb \
	$(BUILD)/foil_tag/results/asap7/foil_tag/base/6_final.odb

.PHONY: foil-picture
foil-picture: $(BUILD)/foil/foil_floorplan.png

$(BUILD)/foil/foil_floorplan.png: flow/common/floorplan_picture.py $(FOIL_PICTURE_INPUTS)
	openroad -python -no_init -no_splash $^ $@
