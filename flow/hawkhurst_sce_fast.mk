include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME     = hawkhurst_sce_fast
export DESIGN_NICKNAME = hawkhurst_sce_fast

# FLOORPLAN
# The speed grade drops into hawkhurst_sce's place, so its outline is that
# macro's (config.mk), fixed from the start and not sized from the cells.
