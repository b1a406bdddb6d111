include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME     = hawkhurst_sce_lanes3
export DESIGN_NICKNAME = hawkhurst_sce_lanes3

# FLOORPLAN
# The outline script sizes the die from the netlist until the outline is
# frozen.
export DIE_AREA  =
export CORE_AREA =

# PLACEMENT
# Three lanes need their columns held: left to the placer, lanes 0 and 1
# traded places and lane 2 grew into the FFT's corner.
export LANE_COLUMNS = 1
