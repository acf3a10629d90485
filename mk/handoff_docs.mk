# ----------------------------------------------------------------------------
# handoff_docs.mk  Pictures of the integration notes
# ----------------------------------------------------------------------------

.PHONY: bump-picture

BUMP_PICTURE ?= $(IMAGE_DIR)/bumps.png
BUMP_INPUTS   = $(addprefix $(TOP_DIR)/floorplan/,outline.json bumps.csv floorplan.def)

# Bump map over the slices and the M8 and M9 straps. It reads the files of
# the top's floorplan stage and does not rebuild them, so run floorplan-top
# first.
bump-picture: $(BUMP_INPUTS)
	mkdir -p $(dir $(BUMP_PICTURE))
	$(PYTHON) scripts/bump_picture.py --outline $(word 1,$^) --bumps $(word 2,$^) --def $(word 3,$^) \
	  --out $(BUMP_PICTURE)
