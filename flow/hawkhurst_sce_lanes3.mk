include $(dir $(DESIGN_CONFIG))config.mk

export DESIGN_NAME     = hawkhurst_sce_lanes3
export DESIGN_NICKNAME = hawkhurst_sce_lanes3

# FLOORPLAN
# Frozen at RTL freeze from the outline script's figures for the frozen
# netlist: 12,000.8 um2 of cells at scan area and 3,511.2 um2 of SRAM at 56%.
export DIE_AREA  = 0 0 152.928 191.160
export CORE_AREA = 2.160 2.160 150.768 189.000

# PLACEMENT
# Three lanes need their columns held: left to the placer, lanes 0 and 1
# traded places and lane 2 grew into the FFT's corner.
export LANE_COLUMNS = 1
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/place_regions.tcl
