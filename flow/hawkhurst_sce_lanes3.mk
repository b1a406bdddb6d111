include $(DESIGN_DIR)/config.mk

export DESIGN_NAME     = hawkhurst_sce_lanes3
export DESIGN_NICKNAME = hawkhurst_sce_lanes3

# FLOORPLAN
# The outline script sizes the die from the netlist until the outline is
# frozen.
export DIE_AREA  =
export CORE_AREA =
